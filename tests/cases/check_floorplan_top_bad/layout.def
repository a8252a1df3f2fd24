# ============================================================================
# layout.def : top with a misplaced column and SRAMs
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN geelbek_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 180000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_chan0 dmc_channel + FIXED ( 150000 2160 ) N ;
    - u_chan1 dmc_channel + FIXED ( 150000 22160 ) N ;
    - u_chan2 dmc_channel + FIXED ( 150000 42160 ) N ;
    - u_chan3 dmc_channel + FIXED ( 150000 62160 ) N ;
    - u_chan4 dmc_channel + FIXED ( 150000 82160 ) N ;
    - u_chan5 dmc_channel + FIXED ( 150000 102160 ) N ;
    - u_chan6 dmc_channel + FIXED ( 150000 122160 ) N ;
    - u_chan7 dmc_channel + FIXED ( 150000 142160 ) N ;
    - u_slice0.u_fifo.u_ram fakeregfile_64x64 + FIXED ( 100000 2160 ) N ;
    - u_desc.u_ram fakeram7_2048x39 + FIXED ( 2160 2160 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 149500 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 100008 179930 ) S ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 199930 80004 ) W ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ;
    - apb_psel ( PIN apb_psel ) ;
END NETS
END DESIGN
