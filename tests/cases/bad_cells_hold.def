VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u_bank0.u_sram0.u_mem fakeregfile_128x64 + FIXED ( 10000 540 ) N ;
    - u_bank0.r0_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_bank0.r0_oor_reg SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - u_bank0.w_row_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_bank0.w_row_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 5940 540 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - _1002_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 810 ) FS ;
    - _1003_ INVx1_ASAP7_75t_L + PLACED ( 1944 810 ) FS ;
    - hold17 HB4xp67_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - eco_hold_3 HB4xp67_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
END COMPONENTS
END DESIGN
