VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179928 121500 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3252 BY 434 STEP 54 270 ;
COMPONENTS 10 ;
    - u_orig_ram.u_macro fakeregfile_64x64 + FIXED ( 2160 62750 ) N + HALO 2000 2000 2000 2000 ;
    - u_pred_ram.u_macro fakeregfile_64x64 + FIXED ( 2160 30750 ) FN + HALO 2000 2000 2000 2000 ;
    - u_scale_fwd_ram.u_macro fakeram7_64x256 + FIXED ( 37260 72540 ) FN + HALO 2000 2000 2000 2000 ;
    - u_scale_inv_ram.u_macro fakeram7_64x256 + FIXED ( 37260 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_level4_ram.u_macro fakeregfile_128x64 + FIXED ( 107514 85740 ) FN + HALO 2000 2000 2000 2000 ;
    - u_level8_ram.u_macro fakeregfile_128x64 + FIXED ( 127872 85740 ) FN + HALO 2000 2000 2000 2000 ;
    - u_recon4_ram.u_macro fakeregfile_64x64 + FIXED ( 107514 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_recon8_ram.u_macro fakeregfile_64x64 + FIXED ( 127872 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_snap4_ram.u_macro fakeram7_64x28 + FIXED ( 145584 76468 ) FN + HALO 2000 2000 2000 2000 ;
    - u_snap8_ram.u_macro fakeram7_64x28 + FIXED ( 145584 39032 ) FN + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 90012 0 ) N ;
    - mb_valid + NET mb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 0 12 )
        + PLACED ( 179928 60012 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - mb_valid ( PIN mb_valid ) + USE SIGNAL ;
END NETS
END DESIGN
