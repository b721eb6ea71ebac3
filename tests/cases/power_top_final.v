module mini_top (clk_link,
    pclk,
    paddr,
    prdata,
    clk_slc0,
    clk_slc1);
 input clk_link;
 input pclk;
 input paddr;
 output prdata;
 output clk_slc0;
 output clk_slc1;

 wire _30y_;
 wire _31y_;
 wire _32y_;
 wire _33y_;
 wire _40_;
 wire _41_;
 wire _42_;
 wire _43_;
 wire _44_;
 wire _45_;
 wire _50_;
 wire _51_;
 wire _52_;
 wire _53_;
 wire clknet_0_clk_link;
 wire clknet_1_0_0_clk_link;
 wire clknet_1_1_0_clk_link;
 wire clknet_leaf_0_clk_link;
 wire clknet_leaf_1_clk_link;
 wire clknet_0_pclk;
 wire net5;
 wire ram0_clock3;

 BUFx16f_ASAP7_75t_L clkbuf_0_clk_link (.A(clk_link),
    .Y(clknet_0_clk_link));
 BUFx8_ASAP7_75t_L clkbuf_1_0_0_clk_link (.A(clknet_0_clk_link),
    .Y(clknet_1_0_0_clk_link));
 BUFx8_ASAP7_75t_L clkbuf_1_1_0_clk_link (.A(clknet_0_clk_link),
    .Y(clknet_1_1_0_clk_link));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_0_clk_link (.A(clknet_1_0_0_clk_link),
    .Y(clknet_leaf_0_clk_link));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_1_clk_link (.A(clknet_1_1_0_clk_link),
    .Y(clknet_leaf_1_clk_link));
 BUFx2_ASAP7_75t_L ram0_clock7 (.A(clknet_leaf_1_clk_link),
    .Y(ram0_clock3));
 BUFx16f_ASAP7_75t_L clkbuf_0_pclk (.A(pclk),
    .Y(clknet_0_pclk));
 mini_part u_part0 (.clk_link(clknet_leaf_0_clk_link),
    .din({net5,
    _41_}),
    .dout(_42_),
    .clk_slc_out(_43_));
 mini_part u_part1 (.clk_link(clknet_leaf_1_clk_link),
    .din({net5,
    _40_}),
    .dout(_44_),
    .clk_slc_out(_45_));
 fakeram7_64x256 \u_ram0.u_mem  (.clk(ram0_clock3),
    .ce_in(_30y_),
    .rd_out({_40_,
    _41_}));
 SDFHx1_ASAP7_75t_L \u_snoop.queue_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk_link),
    .D(_30y_),
    .QN(_50_),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_snoop.queue_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk_link),
    .D(_31y_),
    .QN(_51_),
    .SE(1'b0),
    .SI(_50_));
 SDFHx1_ASAP7_75t_L \u_apb.prdata_q[0]$_DFFE_PP_  (.CLK(clknet_0_pclk),
    .D(_33y_),
    .QN(_52_),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_apb.prdata_q[1]$_DFFE_PP_  (.CLK(clknet_0_pclk),
    .D(net5),
    .QN(_53_),
    .SE(1'b0),
    .SI(_52_));
 AND2x2_ASAP7_75t_L \u_snoop._30_  (.A(_42_),
    .B(_50_),
    .Y(_30y_));
 INVx1_ASAP7_75t_L _31_ (.A(_44_),
    .Y(_31y_));
 OR2x2_ASAP7_75t_L \u_apb._32_  (.A(_52_),
    .B(_51_),
    .Y(_32y_));
 AO21x1_ASAP7_75t_L \u_apb._33_  (.A1(_53_),
    .A2(paddr),
    .B(_41_),
    .Y(_33y_));
 BUFx2_ASAP7_75t_L output4 (.A(_32y_),
    .Y(prdata));
 BUFx2_ASAP7_75t_L input5 (.A(paddr),
    .Y(net5));
 BUFx2_ASAP7_75t_L output9 (.A(_43_),
    .Y(clk_slc0));
 BUFx2_ASAP7_75t_L output10 (.A(_45_),
    .Y(clk_slc1));
endmodule
