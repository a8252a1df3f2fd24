# ============================================================================
# layout.def : partition with pins off their edges
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 20004 19930 ) S ;
    - wq_valid + NET wq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 39930 10020 ) W ;
    - dfi_cs_p0 + NET dfi_cs_p0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -70 -12 ) ( 70 12 ) + PLACED ( 39930 5004 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 21012 19930 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 22020 19930 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 23028 19930 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ;
    - wq_valid ( PIN wq_valid ) ;
    - dfi_cs_p0 ( PIN dfi_cs_p0 ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
