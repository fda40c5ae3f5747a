# Fixture of the drop-in check (scripts/compare_lef.py): a block of two
# signal pins and one supply strap, written for the check's own test.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fixture_block
  FOREIGN fixture_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.736 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.376 0.084 5.4 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 0 4.152 0.084 ;
    END
  END data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.96 0 11.56 10.8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20.736 10.8 ;
  END
END fixture_block

END LIBRARY
