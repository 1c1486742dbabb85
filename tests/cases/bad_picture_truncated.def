VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107730 76950 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1985 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1985 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank1.u_sram0.u_mem fakeregfile_128x64 + FIXED ( 540 576 ) FN ;
    - u_bank1.u_sram1.u_mem fakeregfile_128x64 + FIXED ( 38168 576 ) N ;
