VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO loris_mbr
  FOREIGN loris_mbr 0 0 ;
  CLASS BLOCK ;
  SIZE 272.862 BY 183.33 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 0 8.664 0.084 ;
    END
  END clk
  PIN ms_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.012 0.084 90.036 ;
    END
  END ms_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  265.16 2.151 266.76 181.179 ;
        RECT  254.36 2.151 255.96 181.179 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 272.862 183.33 ;
    LAYER M2 ;
     RECT  0 0 272.862 183.33 ;
  END
END loris_mbr
END LIBRARY
