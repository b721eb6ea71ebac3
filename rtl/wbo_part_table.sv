module wbo_part_table
  import wbo_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int DEPTH = 3,
  parameter int INDEX_W = 2
) (
  input  logic                                clk_trk,
  input  logic                                trk_reset,
  input  logic                                scan_en,

  // ingress lines
  input  logic [DEPTH-1:0]                    fill_toggle,
  input  logic [DEPTH-1:0][ADDR_W-1:0]        slot_addr,
  input  logic [DEPTH-1:0][1:0]               slot_kind,
  input  logic [DEPTH-1:0]                    slot_poison,
  output logic [DEPTH-1:0]                    alloc_toggle,
  output logic [DEPTH-1:0][ENTRY_W-1:0]       slot_entry,
  output logic [ENTRY_W:0]                    free_count,

  // allocation in this cycle
  output logic                                alloc_valid,
  output logic [ENTRIES-1:0]                  alloc_select,
  output logic [ADDR_W-1:0]                   head_addr,
  output logic [1:0]                          head_kind,

  // events from the clk_link side
  input  logic                                written_valid,
  input  logic [ENTRY_W-1:0]                  written_entry,
  input  logic                                read_done_valid,
  input  logic [ENTRY_W-1:0]                  read_done_entry,
  input  logic                                read_done_pull,

  // responses, request loads and snoop effects applied at this edge
  input  logic [ENTRIES-1:0]                  go_set,
  input  logic [ENTRIES-1:0]                  pull_set,
  input  logic [ENTRIES-1:0]                  drop_set,
  input  logic [ENTRIES-1:0]                  offer_load,
  input  logic [ENTRIES-1:0]                  hit_set,
  input  logic [ENTRIES-1:0]                  cancel_set,
  input  logic [ENTRIES-1:0]                  fwd_set,

  // entry state
  output logic [ENTRIES-1:0]                  valid,
  output logic [ENTRIES-1:0]                  written,
  output logic [ENTRIES-1:0]                  offered,
  output logic [ENTRIES-1:0]                  cancelled,
  output logic [ENTRIES-1:0]                  hit,
  output logic [ENTRIES-1:0]                  go,
  output logic [ENTRIES-1:0]                  pulled,
  output logic [ENTRIES-1:0][1:0]             kind,
  output logic [ENTRIES-1:0]                  poison,
  output logic [ENTRIES-1:0][ADDR_W-1:0]      entry_addr,
  output logic [ENTRIES-1:0][ENTRIES-1:0]     older,
  output logic [ENTRIES-1:0][ENTRIES-1:0]     same_line
);

  logic [INDEX_W-1:0]    head_index;
  logic [INDEX_W-1:0]    next_head;
  logic [DEPTH-1:0]      head_select;
  logic                  head_waiting;
  logic                  head_poison;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    lower_free;
  logic [ENTRY_W-1:0]    alloc_entry;
  logic [ENTRIES-1:0]    evict_match;
  logic [ENTRIES-1:0]    data_done;
  logic [ENTRIES-1:0]    fwd_owed;
  logic [ENTRIES-1:0]    leave;
  logic [ENTRIES-1:0]    written_here;
  logic [ENTRIES-1:0]    pull_read_here;
  logic [ENTRIES-1:0]    fwd_read_here;
  logic [ENTRIES-1:0]    alloc_at_or_below;

  localparam int PAIR_GATE_BITS = 16;

  // Pair state is kept once per pair e > j:
  //   age_bit[e][j]  entry j was allocated before entry e
  //   same_bit[e][j] entries e and j hold the same line address
  // A bit is rewritten when either entry of the pair is allocated. Bits of a pair with an
  // entry that has left are stale, and every user masks them with valid.
  logic [ENTRIES-1:0][ENTRIES-1:0] age_bit;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_bit;

  // head of ingress
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_select[slot] = head_index == INDEX_W'(slot);
    end
  end

  always_comb begin
    head_waiting = 1'b0;
    head_addr = '0;
    head_kind = '0;
    head_poison = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (head_select[slot]) begin
        head_waiting = fill_toggle[slot] ^ alloc_toggle[slot];
        head_addr = slot_addr[slot];
        head_kind = slot_kind[slot];
        head_poison = slot_poison[slot];
      end
    end
  end
  assign next_head = (head_index == INDEX_W'(DEPTH - 1)) ? '0 : head_index + 1'b1;

  // lowest free entry
  assign free = ~valid;

  assign lower_free[0] = 1'b0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_lower_free
    assign lower_free[e] = lower_free[e-1] | free[e-1];
  end

  assign alloc_select = free & ~lower_free & {ENTRIES{head_waiting}};
  assign alloc_valid = |alloc_select;

  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (free[e] && !lower_free[e]) begin
        alloc_entry = alloc_entry | ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + (ENTRY_W + 1)'(free[e]);
    end
  end

  // ingress allocation
  always_ff @(posedge clk_trk) begin
    if (trk_reset) begin
      head_index <= '0;
      alloc_toggle <= '0;
    end else if (alloc_valid) begin
      alloc_toggle <= alloc_toggle ^ head_select;
      head_index <= next_head;
    end
  end

  always_ff @(posedge clk_trk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (alloc_valid && head_select[slot]) begin
        slot_entry[slot] <= alloc_entry;
      end
    end
  end

  // eviction compare port
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      evict_match[e] = entry_addr[e] == head_addr;
    end
  end

  // events from the clk_link side
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written_here[e] = written_valid && written_entry == ENTRY_W'(e);
      pull_read_here[e] = read_done_valid && read_done_entry == ENTRY_W'(e) && read_done_pull;
      fwd_read_here[e] = read_done_valid && read_done_entry == ENTRY_W'(e) && !read_done_pull;
    end
  end

  // An entry leaves once nothing more is read from its SRAM words: GO and its own pull's
  // data (or a Drop), or cancelled by a snoop and its line written. A forward still owed
  // holds it, so that no read can meet a reused entry.
  assign leave = valid & ~fwd_owed & ((go & data_done) | (cancelled & written));

  // entry state
  always_ff @(posedge clk_trk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (trk_reset) begin
        valid[e] <= 1'b0;
        written[e] <= 1'b0;
        offered[e] <= 1'b0;
        cancelled[e] <= 1'b0;
        hit[e] <= 1'b0;
        go[e] <= 1'b0;
        pulled[e] <= 1'b0;
        data_done[e] <= 1'b0;
        fwd_owed[e] <= 1'b0;
      end else if (alloc_select[e]) begin
        valid[e] <= 1'b1;
        written[e] <= 1'b0;
        offered[e] <= 1'b0;
        cancelled[e] <= cancel_set[e];
        hit[e] <= hit_set[e];
        go[e] <= 1'b0;
        pulled[e] <= 1'b0;
        data_done[e] <= 1'b0;
        fwd_owed[e] <= fwd_set[e];
      end else begin
        if (leave[e]) begin
          valid[e] <= 1'b0;
        end
        if (written_here[e]) begin
          written[e] <= 1'b1;
        end
        if (offer_load[e]) begin
          offered[e] <= 1'b1;
        end
        if (cancel_set[e]) begin
          cancelled[e] <= 1'b1;
        end
        if (hit_set[e]) begin
          hit[e] <= 1'b1;
        end
        if (go_set[e]) begin
          go[e] <= 1'b1;
        end
        if (pull_set[e]) begin
          pulled[e] <= 1'b1;
        end
        if (drop_set[e] || pull_read_here[e]) begin
          data_done[e] <= 1'b1;
        end
        if (fwd_set[e]) begin
          fwd_owed[e] <= 1'b1;
        end else if (fwd_read_here[e]) begin
          fwd_owed[e] <= 1'b0;
        end
      end
    end
  end

  // header fields, one gated clock per entry
  // the clock runs only at the entry's allocation, which is the load enable of every field
  for (genvar e = 0; e < ENTRIES; e++) begin : g_header
    logic              header_clk;
    logic [ADDR_W-1:0] addr_q;
    logic [1:0]        kind_q;
    logic              poison_q;

    wbo_clock_gate u_header_gate (
      .clk         (clk_trk),
      .enable      (alloc_select[e]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      addr_q <= head_addr;
      kind_q <= head_kind;
      poison_q <= head_poison;
    end

    assign entry_addr[e] = addr_q;
    assign kind[e] = kind_q;
    assign poison[e] = poison_q;
  end

  // allocations at or below each entry
  assign alloc_at_or_below[0] = alloc_select[0];

  for (genvar e = 1; e < ENTRIES; e++) begin : g_alloc_below
    assign alloc_at_or_below[e] = alloc_at_or_below[e-1] | alloc_select[e];
  end

  // pair state, by row
  // a row of 16 bits or more gets a gated clock that runs when its own entry or a lower one is allocated
  assign age_bit[0] = '0;
  assign same_bit[0] = '0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_pair_row
    logic         row_clk;
    logic [e-1:0] age_q;
    logic [e-1:0] same_q;

    if (2 * e >= PAIR_GATE_BITS) begin : g_gated
      wbo_clock_gate u_row_gate (
        .clk         (clk_trk),
        .enable      (alloc_at_or_below[e]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );
    end else begin : g_free
      assign row_clk = clk_trk;
    end

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < e; j++) begin
        if (alloc_select[e]) begin
          age_q[j] <= 1'b1;
          same_q[j] <= evict_match[j];
        end else if (alloc_select[j]) begin
          age_q[j] <= 1'b0;
          same_q[j] <= evict_match[e];
        end
      end
    end

    assign age_bit[e] = ENTRIES'(age_q);
    assign same_bit[e] = ENTRIES'(same_q);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (e > j) begin
          older[e][j] = age_bit[e][j];
          same_line[e][j] = same_bit[e][j];
        end else if (e < j) begin
          older[e][j] = !age_bit[j][e];
          same_line[e][j] = same_bit[j][e];
        end else begin
          older[e][j] = 1'b0;
          same_line[e][j] = 1'b0;
        end
      end
    end
  end

  // A random start or a scan shift leaves every register unknown, so the checks begin after the
  // first trk_reset of seven clk_trk cycles out of shift.
  bit [2:0] reset_cycles = '0;

  always_ff @(posedge clk_trk) begin
    if (scan_en !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= trk_reset ? reset_cycles + 3'd1 : 3'd0;
    end
  end

  // an accepted line always has an entry waiting for it (slc_ready counts them)
  head_gets_entry: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) head_waiting |-> alloc_valid);
  one_allocation: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) $onehot0(alloc_select));
  no_leave_with_forward: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) (leave & fwd_set) == '0);
  written_once: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) (written_here & (~valid | written)) == '0);

endmodule
