module wbo_part_tracker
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

  // entry state
  input  logic [ENTRIES-1:0]                  valid,
  input  logic [ENTRIES-1:0]                  written,
  input  logic [ENTRIES-1:0]                  offered,
  input  logic [ENTRIES-1:0]                  cancelled,
  input  logic [ENTRIES-1:0]                  go,
  input  logic [ENTRIES-1:0][1:0]             kind,
  input  logic [ENTRIES-1:0][ADDR_W-1:0]      entry_addr,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     older,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     same_line,

  // entry loaded into the request register at this edge
  output logic [ENTRIES-1:0]                  offer_load,

  // request channel
  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [4:0]                          req_opcode,
  output logic [ENTRY_W-1:0]                  req_entry,
  output logic [ADDR_W-1:0]                   req_addr
);

  logic [ENTRIES-1:0]    order_source;
  logic [ENTRIES-1:0]    flag_write;
  logic [ENTRIES-1:0]    blocked;
  logic [ENTRIES-1:0]    eligible;
  logic [ENTRIES-1:0]    oldest;
  logic                  request_free;
  logic [ENTRY_W-1:0]    oldest_entry;
  logic [ADDR_W-1:0]     oldest_addr;
  logic [1:0]            oldest_kind;
  logic                  request_valid;
  logic [ENTRY_W-1:0]    request_entry;
  logic [ADDR_W-1:0]     request_addr;
  logic [4:0]            request_opcode;
  logic                  request_taken;
  logic                  request_copy;

  // Dependencies. Each entry waits for every older entry to its line (same-line vector) and a
  // flag write also for every older eviction or write without GO (order vector). Both are
  // formed here from the pair state, so a bit clears when the older entry gets GO or leaves.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      order_source[e] = valid[e] && !go[e] && kind[e] != KIND_CLEAN_EVICT;
      flag_write[e] = kind[e] == KIND_FLAG_WRITE;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      blocked[e] = |(older[e] & ((same_line[e] & valid) | (order_source & {ENTRIES{flag_write[e]}})));
    end
  end

  assign eligible = valid & written & ~offered & ~cancelled & ~blocked;

  // oldest eligible entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = eligible[e] & !(|(eligible & older[e]));
    end
  end

  always_comb begin
    oldest_entry = '0;
    oldest_addr = '0;
    oldest_kind = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        oldest_entry = oldest_entry | ENTRY_W'(e);
        oldest_addr = oldest_addr | entry_addr[e];
        oldest_kind = oldest_kind | kind[e];
      end
    end
  end

  // request register; the entry counts as offered from the edge that loads it
  assign request_free = !request_valid | request_taken;
  assign offer_load = oldest & {ENTRIES{request_free}};

  always_ff @(posedge clk_trk) begin
    if (trk_reset) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= |eligible;
    end
  end

  always_ff @(posedge clk_trk) begin
    if (request_free) begin
      request_entry <= oldest_entry;
      request_addr <= oldest_addr;
      case (oldest_kind)
        KIND_DIRTY_EVICT: request_opcode <= D2H_REQ_DIRTY_EVICT;
        KIND_CLEAN_EVICT: request_opcode <= D2H_REQ_CLEAN_EVICT;
        default: request_opcode <= D2H_REQ_ITOMWR;
      endcase
    end
  end

  // Request channel. The request register is copied into the channel register when that
  // is empty; request_taken tells the next clk_trk edge that the request register is free,
  // and keeps the old copy from being sent twice until then.
  assign request_copy = !req_valid & request_valid & !request_taken;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      req_valid <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end else if (request_copy) begin
        req_valid <= 1'b1;
      end
      if (request_copy) begin
        request_taken <= 1'b1;
      end else if (trk_edge) begin
        request_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (request_copy) begin
      req_opcode <= request_opcode;
      req_entry <= request_entry;
      req_addr <= request_addr;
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

  request_held: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) req_valid && !req_ready |=> req_valid && $stable({req_opcode, req_entry, req_addr}));
  one_offer: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) $onehot0(offer_load));

endmodule
