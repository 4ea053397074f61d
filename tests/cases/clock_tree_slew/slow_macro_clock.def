VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
COMPONENTS 5 ;
    - clkbuf_core BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - core_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - clkbuf_reg BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - reg_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - far_macro fakeregfile_64x64 + PLACED ( 100000 5000 ) N ;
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
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clk_core_leaf ( clkbuf_core Y ) ( core_flop_0 CLK ) ( far_macro wclk ) ( far_macro rclk ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( clkbuf_reg A ) + USE CLOCK ;
    - clk_reg_leaf ( clkbuf_reg Y ) ( reg_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
