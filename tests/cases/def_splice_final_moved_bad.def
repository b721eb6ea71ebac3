VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
TRACKS X 9 DO 60 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 30 STEP 36 LAYER M2 ;
VIAS 2 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u1 AND2x2_ASAP7_75t_L + PLACED ( 270 270 ) FS ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 810 270 ) FS ;
    - u3 INVx1_ASAP7_75t_L + PLACED ( 1134 270 ) FS ;
    - u4 BUFx2_ASAP7_75t_L + PLACED ( 1458 270 ) FS ;
    - u5 BUFx2_ASAP7_75t_L + PLACED ( 1782 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1008 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 2160 540 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( u1 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 549 369 ) ( 1197 * )
      NEW M1 ( 549 369 ) VIA12
      NEW M1 ( 1197 369 ) VIA12 ;
    - b ( u2 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 387 405 ) ( 927 * )
      NEW M1 ( 387 405 ) VIA12
      NEW M1 ( 927 405 ) VIA12 ;
    - c ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + ROUTED M3 ( 1269 297 ) ( * 336 )
      NEW M4 ( 1269 336 ) ( 1845 * )
      NEW M2 ( 1269 297 ) ( 1485 * )
      NEW M3 ( 1845 297 ) ( * 336 )
      NEW M3 ( 1269 336 ) VIA34_1_2_58_52
      NEW M3 ( 1845 336 ) VIA34_1_2_58_52
      NEW M2 ( 1269 297 ) VIA23
      NEW M2 ( 1845 297 ) VIA23
      NEW M1 ( 1485 297 ) VIA12
      NEW M1 ( 1845 297 ) VIA12 ;
    - clk ( PIN clk ) ( u2 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1008 0 ) ( * 336 )
      NEW M3 ( 873 336 ) ( * 441 )
      NEW M2 ( 873 441 ) ( 891 * )
      NEW M3 ( 873 336 ) VIA34
      NEW M2 ( 873 441 ) VIA23
      NEW M1 ( 891 441 ) VIA12 ;
END NETS
END DESIGN
