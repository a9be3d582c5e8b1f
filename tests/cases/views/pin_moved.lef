VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO havelock_tdr
  FOREIGN havelock_tdr 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.988 0 1.012 0.084 ;
    END
  END clk
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 0 5.8 8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 10 8 ;
    LAYER M6 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0 0 10 8 ;
    LAYER M8 ;
     RECT  0 0 10 8 ;
    LAYER M9 ;
     RECT  0 0 10 8 ;
  END
END havelock_tdr
END LIBRARY
