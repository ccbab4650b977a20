# Release 1.0's supply pins with the first VDD strap moved 0.144 um east, from x = 200.96 um.
# The abstract of a release that keeps release 1.0's straps must fail against it.
VERSION 5.8 ;
MACRO tsd
  FOREIGN tsd 0 0 ;
  CLASS BLOCK ;
  SIZE 208.764 BY 140.4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  201.104 2.151 202.704 138.249 ;
        RECT  190.16 2.151 191.76 138.249 ;
        RECT  179.36 2.151 180.96 138.249 ;
        RECT  168.56 2.151 170.16 138.249 ;
        RECT  157.76 2.151 159.36 138.249 ;
        RECT  146.96 2.151 148.56 138.249 ;
        RECT  136.16 2.151 137.76 138.249 ;
        RECT  125.36 2.151 126.96 138.249 ;
        RECT  114.56 2.151 116.16 138.249 ;
        RECT  103.76 2.151 105.36 138.249 ;
        RECT  92.96 2.151 94.56 138.249 ;
        RECT  82.16 2.151 83.76 138.249 ;
        RECT  71.36 2.151 72.96 138.249 ;
        RECT  60.56 2.151 62.16 138.249 ;
        RECT  49.76 2.151 51.36 138.249 ;
        RECT  38.96 2.151 40.56 138.249 ;
        RECT  28.16 2.151 29.76 138.249 ;
        RECT  17.36 2.151 18.96 138.249 ;
        RECT  6.56 2.151 8.16 138.249 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  197.76 2.151 199.36 138.249 ;
        RECT  186.96 2.151 188.56 138.249 ;
        RECT  176.16 2.151 177.76 138.249 ;
        RECT  165.36 2.151 166.96 138.249 ;
        RECT  154.56 2.151 156.16 138.249 ;
        RECT  143.76 2.151 145.36 138.249 ;
        RECT  132.96 2.151 134.56 138.249 ;
        RECT  122.16 2.151 123.76 138.249 ;
        RECT  111.36 2.151 112.96 138.249 ;
        RECT  100.56 2.151 102.16 138.249 ;
        RECT  89.76 2.151 91.36 138.249 ;
        RECT  78.96 2.151 80.56 138.249 ;
        RECT  68.16 2.151 69.76 138.249 ;
        RECT  57.36 2.151 58.96 138.249 ;
        RECT  46.56 2.151 48.16 138.249 ;
        RECT  35.76 2.151 37.36 138.249 ;
        RECT  24.96 2.151 26.56 138.249 ;
        RECT  14.16 2.151 15.76 138.249 ;
        RECT  3.36 2.151 4.96 138.249 ;
    END
  END VSS
END tsd

END LIBRARY
