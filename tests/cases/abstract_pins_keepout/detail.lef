VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.008 9.916 1.032 10 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 9.916 1.08 10 ;
    END
  END b
  OBS
    LAYER M4 ;
        RECT  0 0 10 8 ;
    LAYER M5 ;
        RECT  0 0 10 8 ;
  END
END small
END LIBRARY
