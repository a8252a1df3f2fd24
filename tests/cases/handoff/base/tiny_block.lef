# Abstract of the small block of the hand-off check's cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_block
  FOREIGN tiny_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  19.916 8.988 20 9.012 ;
    END
  END core_clk
  PIN fw_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 7.988 20 8.012 ;
    END
  END fw_valid
  PIN fw_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 6.988 20 7.012 ;
    END
  END fw_ready
  PIN dfi_clk0
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.988 20 5.012 ;
    END
  END dfi_clk0
  PIN dfi0_cs_p0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 3.988 20 4.012 ;
    END
  END dfi0_cs_p0
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 9.916 10.012 10 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1 20 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 2 20 2.288 ;
    END
  END VSS
END tiny_block

END LIBRARY
