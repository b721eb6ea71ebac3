VERSION 5.8 ;
DESIGN wbo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 200000 ) ;
COMPONENTS 1 ;
- u_part0 wbo_part + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
