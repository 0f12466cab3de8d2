# Abstract with a debug pin that no port group holds
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sabah_lsu
  CLASS BLOCK ;
  FOREIGN sabah_lsu 0 0 ;
  SIZE 40.0 BY 40.0 ;
  PIN iss_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.0 0.24 20.024 ;
    END
  END iss_valid
  PIN dbg_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.0 39.76 10.024 40.0 ;
    END
  END dbg_state[0]
END sabah_lsu

END LIBRARY
