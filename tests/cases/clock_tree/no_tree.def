VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - core_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - core_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - reg_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( reg_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
