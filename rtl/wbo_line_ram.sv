module wbo_line_ram
  import wbo_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              ce,
  input  logic              we,
  input  logic [5:0]        addr,
  input  logic [HALF_W-1:0] wdata,
  output logic [HALF_W-1:0] rdata
);

  logic ram_clk;

  // the SRAM's clock runs only in cycles with a command, since its clock pin draws most of its power
  wbo_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_mem (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
