module wbo_top_reset
  import wbo_pkg::*;
(
  input  logic             clk_link,
  input  logic             link_rst_n,
  output logic             rst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             port_open,
  output logic             crd_open
);

  localparam int SYNC_STAGES = 2;

  // the top's own reset leaves one register after the synchronizer, and the
  // credit output register adds one more cycle before the pin
  localparam int CRD_WAIT = CRD_START - SYNC_STAGES - 2;
  localparam int COUNT_W = $clog2(CRD_WAIT + 1);

  logic                link_rst_sync_n;
  logic [RST_PIPE-2:0] pipe_q;
  logic [PARTS-1:0]    part_q;
  logic [COUNT_W-1:0]  release_count_q;

  // link reset synchronizer
  wbo_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_link_rst_sync (
    .clk (clk_link),
    .d   (link_rst_n),
    .q   (link_rst_sync_n)
  );

  // shared stages, the top's own reset is the first
  always_ff @(posedge clk_link) begin
    pipe_q[0] <= link_rst_sync_n;
    for (int i = 1; i < RST_PIPE - 1; i++) begin
      pipe_q[i] <= pipe_q[i-1];
    end
  end

  assign rst_n = pipe_q[0];

  // Readies towards the partitions and the host's credits are loaded low from the synchronizer's output, one
  // edge ahead of the top's own reset, so that nothing is handed over at the first edge of the reset.
  assign port_open = link_rst_sync_n;

  // last stage, one register per partition
  always_ff @(posedge clk_link) begin
    for (int p = 0; p < PARTS; p++) begin
      part_q[p] <= pipe_q[RST_PIPE-2];
    end
  end

  assign part_rst_n = part_q;

  // cycles since release, for the first host credit return
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      release_count_q <= '0;
    end else if (release_count_q != COUNT_W'(CRD_WAIT)) begin
      release_count_q <= release_count_q + 1'b1;
    end
  end

  assign crd_open = (release_count_q == COUNT_W'(CRD_WAIT)) && port_open;

endmodule
