# ============================================================================
# layout.def : capture flop clocked behind eight buffers
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_delay0 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_delay1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_delay2 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_delay3 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_delay4 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_delay5 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_delay6 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_delay7 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -70 ) ( 12 70 ) + PLACED ( 540 1215 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -70 ) ( 12 70 ) + PLACED ( 540 1755 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -70 ) ( 12 70 ) + PLACED ( 11460 1215 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_delay0 A ) ;
    - clk_delayed0 ( u_delay0 Y ) ( u_delay1 A ) ;
    - clk_delayed1 ( u_delay1 Y ) ( u_delay2 A ) ;
    - clk_delayed2 ( u_delay2 Y ) ( u_delay3 A ) ;
    - clk_delayed3 ( u_delay3 Y ) ( u_delay4 A ) ;
    - clk_delayed4 ( u_delay4 Y ) ( u_delay5 A ) ;
    - clk_delayed5 ( u_delay5 Y ) ( u_delay6 A ) ;
    - clk_delayed6 ( u_delay6 Y ) ( u_delay7 A ) ;
    - clk_delayed7 ( u_delay7 Y ) ( u_capture CLK ) ;
    - din ( PIN din ) ( u_launch D ) ;
    - launch_q ( u_launch QN ) ( u_capture D ) ;
    - dout ( u_capture QN ) ( PIN dout ) ;
END NETS
END DESIGN
