VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 648 540 ) N ;
    - u_bank0.u_sram0.u_mem fakeregfile_128x64 + FIXED ( 10000 540 ) N ;
    - u_bank0.r0_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_bank0.r0_oor_reg SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
    - _1002_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 810 ) FS ;
    - _1003_ INVx1_ASAP7_75t_L + PLACED ( 1944 810 ) FS ;
    - _1004_ INVx1_ASAP7_75t_SL + PLACED ( 2376 810 ) FS ;
END COMPONENTS
END DESIGN
