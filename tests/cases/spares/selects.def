VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 29160 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38880 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 46980 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 55080 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 64440 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - payload_0 fakeregfile_64x64 + FIXED ( 4000 1000 ) N ;
    - payload_1 fakeregfile_64x64 + FIXED ( 20000 1000 ) N ;
    - pending_0 fakeregfile_128x64 + FIXED ( 4000 65000 ) N ;
    - pending_1 fakeregfile_128x64 + FIXED ( 20000 65000 ) N ;
    - pending_2 fakeregfile_128x64 + FIXED ( 36000 65000 ) N ;
    - event_log fakeram_256x64 + FIXED ( 44360 56000 ) N ;
    - spare_r0c0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 14680 14865 ) N ;
    - spare_r0c0_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 14880 14865 ) N ;
    - spare_r0c0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 16280 14865 ) N ;
    - spare_r0c1_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 30680 14865 ) N ;
    - spare_r0c1_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 30880 14865 ) N ;
    - spare_r0c1_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 32280 14865 ) N ;
    - spare_r0c1_sdfhx1_clk_reg_0 SDFHx1_ASAP7_75t_L + FIXED ( 32700 14865 ) N ;
    - spare_r1c0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 14680 46865 ) N ;
    - spare_r1c0_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 14880 46865 ) N ;
    - spare_r1c0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 16280 46865 ) N ;
    - spare_r1c1_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 30680 46865 ) N ;
    - spare_r1c1_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 30880 46865 ) N ;
    - spare_r1c1_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 32280 46865 ) N ;
    - spare_r2c0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 14680 78865 ) N ;
    - spare_r2c0_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 14880 78865 ) N ;
    - spare_r2c0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 16280 78865 ) N ;
    - spare_r2c1_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 30680 78865 ) N ;
    - spare_r2c1_sdfhx1_clk_core_0 SDFHx1_ASAP7_75t_L + FIXED ( 30880 78865 ) N ;
    - spare_r2c1_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 32280 78865 ) N ;
    - spare_r0c0_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 16660 14865 ) N ;
    - spare_r0c0_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 17260 14865 ) N ;
    - spare_r0c1_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 34100 14865 ) N ;
    - spare_r0c1_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 34700 14865 ) N ;
    - spare_r1c0_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 16660 46865 ) N ;
    - spare_r1c0_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 17260 46865 ) N ;
    - spare_r1c1_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 32660 46865 ) N ;
    - spare_r1c1_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 33260 46865 ) N ;
    - spare_r2c0_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 16660 78865 ) N ;
    - spare_r2c0_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 17260 78865 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 16000 38880 ) FS ;
    - u_reg_gate ICGx1_ASAP7_75t_R + PLACED ( 28000 29160 ) N ;
    - u_reg_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 29160 ) N ;
    - u_glue INVx1_ASAP7_75t_R + PLACED ( 24000 46980 ) N ;
    - hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 32000 55080 ) FS ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 64440 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
END PINS
NETS 22 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( spare_r0c0_sdfhx1_clk_core_0 CLK ) ( spare_r0c1_sdfhx1_clk_core_0 CLK )
      ( spare_r1c0_sdfhx1_clk_core_0 CLK ) ( spare_r1c1_sdfhx1_clk_core_0 CLK ) ( spare_r2c0_sdfhx1_clk_core_0 CLK )
      ( spare_r2c1_sdfhx1_clk_core_0 CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( spare_r0c1_sdfhx1_clk_reg_0 CLK ) ( u_reg_gate CLK ) + USE CLOCK ;
    - clk_reg_gated ( u_reg_gate GCLK ) ( u_reg_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_r0c0_sdfhx1_clk_core_0 SE ) ( spare_r0c1_sdfhx1_clk_core_0 SE )
      ( spare_r0c1_sdfhx1_clk_reg_0 SE ) ( spare_r1c0_sdfhx1_clk_core_0 SE ) ( spare_r1c1_sdfhx1_clk_core_0 SE )
      ( spare_r2c0_sdfhx1_clk_core_0 SE ) ( spare_r2c1_sdfhx1_clk_core_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_r0c0_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r0c0_sdfhx1_clk_core_0_scan ( spare_r0c0_sdfhx1_clk_core_0 QN ) ( spare_r0c1_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r0c1_sdfhx1_clk_core_0_scan ( spare_r0c1_sdfhx1_clk_core_0 QN ) ( spare_r0c1_sdfhx1_clk_reg_0 SI ) + USE SIGNAL ;
    - spare_r0c1_sdfhx1_clk_reg_0_scan ( spare_r0c1_sdfhx1_clk_reg_0 QN ) ( spare_r1c0_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r1c0_sdfhx1_clk_core_0_scan ( spare_r1c0_sdfhx1_clk_core_0 QN ) ( spare_r1c1_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r1c1_sdfhx1_clk_core_0_scan ( spare_r1c1_sdfhx1_clk_core_0 QN ) ( hold_0 A ) + USE SIGNAL ;
    - hold_net_0 ( hold_0 Y ) ( spare_r2c0_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r2c0_sdfhx1_clk_core_0_scan ( spare_r2c0_sdfhx1_clk_core_0 QN ) ( spare_r2c1_sdfhx1_clk_core_0 SI ) + USE SIGNAL ;
    - spare_r2c1_sdfhx1_clk_core_0_scan ( spare_r2c1_sdfhx1_clk_core_0 QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_r0c0_tied_0 ( spare_r0c0_tie_0 L ) ( spare_r0c0_sdfhx1_clk_core_0 D ) ( spare_r0c0_nand2x1_0 A )
      ( spare_r0c0_nand2x1_0 B ) ( spare_r0c0_aoi22x1_0 A1 ) ( spare_r0c0_aoi22x1_0 A2 ) ( spare_r0c0_aoi22x1_0 B1 )
      ( spare_r0c0_aoi22x1_0 B2 ) ( spare_r0c0_oai22x1_0 A1 ) ( spare_r0c0_oai22x1_0 A2 ) ( spare_r0c0_oai22x1_0 B1 )
      ( spare_r0c0_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_r0c1_tied_0 ( spare_r0c1_tie_0 L ) ( spare_r0c1_sdfhx1_clk_core_0 D ) ( spare_r0c1_sdfhx1_clk_reg_0 D )
      ( spare_r0c1_nand2x1_0 A ) ( spare_r0c1_nand2x1_0 B ) ( spare_r0c1_aoi22x1_0 A1 ) ( spare_r0c1_aoi22x1_0 A2 )
      ( spare_r0c1_aoi22x1_0 B1 ) ( spare_r0c1_aoi22x1_0 B2 ) ( spare_r0c1_oai22x1_0 A1 ) ( spare_r0c1_oai22x1_0 A2 )
      ( spare_r0c1_oai22x1_0 B1 ) ( spare_r0c1_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_r1c0_tied_0 ( spare_r1c0_tie_0 L ) ( spare_r1c0_sdfhx1_clk_core_0 D ) ( spare_r1c0_nand2x1_0 A )
      ( spare_r1c0_nand2x1_0 B ) ( spare_r1c0_aoi22x1_0 A1 ) ( spare_r1c0_aoi22x1_0 A2 ) ( spare_r1c0_aoi22x1_0 B1 )
      ( spare_r1c0_aoi22x1_0 B2 ) ( spare_r1c0_oai22x1_0 A1 ) ( spare_r1c0_oai22x1_0 A2 ) ( spare_r1c0_oai22x1_0 B1 )
      ( spare_r1c0_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_r1c1_tied_0 ( spare_r1c1_tie_0 L ) ( spare_r1c1_sdfhx1_clk_core_0 D ) ( spare_r1c1_nand2x1_0 A )
      ( spare_r1c1_nand2x1_0 B ) ( spare_r1c1_aoi22x1_0 A1 ) ( spare_r1c1_aoi22x1_0 A2 ) ( spare_r1c1_aoi22x1_0 B1 )
      ( spare_r1c1_aoi22x1_0 B2 ) ( spare_r1c1_oai22x1_0 A1 ) ( spare_r1c1_oai22x1_0 A2 ) ( spare_r1c1_oai22x1_0 B1 )
      ( spare_r1c1_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_r2c0_tied_0 ( spare_r2c0_tie_0 L ) ( spare_r2c0_sdfhx1_clk_core_0 D ) ( spare_r2c0_nand2x1_0 A )
      ( spare_r2c0_nand2x1_0 B ) ( spare_r2c0_aoi22x1_0 A1 ) ( spare_r2c0_aoi22x1_0 A2 ) ( spare_r2c0_aoi22x1_0 B1 )
      ( spare_r2c0_aoi22x1_0 B2 ) ( spare_r2c0_oai22x1_0 A1 ) ( spare_r2c0_oai22x1_0 A2 ) ( spare_r2c0_oai22x1_0 B1 )
      ( spare_r2c0_oai22x1_0 B2 ) + USE SIGNAL ;
    - spare_r2c1_tied_0 ( spare_r2c1_tie_0 L ) ( spare_r2c1_sdfhx1_clk_core_0 D ) ( spare_r2c1_nand2x1_0 A )
      ( spare_r2c1_nand2x1_0 B ) + USE SIGNAL ;
    - flop_q ( u_reg_flop QN ) ( u_glue A ) + USE SIGNAL ;
END NETS
END DESIGN
