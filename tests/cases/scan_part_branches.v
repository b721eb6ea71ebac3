module wbo_part (clk_link,
    pclk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_link;
 input pclk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clock_root;
 wire clock_leaf;
 wire clock_a;
 wire clock_b;
 wire clock_b_leaf;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire q12;
 wire q20;
 wire q30;
 wire q31;

 BUFx4_ASAP7_75t_L clkbuf_root (.A(clk_link),
    .Y(clock_root));
 BUFx4_ASAP7_75t_L clkbuf_leaf (.A(clock_root),
    .Y(clock_leaf));
 ICGx4_ASAP7_75t_L gate_a (.CLK(clock_root),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(clock_a));
 ICGx4_ASAP7_75t_L gate_b (.CLK(clock_a),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(clock_b));
 BUFx4_ASAP7_75t_L clkbuf_b (.A(clock_b),
    .Y(clock_b_leaf));
 SDFHx1_ASAP7_75t_L \chain0.free[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(rst_n),
    .QN(q00),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0.free[1]$_DFF_P_  (.CLK(clock_leaf),
    .D(rst_n),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_L \chain0.a[2]$_DFF_P_  (.CLK(clock_a),
    .D(rst_n),
    .QN(q02),
    .SE(scan_en),
    .SI(q01));
 SDFHx1_ASAP7_75t_L \chain0.a[3]$_DFF_P_  (.CLK(clock_a),
    .D(rst_n),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(q02));
 SDFHx1_ASAP7_75t_L \chain1.a[0]$_DFF_P_  (.CLK(clock_a),
    .D(rst_n),
    .QN(q10),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1.b[1]$_DFF_P_  (.CLK(clock_b_leaf),
    .D(rst_n),
    .QN(q11),
    .SE(scan_en),
    .SI(q10));
 SDFHx1_ASAP7_75t_L \chain1.b[2]$_DFF_P_  (.CLK(clock_b_leaf),
    .D(rst_n),
    .QN(q12),
    .SE(scan_en),
    .SI(q11));
 SDFHx1_ASAP7_75t_L \chain1.free[3]$_DFF_P_  (.CLK(clock_leaf),
    .D(rst_n),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q12));
 SDFHx1_ASAP7_75t_L \chain2.b[0]$_DFF_P_  (.CLK(clock_b_leaf),
    .D(rst_n),
    .QN(q20),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2.b[1]$_DFF_P_  (.CLK(clock_b_leaf),
    .D(rst_n),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(q20));
 SDFHx1_ASAP7_75t_L \chain3.free[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(rst_n),
    .QN(q30),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3.free[1]$_DFF_P_  (.CLK(clock_leaf),
    .D(rst_n),
    .QN(q31),
    .SE(scan_en),
    .SI(q30));
 SDFHx1_ASAP7_75t_L \chain3.apb[2]$_DFF_P_  (.CLK(pclk),
    .D(rst_n),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(q31));
endmodule
