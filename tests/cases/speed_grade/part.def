VERSION 5.8 ;
DESIGN wbo_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 100000 ) ;
COMPONENTS 3 ;
- u_a.q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
- _1_ NAND2x1_ASAP7_75t_SL + PLACED ( 11000 2000 ) N ;
- u_b.q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 12000 ) N ;
END COMPONENTS
PINS 1 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
END PINS
END DESIGN
