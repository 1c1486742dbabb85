VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0.u_sram0.u_mem fakeregfile_128x64 + FIXED ( 9000 540 ) N ;
    - u_bank0.r0_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_bank0.r0_oor SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 1500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 2000 ) ( 30000 2000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank0.r0_oor D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_bank0.r0_valid CLK ) ( u_bank0.r0_oor CLK ) + USE SIGNAL ;
END NETS
END DESIGN
