module wbo_part_clocks (
  input  logic       clk_link,
  input  logic       rst_n,
  input  logic       phase_mark,
  input  logic       scan_en,
  output logic       clk_trk,
  output logic       clk_slc,
  output logic       trk_edge,
  output logic       port_stop,
  output logic       link_reset,
  output logic       trk_reset,
  output logic       slc_reset
);

  logic [1:0] phase;
  logic trk_enable;
  logic slc_enable;
  logic slc_stopped;
  logic slc_reset_link;

  // phase counter
  // while in reset it loads 0 after each phase_mark, so that it follows the top's phase
  // reference; out of reset it only counts, so a reset never shortens a divided clock period
  always_ff @(posedge clk_link) begin
    if (!rst_n && phase_mark) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // divided clocks; clk_trk rises at the end of phases 1 and 3, clk_slc at the end of phase 3
  assign trk_edge = phase[0];
  assign trk_enable = phase[0];
  assign slc_enable = phase[1] & phase[0];

  wbo_clock_gate u_trk_gate (
    .clk         (clk_link),
    .enable      (trk_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_trk)
  );

  wbo_clock_gate u_slc_gate (
    .clk         (clk_link),
    .enable      (slc_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_slc)
  );

  // The slice port stops first: the clk_slc edge that loads slc_ready low still takes a line, so the logic
  // behind the port enters the reset only at the clk_link edge after that one.
  always_ff @(posedge clk_link) begin
    port_stop <= !rst_n;
  end

  always_ff @(posedge clk_slc) begin
    slc_stopped <= port_stop;
  end

  // reset copies, released in the order clk_link, clk_trk, clk_slc
  always_ff @(posedge clk_link) begin
    link_reset <= !rst_n && slc_stopped;
    slc_reset_link <= trk_reset;
  end

  always_ff @(posedge clk_trk) begin
    trk_reset <= link_reset;
  end

  always_ff @(posedge clk_slc) begin
    slc_reset <= slc_reset_link;
  end

  // A random start or a scan shift leaves the divider anywhere and phase_mark unknown for two cycles, so the
  // check begins at the first alignment after rst_n has been low for seven cycles out of shift.
  bit [2:0] low_cycles = '0;
  bit aligned = 1'b0;

  always_ff @(posedge clk_link) begin
    if (scan_en !== 1'b0) begin
      low_cycles <= '0;
      aligned <= 1'b0;
    end else if (low_cycles != 3'd7) begin
      low_cycles <= !rst_n ? low_cycles + 3'd1 : 3'd0;
    end
    if (scan_en === 1'b0 && low_cycles == 3'd7 && !rst_n && phase_mark) begin
      aligned <= 1'b1;
    end
  end

  phase_follows_mark: assert property (@(posedge clk_link) disable iff (scan_en !== 1'b0 || !aligned) rst_n && phase_mark |-> phase == 2'd3);

endmodule
