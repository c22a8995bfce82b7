VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ll_port
  FOREIGN ll_port 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN ig_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.008 0 4.032 0.084 ;
    END
  END ig_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 3.048 0.084 3.072 ;
    END
  END rst_core_n
  OBS
    LAYER M1 ;
      RECT 0 0 10 8 ;
  END
END ll_port
END LIBRARY
