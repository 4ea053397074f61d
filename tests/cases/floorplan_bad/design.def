VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunker_rm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203634 103410 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3731 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 40500 N DO 3731 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 102060 N DO 3731 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_pending_queue.u_lane0.u_macro fakeregfile_128x64 + FIXED ( 29538 68730 ) FS ;
    - u_payload_store.u_lane0.u_macro fakeregfile_64x64 + FIXED ( 29538 1080 ) N ;
    - u_pending_queue.u_lane1.u_macro fakeregfile_128x64 + FIXED ( 35000 68730 ) N ;
    - u_payload_store.u_lane1.u_macro fakeregfile_64x64 + PLACED ( 54098 1080 ) FS ;
    - u_event_log.u_log.u_macro fakeram_256x64 + FIXED ( 170000 60000 ) W ;
    - u_reg_front.busy_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 40500 ) N ;
    - u_csr.enable_reg SDFHx1_ASAP7_75t_L + PLACED ( 38500 15120 ) N ;
    - u_csr.mode_reg SDFHx1_ASAP7_75t_L + PLACED ( 120000 40500 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 103368 ) N ;
    - exp_data[0] + NET exp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -42 ) ( 20 42 )
        + FIXED ( 150000 103368 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 100000 50000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_csr.enable_reg SI ) + USE SIGNAL ;
    - chain_0 ( u_csr.enable_reg QN ) ( u_csr.mode_reg D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_csr.mode_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
