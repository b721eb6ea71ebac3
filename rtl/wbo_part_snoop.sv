module wbo_part_snoop
  import wbo_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clk_link,
  input  logic                                clk_trk,
  input  logic                                link_reset,
  input  logic                                trk_reset,
  input  logic                                trk_edge,
  input  logic                                scan_en,

  // snoop port
  input  logic                                snp_valid,
  // SnpData, SnpInv and SnpCur are answered alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                          snp_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [UQID_W-1:0]                   snp_uqid,
  input  logic [ADDR_W-1:0]                   snp_addr,
  output logic                                snpres_valid,
  output logic                                snpres_hit,
  output logic                                snpres_fwd,

  // entry state
  input  logic [ENTRIES-1:0]                  valid,
  input  logic [ENTRIES-1:0]                  offered,
  input  logic [ENTRIES-1:0]                  cancelled,
  input  logic [ENTRIES-1:0]                  hit,
  input  logic [ENTRIES-1:0]                  pulled,
  input  logic [ENTRIES-1:0][1:0]             kind,
  input  logic [ENTRIES-1:0][ADDR_W-1:0]      entry_addr,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     older,

  // changes ordered before the snoop in this cycle
  input  logic [ENTRIES-1:0]                  pull_set,
  input  logic [ENTRIES-1:0]                  offer_load,
  input  logic                                alloc_valid,
  input  logic [ENTRIES-1:0]                  alloc_select,
  input  logic [ADDR_W-1:0]                   head_addr,
  input  logic [1:0]                          head_kind,

  // effects
  output logic [ENTRIES-1:0]                  hit_set,
  output logic [ENTRIES-1:0]                  cancel_set,
  output logic [ENTRIES-1:0]                  fwd_set,
  output logic                                snoop_valid,
  output logic [UQID_W-1:0]                   snoop_uqid
);

  logic                  port_valid;
  logic [UQID_W-1:0]     port_uqid;
  logic [ADDR_W-1:0]     port_addr;
  logic [ADDR_W-1:0]     snoop_addr;
  logic [ENTRIES-1:0]    table_match;
  logic                  head_match;
  logic [ENTRIES-1:0]    unpulled;
  logic [ENTRIES-1:0]    dirty_match;
  logic [ENTRIES-1:0]    clean_match;
  logic                  head_dirty;
  logic                  head_clean;
  logic [ENTRIES-1:0]    youngest;
  logic [ENTRIES-1:0]    table_forward;
  logic [ENTRIES-1:0]    offered_now;
  logic                  any_match;
  logic                  forward;
  logic                  result_valid;
  logic                  result_hit;
  logic                  result_fwd;

  // boundary register
  // the top issues snoops only in the first clk_link cycle of a clk_trk cycle
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    port_uqid <= snp_uqid;
    port_addr <= snp_addr;
  end

  // snoop register of the match cycle
  always_ff @(posedge clk_trk) begin
    if (trk_reset) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= port_valid;
    end
  end

  always_ff @(posedge clk_trk) begin
    snoop_uqid <= port_uqid;
    snoop_addr <= port_addr;
  end

  // snoop compare port
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      table_match[e] = valid[e] && entry_addr[e] == snoop_addr;
    end
  end

  // the line allocated at this edge counts as an entry older than the snoop
  assign head_match = alloc_valid && head_addr == snoop_addr;
  assign any_match = (|table_match) | head_match;

  // a pull applied at this edge is processed before the snoop
  assign unpulled = ~pulled & ~pull_set;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      dirty_match[e] = table_match[e] && unpulled[e] && kind[e] == KIND_DIRTY_EVICT;
      clean_match[e] = table_match[e] && unpulled[e] && kind[e] == KIND_CLEAN_EVICT;
    end
  end

  assign head_dirty = head_match && head_kind == KIND_DIRTY_EVICT;
  assign head_clean = head_match && head_kind == KIND_CLEAN_EVICT;

  // youngest dirty eviction with its pull still to come
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic younger_match;
      younger_match = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        younger_match = younger_match | (dirty_match[j] & older[j][e]);
      end
      youngest[e] = dirty_match[e] & !younger_match;
    end
  end

  // The youngest forwards its line unless a hit is already recorded for it (a cancelled entry
  // has one). Every matching dirty eviction gets the hit recorded and is cancelled when not
  // offered. A request loaded at this edge counts as offered.
  assign table_forward = youngest & ~hit & ~cancelled & {ENTRIES{!head_dirty}};
  assign forward = head_dirty | (|table_forward);
  assign offered_now = offered | offer_load;

  always_comb begin
    hit_set = '0;
    cancel_set = '0;
    fwd_set = '0;
    if (snoop_valid) begin
      hit_set = dirty_match | clean_match | (alloc_select & {ENTRIES{head_dirty | head_clean}});
      cancel_set = (dirty_match & ~offered_now) | (alloc_select & {ENTRIES{head_dirty}});
      fwd_set = table_forward | (alloc_select & {ENTRIES{head_dirty}});
    end
  end

  // result, out SNP_RESULT_LATENCY clk_link cycles after snp_valid
  always_ff @(posedge clk_trk) begin
    if (trk_reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_fwd <= 1'b0;
    end else begin
      result_valid <= snoop_valid;
      result_hit <= snoop_valid & any_match;
      result_fwd <= snoop_valid & forward;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      snpres_valid <= 1'b0;
      snpres_hit <= 1'b0;
      snpres_fwd <= 1'b0;
    end else begin
      snpres_valid <= result_valid & !trk_edge;
      snpres_hit <= result_hit & !trk_edge;
      snpres_fwd <= result_fwd & !trk_edge;
    end
  end

  // A random start or a scan shift leaves every register unknown, so the checks begin after the
  // first link reset of seven cycles out of shift.
  bit [2:0] reset_cycles = '0;

  always_ff @(posedge clk_link) begin
    if (scan_en !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= link_reset ? reset_cycles + 3'd1 : 3'd0;
    end
  end

  snoop_on_first_cycle: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) snp_valid |-> !trk_edge);
  result_latency: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) snpres_valid == $past(snp_valid, SNP_RESULT_LATENCY));
  one_forward: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) $onehot0(fwd_set));

endmodule
