module wbo_part (clk_link,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_link;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clock;
 wire hold0;
 wire hold1;
 wire flip1;
 wire logic3;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire q12;
 wire q20;
 wire q30;
 wire q31;
 wire q32;
 wire q33;
 wire low;
 wire qs0;
 wire qs1;

 ICGx4_ASAP7_75t_L gate (.CLK(clk_link),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L \chain0.flop[0]$_DFF_P_  (.CLK(clk_link),
    .D(rst_n),
    .QN(q00),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0.flop[1]$_DFF_P_  (.CLK(clk_link),
    .D(q00),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 SDFHx2_ASAP7_75t_L \chain0.flop[2]$_DFF_P_  (.CLK(clk_link),
    .D(q01),
    .QN(q02),
    .SE(scan_en),
    .SI(q01));
 BUFx2_ASAP7_75t_L output0 (.A(q02),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L hold_in1 (.A(scan_in[1]),
    .Y(hold0));
 BUFx2_ASAP7_75t_L hold_mid1 (.A(hold0),
    .Y(hold1));
 SDFHx1_ASAP7_75t_L \chain1.flop[0]$_DFF_P_  (.CLK(clk_link),
    .D(rst_n),
    .QN(q10),
    .SE(scan_en),
    .SI(hold1));
 INVx1_ASAP7_75t_L flip (.A(q10),
    .Y(flip1));
 SDFHx1_ASAP7_75t_L \chain1.flop[1]$_DFF_P_  (.CLK(clk_link),
    .D(flip1),
    .QN(q11),
    .SE(scan_en),
    .SI(flip1));
 SDFHx1_ASAP7_75t_L \chain1.flop[2]$_DFF_P_  (.CLK(clk_link),
    .D(q11),
    .QN(q12),
    .SE(scan_en),
    .SI(q11));
 SDFHx1_ASAP7_75t_L \chain1.flop[3]$_DFF_P_  (.CLK(clk_link),
    .D(q12),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q12));
 SDFHx1_ASAP7_75t_L \chain2.flop[0]$_DFF_P_  (.CLK(gated_clock),
    .D(rst_n),
    .QN(q20),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2.flop[1]$_DFF_P_  (.CLK(gated_clock),
    .D(q20),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(q20));
 SDFHx1_ASAP7_75t_L \chain3.flop[0]$_DFF_P_  (.CLK(clk_link),
    .D(rst_n),
    .QN(q30),
    .SE(scan_en),
    .SI(scan_in[3]));
 AND2x2_ASAP7_75t_L logic (.A(q30),
    .B(rst_n),
    .Y(logic3));
 SDFHx1_ASAP7_75t_L \chain3.flop[1]$_DFF_P_  (.CLK(clk_link),
    .D(logic3),
    .QN(q31),
    .SE(scan_en),
    .SI(q30));
 SDFHx1_ASAP7_75t_L \chain3.flop[2]$_DFF_P_  (.CLK(clk_link),
    .D(rst_n),
    .QN(q32),
    .SE(scan_en),
    .SI(q31));
 SDFHx1_ASAP7_75t_L \chain3.flop[3]$_DFF_P_  (.CLK(clk_link),
    .D(q32),
    .QN(q33),
    .SE(scan_en),
    .SI(q32));
 SDFHx4_ASAP7_75t_L \chain3.flop[4]$_DFF_P_  (.CLK(clk_link),
    .D(q33),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(q33));
 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L \stray.flop[0]$_DFF_P_  (.CLK(clk_link),
    .D(rst_n),
    .QN(qs0),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_L \stray.flop[1]$_DFF_P_  (.CLK(clk_link),
    .D(qs0),
    .QN(qs1),
    .SE(scan_en),
    .SI(qs0));
endmodule
