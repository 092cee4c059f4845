VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chebec_rsu
  CLASS BLOCK ;
  SIZE 215.514 BY 321.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  100.008 321.756 100.032 321.84 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 215.514 321.84 ;
    LAYER M2 ;
     RECT  0 0 215.514 321.84 ;
    LAYER M3 ;
     RECT  0 0 215.514 321.84 ;
    LAYER M4 ;
     RECT  0 0 215.514 321.84 ;
    LAYER M5 ;
     RECT  0 0 215.514 321.84 ;
    LAYER M6 ;
     RECT  0 0 215.514 321.84 ;
  END
END chebec_rsu
END LIBRARY
