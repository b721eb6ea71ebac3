VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbo_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 8000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 10800 540 ) N ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1944 810 ) FS ;
    - cell_2 SDFHx1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_L + PLACED ( 3672 810 ) FS ;
    - cell_4 SDFHx1_ASAP7_75t_L + PLACED ( 4536 540 ) N ;
    - cell_5 SDFHx1_ASAP7_75t_L + PLACED ( 5400 810 ) FS ;
    - cell_6 SDFHx1_ASAP7_75t_L + PLACED ( 6264 540 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 7128 810 ) FS ;
    - cell_8 SDFHx1_ASAP7_75t_L + PLACED ( 7992 540 ) N ;
    - cell_9 SDFHx1_ASAP7_75t_L + PLACED ( 8856 810 ) FS ;
    - spare_c0_invx1_0 INVx1_ASAP7_75t_SRAM + PLACED ( 6480 540 ) N ;
    - spare_c0_invx1_1 INVx1_ASAP7_75t_SRAM + PLACED ( 6480 810 ) FS ;
END COMPONENTS
END DESIGN
