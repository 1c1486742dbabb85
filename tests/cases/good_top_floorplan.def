VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 253188 339660 ) ;
COMPONENTS 9 ;
    - gen_part\[0\].u_part atu_part + FIRM ( 0 20016 ) N ;
    - gen_part\[1\].u_part atu_part + FIRM ( 0 101184 ) N ;
    - gen_part\[2\].u_part atu_part + FIRM ( 0 182352 ) N ;
    - gen_part\[3\].u_part atu_part + FIRM ( 0 263520 ) N ;
    - gen_part\[4\].u_part atu_part + FIRM ( 146592 20016 ) FN ;
    - gen_part\[5\].u_part atu_part + FIRM ( 146592 101184 ) FN ;
    - gen_part\[6\].u_part atu_part + FIRM ( 146592 182352 ) FN ;
    - gen_part\[7\].u_part atu_part + FIRM ( 146592 263520 ) FN ;
    - u_req.lane_q_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 120000 5400 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 126594 0 ) N ;
    - lsu_req_valid + NET lsu_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 100008 0 ) N ;
    - lsu_rsp_data[3] + NET lsu_rsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 140016 0 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 500 )
        + PLACED ( 0 8016 ) E ;
    - ring_out_done + NET ring_out_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 500 )
        + PLACED ( 0 10032 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 60000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 25000 25000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 339660 )
      NEW M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 253188 25000 ) ;
END SPECIALNETS
NETS 2 ;
    - lsu_req_valid ( PIN lsu_req_valid ) ( u_req.lane_q_reg_0 D ) + USE SIGNAL
      + ROUTED M5 ( 100008 0 ) ( * 5400 ) M4_M5_via
      NEW M7 ( 100008 5400 ) ( 120000 * ) ;
    - clk ( PIN clk ) ( u_req.lane_q_reg_0 CLK ) + USE CLOCK
      + ROUTED M5 ( 126594 0 ) ( * 5400 ) ;
END NETS
END DESIGN
