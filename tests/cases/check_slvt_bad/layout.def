# ============================================================================
# layout.def : three SLVT inverters among six cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_slow0 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_slow1 INVx1_ASAP7_75t_R + PLACED ( 756 1080 ) N ;
    - u_slow2 INVx1_ASAP7_75t_R + PLACED ( 972 1080 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 540 1350 ) FS ;
    - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 756 1350 ) FS ;
    - u_fast2 INVx1_ASAP7_75t_SL + PLACED ( 972 1350 ) FS ;
END COMPONENTS
END DESIGN
