VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hitbuf_anyhit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2700 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 1000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 2000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 4000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop2 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
