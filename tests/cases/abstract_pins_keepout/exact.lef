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
        RECT  0.9 8.976 1.2 9 ;
    LAYER M5 ;
        RECT  1.008 8.98 1.032 10 ;
        RECT  1.056 9.5 1.08 10 ;
        RECT  1.044 8.8 1.068 8.99 ;
  END
END small
END LIBRARY
