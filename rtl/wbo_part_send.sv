module wbo_part_send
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
  input  logic [ENTRIES-1:0]                  written,
  input  logic [ENTRIES-1:0]                  hit,
  input  logic [ENTRIES-1:0]                  poison,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     older,

  // pulls and forwards queued at this edge
  input  logic [ENTRIES-1:0]                  pull_set,
  input  logic [ENTRIES-1:0]                  drop_set,
  input  logic [ENTRIES-1:0]                  pull_first,
  input  logic [UQID_W-1:0]                   first_uqid,
  input  logic [UQID_W-1:0]                   second_uqid,
  input  logic [ENTRIES-1:0]                  fwd_set,
  input  logic                                snoop_valid,
  input  logic [UQID_W-1:0]                   snoop_uqid,

  // data send channel and grant
  output logic                                dsend_valid,
  input  logic                                dsend_ready,
  output logic [ENTRY_W-1:0]                  dsend_entry,
  output logic [UQID_W-1:0]                   dsend_uqid,
  output logic                                dsend_bogus,
  output logic                                dsend_poison,
  input  logic                                dgnt,

  // SRAM reads for the line writer
  output logic                                read_valid,
  output logic [5:0]                          read_addr,

  // both halves read, held for one clk_trk edge
  output logic                                read_done_valid,
  output logic [ENTRY_W-1:0]                  read_done_entry,
  output logic                                read_done_pull
);

  logic [ENTRIES-1:0]              pull_pending;
  logic [ENTRIES-1:0]              fwd_pending;
  logic [ENTRIES-1:0][UQID_W-1:0]  pull_uqid;
  logic [ENTRIES-1:0][UQID_W-1:0]  fwd_uqid;
  logic [ENTRIES-1:0]              pull_now;
  logic [ENTRIES-1:0]              fwd_ready;
  logic [ENTRIES-1:0]              candidate;
  logic [ENTRIES-1:0]              choose;
  logic [ENTRIES-1:0][UQID_W-1:0]  new_uqid;
  logic [ENTRIES-1:0][UQID_W-1:0]  entry_uqid;
  logic                            send_free;
  logic                            load;
  logic [ENTRY_W-1:0]              chosen_entry;
  logic [UQID_W-1:0]               chosen_uqid;
  logic                            chosen_fwd;
  logic                            chosen_hit;
  logic                            chosen_poison;

  logic                            send_valid;
  logic [ENTRY_W-1:0]              send_entry;
  logic [UQID_W-1:0]               send_uqid;
  logic                            send_bogus;
  logic                            send_poison;
  logic                            send_pull;
  logic                            send_taken;
  logic                            send_copy;
  logic                            dsend_pull;
  logic [ENTRY_W-1:0]              granted_entry;
  logic                            granted_pull;
  logic                            read_second;
  logic [ENTRY_W-1:0]              read_entry;
  logic                            read_pull;
  logic                            top_holds;

  // A pull applied at this edge may go to the send register at once. A forward waits until
  // both halves are in the SRAM, and goes before a pull of the same entry.
  assign pull_now = pull_set & ~drop_set;
  assign fwd_ready = fwd_pending & written;
  assign candidate = fwd_ready | pull_pending | pull_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      choose[e] = candidate[e] & !(|(candidate & older[e]));
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pull_first[e]) begin
        new_uqid[e] = first_uqid;
      end else begin
        new_uqid[e] = second_uqid;
      end
      if (fwd_ready[e]) begin
        entry_uqid[e] = fwd_uqid[e];
      end else if (pull_pending[e]) begin
        entry_uqid[e] = pull_uqid[e];
      end else begin
        entry_uqid[e] = new_uqid[e];
      end
    end
  end

  always_comb begin
    chosen_entry = '0;
    chosen_uqid = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (choose[e]) begin
        chosen_entry = chosen_entry | ENTRY_W'(e);
        chosen_uqid = chosen_uqid | entry_uqid[e];
      end
    end
  end

  assign chosen_fwd = |(choose & fwd_ready);
  assign chosen_hit = |(choose & hit);
  assign chosen_poison = |(choose & poison);

  assign send_free = !send_valid | send_taken;
  assign load = send_free & (|candidate);

  // pending sends
  always_ff @(posedge clk_trk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (trk_reset) begin
        fwd_pending[e] <= 1'b0;
        pull_pending[e] <= 1'b0;
      end else begin
        if (fwd_set[e]) begin
          fwd_pending[e] <= 1'b1;
        end else if (load && choose[e] && fwd_ready[e]) begin
          fwd_pending[e] <= 1'b0;
        end
        if (load && choose[e] && !fwd_ready[e]) begin
          pull_pending[e] <= 1'b0;
        end else if (pull_now[e]) begin
          pull_pending[e] <= 1'b1;
        end
      end
    end
  end

  // UQIDs, one gated clock per entry
  // A forward is set only in a cycle with the registered snoop valid, which opens every entry's clock, so that
  // the snoop's match decision stays off the gate enables.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_uqid
    logic              uqid_clk;
    logic [UQID_W-1:0] pull_q;
    logic [UQID_W-1:0] fwd_q;

    wbo_clock_gate u_uqid_gate (
      .clk         (clk_trk),
      .enable      (pull_now[e] | snoop_valid),
      .test_enable (scan_en),
      .gated_clk   (uqid_clk)
    );

    always_ff @(posedge uqid_clk) begin
      if (fwd_set[e]) begin
        fwd_q <= snoop_uqid;
      end
      if (pull_now[e]) begin
        pull_q <= new_uqid[e];
      end
    end

    assign fwd_uqid[e] = fwd_q;
    assign pull_uqid[e] = pull_q;
  end

  // send register; data for a snoop is never bogus, a pull's is when a snoop hit the entry
  always_ff @(posedge clk_trk) begin
    if (trk_reset) begin
      send_valid <= 1'b0;
    end else if (send_free) begin
      send_valid <= |candidate;
    end
  end

  always_ff @(posedge clk_trk) begin
    if (send_free) begin
      send_entry <= chosen_entry;
      send_uqid <= chosen_uqid;
      send_bogus <= !chosen_fwd & chosen_hit;
      send_poison <= chosen_poison;
      send_pull <= !chosen_fwd;
    end
  end

  // data send channel, handed over like the request channel
  assign send_copy = !dsend_valid & send_valid & !send_taken;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      dsend_valid <= 1'b0;
      send_taken <= 1'b0;
    end else begin
      if (dsend_valid && dsend_ready) begin
        dsend_valid <= 1'b0;
      end else if (send_copy) begin
        dsend_valid <= 1'b1;
      end
      if (send_copy) begin
        send_taken <= 1'b1;
      end else if (trk_edge) begin
        send_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (send_copy) begin
      dsend_entry <= send_entry;
      dsend_uqid <= send_uqid;
      dsend_bogus <= send_bogus;
      dsend_poison <= send_poison;
      dsend_pull <= send_pull;
    end
  end

  // the top holds one descriptor until its grant
  always_ff @(posedge clk_link) begin
    if (dsend_valid && dsend_ready) begin
      granted_entry <= dsend_entry;
      granted_pull <= dsend_pull;
    end
  end

  // SRAM reads in cycles g+1 and g+2
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      read_second <= 1'b0;
    end else begin
      read_second <= dgnt;
    end
  end

  always_ff @(posedge clk_link) begin
    if (dgnt) begin
      read_entry <= granted_entry;
      read_pull <= granted_pull;
    end
  end

  assign read_valid = dgnt | read_second;
  assign read_addr = read_second ? {read_entry, 1'b1} : {granted_entry, 1'b0};

  // at most one line is read per clk_trk cycle, since grants are four cycles apart
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      read_done_valid <= 1'b0;
    end else if (read_second) begin
      read_done_valid <= 1'b1;
    end else if (trk_edge) begin
      read_done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_second) begin
      read_done_entry <= read_entry;
      read_done_pull <= read_pull;
    end
  end

  // checks on the top's side of the channel
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      top_holds <= 1'b0;
    end else if (dsend_valid && dsend_ready) begin
      top_holds <= 1'b1;
    end else if (dgnt) begin
      top_holds <= 1'b0;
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

  send_held: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) dsend_valid && !dsend_ready |=> dsend_valid && $stable({dsend_entry, dsend_uqid, dsend_bogus, dsend_poison}));
  grant_for_held: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) dgnt |-> top_holds);
  grants_apart: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || link_reset !== 1'b0) dgnt |-> !$past(dgnt, 1) && !$past(dgnt, 2) && !$past(dgnt, 3));
  one_send: assert property (@(posedge clk_trk) disable iff (scan_en !== 1'b0 || reset_cycles != 3'd7 || trk_reset !== 1'b0) $onehot0(choose));

endmodule
