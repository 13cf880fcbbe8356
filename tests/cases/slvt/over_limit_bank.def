VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hitbuf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - slow_0 INVx2_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS
END DESIGN
