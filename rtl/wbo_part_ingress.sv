module wbo_part_ingress
  import wbo_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int INDEX_W = 2
) (
  input  logic                           clk_slc,
  input  logic                           slc_reset,
  input  logic                           port_stop,
  input  logic                           link_reset,
  input  logic                           scan_en,

  input  logic                           slc_valid,
  output logic                           slc_ready,
  input  logic [HDR_W-1:0]               slc_hdr,
  input  logic [LINE_W-1:0]              slc_line,

  input  logic [DEPTH-1:0]               alloc_toggle,
  input  logic [DEPTH-1:0]               drain_toggle,
  input  logic [ENTRY_W:0]               free_count,

  output logic [DEPTH-1:0]               fill_toggle,
  output logic [DEPTH-1:0][ADDR_W-1:0]   slot_addr,
  output logic [DEPTH-1:0][1:0]          slot_kind,
  output logic [DEPTH-1:0]               slot_poison,
  output logic [DEPTH-1:0][LINE_W-1:0]   slot_line
);

  // A slot is full from the clk_slc edge that takes the line until the line writer has
  // copied both halves to the SRAM. Each slot has one toggle per domain that moves it on:
  // fill (clk_slc, here), alloc (clk_trk, table) and drain (clk_link, line writer).
  //
  // Depth 3: the ingress cycle model (model/ingress_cycle_model.py) keeps one line per
  // clk_slc cycle with any grant pattern the top may give (reads at g+1 and g+2, at most one
  // grant in four cycles), because a line is allocated at the first clk_trk edge after it is
  // taken and freed at most six clk_link cycles after that edge. Two lines give 2/3 of the
  // rate; a fourth line only helps if allocation took one clk_trk cycle longer.

  logic                 transfer;
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   next_index;
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     next_select;
  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     unallocated;
  logic [ENTRY_W:0]     waiting_count;
  logic                 room;
  logic                 entry_room;

  assign transfer = slc_valid & slc_ready;
  assign next_index = (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign occupied = fill_toggle ^ drain_toggle;
  assign unallocated = fill_toggle ^ alloc_toggle;

  // lines that still need an entry after this edge
  always_comb begin
    waiting_count = (ENTRY_W + 1)'(transfer);
    for (int slot = 0; slot < DEPTH; slot++) begin
      waiting_count = waiting_count + (ENTRY_W + 1)'(unallocated[slot]);
    end
  end

  // frees and retirements in this cycle are not seen yet, which only delays slc_ready
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_select[slot] = write_index == INDEX_W'(slot);
      next_select[slot] = next_index == INDEX_W'(slot);
    end
  end

  assign room = transfer ? !(|(occupied & next_select)) : !(|(occupied & write_select));
  assign entry_room = free_count > waiting_count;

  always_ff @(posedge clk_slc) begin
    if (slc_reset) begin
      slc_ready <= 1'b0;
      write_index <= '0;
      fill_toggle <= '0;
    end else begin
      slc_ready <= room & entry_room & !port_stop;
      if (transfer) begin
        fill_toggle <= fill_toggle ^ write_select;
        write_index <= next_index;
      end
    end
  end

  // line storage
  always_ff @(posedge clk_slc) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (transfer && write_select[slot]) begin
        slot_addr[slot] <= slc_hdr[HDR_ADDR_LSB +: ADDR_W];
        slot_kind[slot] <= slc_hdr[HDR_KIND_LSB +: 2];
        slot_poison[slot] <= slc_hdr[HDR_POISON];
        slot_line[slot] <= slc_line;
      end
    end
  end

  // A random start or a scan shift leaves every register unknown, so the checks begin after the first
  // slc_reset of five clk_slc cycles out of shift. A link reset of the shortest allowed length holds
  // slc_reset for seven.
  bit [2:0] reset_cycles = '0;

  always_ff @(posedge clk_slc) begin
    if (scan_en !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= slc_reset ? reset_cycles + 3'd1 : 3'd0;
    end
  end

  accept_into_free_slot: assert property (@(posedge clk_slc) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd5 || slc_reset !== 1'b0) transfer |-> !(|(occupied & write_select)));
  no_line_in_reset: assert property (@(posedge clk_slc) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd5) transfer |-> !link_reset);

endmodule
