# A small abstract as the placer-and-router writes it: every occupied layer covered whole,
# the pins included. One pin on M4 at the west edge, one on M5 at the south edge, power on M9.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.016 0.084 5.04 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 0 10.032 0.084 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 9 ;
        RECT  14 1 15.6 9 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 20 10 ;
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 20 10 ;
  END
END small_block

END LIBRARY
