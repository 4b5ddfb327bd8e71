VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dtlb
  FOREIGN dtlb 0 0 ;
  CLASS BLOCK ;
  SIZE 209.736 BY 131.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 131.676 4.104 131.76 ;
    END
  END clk
  PIN lk0_va[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.512 0.084 100.536 ;
    END
  END lk0_va[3]
  PIN rs0_pa[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 131.676 120.024 131.76 ;
    END
  END rs0_pa[3]
  OBS
    LAYER M1 ;
      RECT  0 0 209.736 131.76 ;
  END
END dtlb

END LIBRARY
