# ============================================================================
# partition.lef : small partition view for the bad top
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dmc_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 5 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20 4.9 20.024 5 ;
    END
  END core_clk
END dmc_channel
END LIBRARY
