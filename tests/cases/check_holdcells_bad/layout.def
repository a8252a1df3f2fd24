# ============================================================================
# layout.def : two hold buffers among ten inverters
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_logic0 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_logic1 INVx1_ASAP7_75t_R + PLACED ( 756 1080 ) N ;
    - u_logic2 INVx1_ASAP7_75t_R + PLACED ( 972 1080 ) N ;
    - u_logic3 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_logic4 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_logic5 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_logic6 INVx1_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - u_logic7 INVx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - u_logic8 INVx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - u_logic9 INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
END COMPONENTS
END DESIGN
