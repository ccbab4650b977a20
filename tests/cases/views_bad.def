VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 208764 140400 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -68049 ) ( 800 68049 )
        + FIXED ( 2800 70200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -68049 ) ( 800 68049 )
        + FIXED ( 6000 70200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 103692 42 ) N ;
    - mb_valid + NET mb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 128892 ) N ;
    - rb_req + NET rb_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95052 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2800 2151 ) ( 2800 138249 )
      NEW M9 1600 + SHAPE STRIPE ( 13600 2151 ) ( 13600 138249 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 6000 2151 ) ( 6000 138249 ) ;
END SPECIALNETS
END DESIGN
