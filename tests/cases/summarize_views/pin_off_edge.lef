# Abstract whose iss_ready pin stops short of the west edge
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
  PIN iss_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.5 21.0 0.74 21.024 ;
    END
  END iss_ready
END sabah_lsu

END LIBRARY
