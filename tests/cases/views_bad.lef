VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsd
  FOREIGN tsd 0 0 ;
  CLASS BLOCK ;
  SIZE 208.764 BY 140.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.68 0 103.704 0.084 ;
    END
  END clk
  PIN mb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 208.68 128.88 208.764 128.904 ;
    END
  END mb_valid
  PIN rb_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 95.04 0 95.064 0.084 ;
    END
  END rb_req
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 2.151 3.6 138.249 ;
      LAYER M8 ;
        RECT 2 2 206 3.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.2 2.151 6.8 138.249 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M2 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M3 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M4 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M5 ;
      RECT 0 0 104.382 140.4 ;
    LAYER M6 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M7 ;
      RECT 0 0 208.764 140.4 ;
    LAYER M8 ;
      RECT 0 0 208.764 140.4 ;
  END
END tsd

END LIBRARY
