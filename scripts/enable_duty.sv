module wbo_duty_table_probe #(parameter int ENTRIES = 25) (
  input logic               clk_trk,
  input logic               trk_reset,
  input logic [ENTRIES-1:0] alloc_select
);
  longint edges = 0;
  longint header [ENTRIES];
  longint pair_row [ENTRIES];
  initial for (int e = 0; e < ENTRIES; e++) begin header[e] = 0; pair_row[e] = 0; end
  always @(posedge clk_trk) begin
    if (trk_reset === 1'b0) begin
      edges <= edges + 1;
      for (int e = 0; e < ENTRIES; e++) begin
        // header fields load on the entry's own allocation; a pair-state row e on that of entry e or any lower one
        if (alloc_select[e]) header[e] <= header[e] + 1;
        if (|(alloc_select & ((ENTRIES)'(2) << e) - 1'b1)) pair_row[e] <= pair_row[e] + 1;
      end
    end
  end
  final begin
    for (int e = 0; e < ENTRIES; e++) begin
      $display("DUTY %m header[%0d] %0d %0d", e, header[e], edges);
      $display("DUTY %m pair_row[%0d] %0d %0d", e, pair_row[e], edges);
    end
  end
endmodule

module wbo_duty_send_probe #(parameter int ENTRIES = 25) (
  input logic               clk_trk,
  input logic               trk_reset,
  input logic [ENTRIES-1:0] pull_now,
  input logic [ENTRIES-1:0] fwd_set
);
  longint edges = 0;
  longint pull [ENTRIES];
  longint fwd = 0;
  initial for (int e = 0; e < ENTRIES; e++) pull[e] = 0;
  always @(posedge clk_trk) begin
    if (trk_reset === 1'b0) begin
      edges <= edges + 1;
      if (|fwd_set) fwd <= fwd + 1;
      for (int e = 0; e < ENTRIES; e++) if (pull_now[e]) pull[e] <= pull[e] + 1;
    end
  end
  final begin
    for (int e = 0; e < ENTRIES; e++) $display("DUTY %m pull_uqid[%0d] %0d %0d", e, pull[e], edges);
    $display("DUTY %m fwd_uqid_any %0d %0d", fwd, edges);
  end
endmodule

module wbo_duty_snoop_probe (
  input logic clk_trk,
  input logic trk_reset,
  input logic snoop_valid
);
  longint edges = 0;
  longint valid = 0;
  always @(posedge clk_trk) begin
    if (trk_reset === 1'b0) begin
      edges <= edges + 1;
      if (snoop_valid) valid <= valid + 1;
    end
  end
  final $display("DUTY %m snoop_valid %0d %0d", valid, edges);
endmodule

module wbo_duty_ingress_probe #(parameter int DEPTH = 3) (
  input logic             clk_slc,
  input logic             slc_reset,
  input logic             transfer,
  input logic [DEPTH-1:0] write_select
);
  longint edges = 0;
  longint slot [DEPTH];
  initial for (int s = 0; s < DEPTH; s++) slot[s] = 0;
  always @(posedge clk_slc) begin
    if (slc_reset === 1'b0) begin
      edges <= edges + 1;
      for (int s = 0; s < DEPTH; s++) if (transfer && write_select[s]) slot[s] <= slot[s] + 1;
    end
  end
  final for (int s = 0; s < DEPTH; s++) $display("DUTY %m slot[%0d] %0d %0d", s, slot[s], edges);
endmodule

module wbo_duty_top_probe (
  input logic       clk_link,
  input logic       rst_n,
  input logic       push,
  input logic       pop,
  input logic [1:0] wr_ptr_q
);
  longint edges = 0;
  longint queue [4];
  longint pops = 0;
  initial for (int i = 0; i < 4; i++) queue[i] = 0;
  always @(posedge clk_link) begin
    if (rst_n === 1'b1) begin
      edges <= edges + 1;
      if (pop) pops <= pops + 1;
      for (int i = 0; i < 4; i++) if (push && wr_ptr_q == 2'(i)) queue[i] <= queue[i] + 1;
    end
  end
  final begin
    for (int i = 0; i < 4; i++) $display("DUTY %m queue[%0d] %0d %0d", i, queue[i], edges);
    $display("DUTY %m snp_q %0d %0d", pops, edges);
  end
endmodule

module wbo_duty_ram_probe (
  input logic clk,
  input logic ce
);
  longint edges = 0;
  longint enabled = 0;
  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce) enabled <= enabled + 1;
  end
  final $display("DUTY %m ce %0d %0d", enabled, edges);
endmodule

// probes, one in each unit of every partition and the top
bind wbo_part_table wbo_duty_table_probe #(.ENTRIES(ENTRIES)) u_duty (.*);
bind wbo_part_send wbo_duty_send_probe #(.ENTRIES(ENTRIES)) u_duty (.*);
bind wbo_part_snoop wbo_duty_snoop_probe u_duty (.*);
bind wbo_part_ingress wbo_duty_ingress_probe #(.DEPTH(DEPTH)) u_duty (.*);
bind wbo_top_snoop wbo_duty_top_probe u_duty (.*);
bind wbo_line_ram wbo_duty_ram_probe u_duty (.*);
