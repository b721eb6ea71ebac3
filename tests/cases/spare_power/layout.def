VERSION 5.8 ;
DESIGN wbo_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_c0_nand2x1_0 NAND2x1_ASAP7_75t_SRAM + PLACED ( 1000 1080 ) N ;
    - spare_c0_flop_link_0 DFFHQNx1_ASAP7_75t_SRAM + PLACED ( 2000 1080 ) N ;
    - clkbuf_spare BUFx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - clkbuf_shared BUFx4_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_link ( PIN clk_link ) ( clkbuf_shared A ) ( clkbuf_spare A ) ;
    - leaf_spare ( clkbuf_spare Y ) ( spare_c0_flop_link_0 CLK ) ;
    - leaf_shared ( clkbuf_shared Y ) ( u_reg CLK ) ;
END NETS
END DESIGN
