module mini_part (clk_link,
    rst_n,
    din,
    dout,
    clk_slc_out);
 input clk_link;
 input rst_n;
 input [1:0] din;
 output dout;
 output clk_slc_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _15_;
 wire _17_;
 wire _18_;
 wire _19_;
 wire clknet_0_clk_link;
 wire clknet_leaf_0_clk_link;
 wire clknet_leaf_1_clk_link;
 wire clknet_0__05_;
 wire clknet_leaf_0__05_;
 wire net1;

 BUFx4_ASAP7_75t_L clkbuf_0_clk_link (.A(clk_link),
    .Y(clknet_0_clk_link));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0_clk_link (.A(clknet_0_clk_link),
    .Y(clknet_leaf_0_clk_link));
 BUFx2_ASAP7_75t_L clkbuf_leaf_1_clk_link (.A(clknet_0_clk_link),
    .Y(clknet_leaf_1_clk_link));
 ICGx1_ASAP7_75t_L \u_clocks.u_trk_gate.u_icg  (.CLK(clknet_0_clk_link),
    .ENA(_01_),
    .SE(_00_),
    .GCLK(_05_));
 BUFx2_ASAP7_75t_L clkbuf_0__05_ (.A(_05_),
    .Y(clknet_0__05_));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0__05_ (.A(clknet_0__05_),
    .Y(clknet_leaf_0__05_));
 BUFx2_ASAP7_75t_L output9 (.A(clknet_0__05_),
    .Y(clk_slc_out));
 SDFHx1_ASAP7_75t_L \u_clocks.phase[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk_link),
    .D(_02_),
    .QN(_03_),
    .SE(_00_),
    .SI(_00_));
 SDFHx1_ASAP7_75t_L \u_table.entry_addr[0][1]$_DFF_P_  (.CLK(clknet_leaf_1_clk_link),
    .D(net1),
    .QN(_04_),
    .SE(_00_),
    .SI(_03_));
 SDFHx1_ASAP7_75t_L \u_table.entry_addr[1][0]$_DFF_P_  (.CLK(clknet_leaf_1_clk_link),
    .D(_04_),
    .QN(_06_),
    .SE(_00_),
    .SI(_04_));
 SDFHx1_ASAP7_75t_L \u_table.g_header[0].addr_q[0]$_DFF_P_  (.CLK(clknet_leaf_0__05_),
    .D(_07_),
    .QN(_08_),
    .SE(_00_),
    .SI(_06_));
 SDFHx1_ASAP7_75t_L \u_table.g_header[1].addr_q[0]$_DFF_P_  (.CLK(clknet_leaf_0__05_),
    .D(_09_),
    .QN(_10_),
    .SE(_00_),
    .SI(_08_));
 INVx1_ASAP7_75t_L _11_ (.A(_03_),
    .Y(_02_));
 AND2x2_ASAP7_75t_L \u_table._12_  (.A(_04_),
    .B(_06_),
    .Y(_07_));
 XOR2x1_ASAP7_75t_L \u_table._13_  (.A(_04_),
    .B(_08_),
    .Y(_09_));
 NOR2x1_ASAP7_75t_L _14_ (.A(_08_),
    .B(_10_),
    .Y(_01_));
 BUFx2_ASAP7_75t_L input1 (.A(din[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(rst_n),
    .Y(_15_));
 OR2x2_ASAP7_75t_L _16_ (.A(_15_),
    .B(din[1]),
    .Y(_17_));
 BUFx2_ASAP7_75t_L hold3 (.A(_17_),
    .Y(_18_));
 BUFx2_ASAP7_75t_L rebuffer4 (.A(_10_),
    .Y(_19_));
 BUFx2_ASAP7_75t_L output5 (.A(_19_),
    .Y(dout));
 TIELOx1_ASAP7_75t_L _20_ (.L(_00_));
endmodule
