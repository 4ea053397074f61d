VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1350 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1620 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1620 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1890 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1890 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1890 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 2430 2160 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 5130 2160 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 2430 2430 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 3780 2430 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 5130 2430 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 2430 2700 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 3780 2700 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2970 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1188 2970 ) N ;
END COMPONENTS
END DESIGN
