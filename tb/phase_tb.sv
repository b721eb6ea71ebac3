`timescale 1ns/1ps

module phase_tb;
  import wbo_pkg::*;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic link_rst_n = 1'b0;
  logic presetn = 1'b0;

  wire [7:0] clk_slc;
  logic [7:0] slc_valid = '0;
  wire [7:0] slc_ready;
  logic [63:0] slc_hdr [8];
  logic [511:0] slc_line [8];

  wire d2h_req_valid;
  wire [4:0] d2h_req_opcode;
  wire [7:0] d2h_req_cqid;
  wire [45:0] d2h_req_addr;
  logic d2h_req_crd = 1'b0;
  wire d2h_data_valid;
  wire [11:0] d2h_data_uqid;
  wire d2h_data_chunk;
  wire d2h_data_bogus;
  wire d2h_data_poison;
  wire [255:0] d2h_data_payload;
  logic d2h_data_crd = 1'b0;
  wire d2h_rsp_valid;
  wire [4:0] d2h_rsp_opcode;
  wire [11:0] d2h_rsp_uqid;
  logic d2h_rsp_crd = 1'b0;
  logic h2d_rsp_valid = 1'b0;
  logic [3:0] h2d_rsp_opcode = '0;
  logic [11:0] h2d_rsp_rspdata = '0;
  logic [7:0] h2d_rsp_cqid = '0;
  wire h2d_rsp_crd;
  logic h2d_req_valid = 1'b0;
  logic [2:0] h2d_req_opcode = '0;
  logic [11:0] h2d_req_uqid = '0;
  logic [45:0] h2d_req_addr = '0;
  wire h2d_req_crd;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;

  wbo_top dut (
    .clk_link (clk_link), .link_rst_n (link_rst_n), .pclk (pclk), .presetn (presetn),
    .scan_en (1'b0), .scan_in (36'h0), .scan_out (scan_out),
    .clk_slc0 (clk_slc[0]), .slc0_valid (slc_valid[0]), .slc0_ready (slc_ready[0]), .slc0_hdr (slc_hdr[0]), .slc0_line (slc_line[0]),
    .clk_slc1 (clk_slc[1]), .slc1_valid (slc_valid[1]), .slc1_ready (slc_ready[1]), .slc1_hdr (slc_hdr[1]), .slc1_line (slc_line[1]),
    .clk_slc2 (clk_slc[2]), .slc2_valid (slc_valid[2]), .slc2_ready (slc_ready[2]), .slc2_hdr (slc_hdr[2]), .slc2_line (slc_line[2]),
    .clk_slc3 (clk_slc[3]), .slc3_valid (slc_valid[3]), .slc3_ready (slc_ready[3]), .slc3_hdr (slc_hdr[3]), .slc3_line (slc_line[3]),
    .clk_slc4 (clk_slc[4]), .slc4_valid (slc_valid[4]), .slc4_ready (slc_ready[4]), .slc4_hdr (slc_hdr[4]), .slc4_line (slc_line[4]),
    .clk_slc5 (clk_slc[5]), .slc5_valid (slc_valid[5]), .slc5_ready (slc_ready[5]), .slc5_hdr (slc_hdr[5]), .slc5_line (slc_line[5]),
    .clk_slc6 (clk_slc[6]), .slc6_valid (slc_valid[6]), .slc6_ready (slc_ready[6]), .slc6_hdr (slc_hdr[6]), .slc6_line (slc_line[6]),
    .clk_slc7 (clk_slc[7]), .slc7_valid (slc_valid[7]), .slc7_ready (slc_ready[7]), .slc7_hdr (slc_hdr[7]), .slc7_line (slc_line[7]),
    .d2h_req_valid (d2h_req_valid), .d2h_req_opcode (d2h_req_opcode), .d2h_req_cqid (d2h_req_cqid),
    .d2h_req_addr (d2h_req_addr), .d2h_req_crd (d2h_req_crd),
    .d2h_data_valid (d2h_data_valid), .d2h_data_uqid (d2h_data_uqid), .d2h_data_chunk (d2h_data_chunk),
    .d2h_data_bogus (d2h_data_bogus), .d2h_data_poison (d2h_data_poison), .d2h_data_payload (d2h_data_payload),
    .d2h_data_crd (d2h_data_crd),
    .d2h_rsp_valid (d2h_rsp_valid), .d2h_rsp_opcode (d2h_rsp_opcode), .d2h_rsp_uqid (d2h_rsp_uqid), .d2h_rsp_crd (d2h_rsp_crd),
    .h2d_rsp_valid (h2d_rsp_valid), .h2d_rsp_opcode (h2d_rsp_opcode), .h2d_rsp_rspdata (h2d_rsp_rspdata),
    .h2d_rsp_cqid (h2d_rsp_cqid), .h2d_rsp_crd (h2d_rsp_crd),
    .h2d_req_valid (h2d_req_valid), .h2d_req_opcode (h2d_req_opcode), .h2d_req_uqid (h2d_req_uqid),
    .h2d_req_addr (h2d_req_addr), .h2d_req_crd (h2d_req_crd),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // probes
  // the routed netlists keep the RTL register and clock-gate names, and their flops give the register's
  // value inverted on QN, so the gate-level probes invert it back
  logic [1:0] ref_phase;
  logic [1:0] part_phase [8];
  logic [7:0] trk_enable;
  logic [7:0] slc_enable;
  logic [7:0] trk_clock;
  logic [7:0] slc_clock;
  logic [7:0] mark;

`ifdef GATES
  localparam string LEVEL = "gates";

  assign ref_phase = ~{dut.\u_phase.phase_q[1]$_DFF_P_ .QN, dut.\u_phase.phase_q[0]$_DFF_P_ .QN};

  `define PART_PROBES(n) \
    assign part_phase[n] = ~{dut.u_part``n.\u_clocks.phase[1]$_DFF_P_ .QN, dut.u_part``n.\u_clocks.phase[0]$_DFF_P_ .QN}; \
    assign trk_enable[n] = dut.u_part``n.\u_clocks.u_trk_gate.u_icg .ENA; \
    assign slc_enable[n] = dut.u_part``n.\u_clocks.u_slc_gate.u_icg .ENA; \
    assign trk_clock[n] = dut.u_part``n.\u_clocks.u_trk_gate.u_icg .GCLK; \
    assign slc_clock[n] = dut.u_part``n.\u_clocks.u_slc_gate.u_icg .GCLK; \
    assign mark[n] = dut.u_part``n.phase_mark;
`else
  localparam string LEVEL = "rtl";

  assign ref_phase = dut.phase_ref;

  `define PART_PROBES(n) \
    assign part_phase[n] = dut.u_part``n.u_clocks.phase; \
    assign trk_enable[n] = dut.u_part``n.u_clocks.u_trk_gate.u_icg.ENA; \
    assign slc_enable[n] = dut.u_part``n.u_clocks.u_slc_gate.u_icg.ENA; \
    assign trk_clock[n] = dut.u_part``n.u_clocks.u_trk_gate.u_icg.GCLK; \
    assign slc_clock[n] = dut.u_part``n.u_clocks.u_slc_gate.u_icg.GCLK; \
    assign mark[n] = dut.u_part``n.phase_mark;
`endif

  `PART_PROBES(0)
  `PART_PROBES(1)
  `PART_PROBES(2)
  `PART_PROBES(3)
  `PART_PROBES(4)
  `PART_PROBES(5)
  `PART_PROBES(6)
  `PART_PROBES(7)

  // clocks, the first clk_link edge is edge 1
  int cyc = 0;

  // the clk_link period comes from +period_ns (release 1.2's 0.941 ns when none is given); half of it high
  real period_ns = 0.941;
  initial void'($value$plusargs("period_ns=%f", period_ns));

  initial begin
    #2.0;
    forever begin
      cyc = cyc + 1;
      clk_link = 1'b1;
      #(period_ns / 2.0);
      clk_link = 1'b0;
      #(period_ns - period_ns / 2.0);
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // run settings
  bit four_state = 1'b0;
  bit xcheck = 1'b0;
  int seed = 1;
  int offset = 0;
  int unsigned rng = 32'h1234_5678;
  logic [1:0] deposit;

  function automatic int rnd(int n);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % n);
  endfunction

  int checks = 0;
  int mismatches = 0;
  int errors = 0;

  function automatic void mismatch(string msg);
    mismatches++;
    if (mismatches <= 20) $error("cycle %0d: %s", cyc, msg);
  endfunction

  function automatic void fail(string msg);
    errors++;
    $error("cycle %0d: %s", cyc, msg);
  endfunction

  `define COMPARE(cond, msg) begin checks++; if (!(cond)) mismatch(msg); end

  // the phase reference has no reset, so a four-state run gives it a start value before the first edge.
  // A cell's flop state cannot be deposited, so at gate level the QN outputs are forced through the first
  // edge instead, and the flops load the next value from their own logic as the RTL register does.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_offset=%d", offset));
    four_state = $test$plusargs("four");
    xcheck = $test$plusargs("xcheck");
    rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    deposit = 2'(seed);
    if (four_state) begin
`ifdef GATES
      force dut.\u_phase.phase_q[0]$_DFF_P_ .QN = ~deposit[0];
      force dut.\u_phase.phase_q[1]$_DFF_P_ .QN = ~deposit[1];
      #2.2;
      release dut.\u_phase.phase_q[0]$_DFF_P_ .QN;
      release dut.\u_phase.phase_q[1]$_DFF_P_ .QN;
`else
      force dut.u_phase.phase_q = deposit;
      #0.5;
      release dut.u_phase.phase_q;
`endif
    end
  end

  // start state, read before the first edge
  string initial_state;

  initial begin
    #1.0;
    initial_state = $sformatf("%0d:", ref_phase);
    for (int p = 0; p < 8; p++) initial_state = {initial_state, $sformatf("%0d", part_phase[p])};
    if (four_state) begin
      if (ref_phase !== deposit) fail($sformatf("phase reference %b, deposited %b", ref_phase, deposit));
      for (int p = 0; p < 8; p++)
        if (!$isunknown(part_phase[p])) fail($sformatf("partition %0d divider known before any edge in a four-state run", p));
    end else begin
      if ($isunknown(ref_phase)) fail("phase reference unknown in a two-state run");
      for (int p = 0; p < 8; p++)
        if ($isunknown(part_phase[p])) fail($sformatf("partition %0d divider unknown in a two-state run", p));
    end
  end

  // resets; edge 0 is the last edge before link_rst_n changes
  typedef struct {
    string kind;
    int assert_edge;
    int release_edge;
    int release_phase;
    int lines;
    int requests;
    int ready_low;
    int ready_high;
  } reset_record;

  reset_record resets [$];
  bit released = 1'b0;

  // dividers against the reference, from the cycle by which the first reset has aligned them
  localparam int MARK_FROM = 2;
  localparam int ALIGNED = 8;
  localparam int POWERUP_READY_LOW = 12;
  localparam int RESET_READY_LOW = 9;
  localparam int READY_HIGH = 20;
  localparam int PARTITION_RELEASE = 4;

  int compared = 0;
  bit ref_known = 1'b0;
  logic [1:0] last_ref;
  logic [7:0] last_ready;
  int trk_rises [8];
  int slc_rises [8];
  int ready_last_high [8];
  int ready_first_high [8];

  for (genvar gp = 0; gp < 8; gp++) begin : g_rises
    initial begin
      trk_rises[gp] = 0;
      slc_rises[gp] = 0;
    end
    always @(posedge trk_clock[gp]) trk_rises[gp]++;
    always @(posedge slc_clock[gp]) slc_rises[gp]++;
  end

  task automatic compare_after_edge();
    logic [1:0] expected;
    int hold;
    int since_release;
    int ready_bound;

    // reference and mark
    if (cyc >= 1) begin
      `COMPARE(!$isunknown(ref_phase), "phase reference unknown")
      if (ref_known) `COMPARE(ref_phase === 2'(last_ref + 1), $sformatf("phase reference %0d after %0d", ref_phase, last_ref))
    end
    if (cyc >= MARK_FROM) begin
      for (int p = 0; p < 8; p++)
        `COMPARE(mark[p] === (ref_phase == 2'd3),
                 $sformatf("partition %0d phase_mark %b with reference %0d", p, mark[p], ref_phase))
    end

    // dividers, enables, gated clocks
    expected = 2'(ref_phase + offset);
    if (cyc >= ALIGNED) begin
      compared++;
      for (int p = 0; p < 8; p++) begin
        `COMPARE(part_phase[p] === expected,
                 $sformatf("partition %0d phase %b, expected %b", p, part_phase[p], expected))
        `COMPARE(trk_enable[p] === expected[0],
                 $sformatf("partition %0d clk_trk enable %b in phase %0d", p, trk_enable[p], expected))
        `COMPARE(slc_enable[p] === (expected == 2'd3),
                 $sformatf("partition %0d clk_slc enable %b in phase %0d", p, slc_enable[p], expected))
      end
    end
    if (cyc > ALIGNED) begin
      for (int p = 0; p < 8; p++) begin
        `COMPARE(trk_clock[p] === !expected[0],
                 $sformatf("partition %0d clk_trk %b in phase %0d", p, trk_clock[p], expected))
        `COMPARE(slc_clock[p] === (expected == 2'd0),
                 $sformatf("partition %0d clk_slc %b in phase %0d", p, slc_clock[p], expected))
        `COMPARE(clk_slc[p] === slc_clock[p],
                 $sformatf("clk_slc%0d %b, partition clk_slc %b", p, clk_slc[p], slc_clock[p]))
        `COMPARE(trk_rises[p] == int'(!expected[0]),
                 $sformatf("partition %0d clk_trk rose %0d times into phase %0d", p, trk_rises[p], expected))
        `COMPARE(slc_rises[p] == int'(expected == 2'd0),
                 $sformatf("partition %0d clk_slc rose %0d times into phase %0d", p, slc_rises[p], expected))
        if (!$isunknown({slc_ready[p], last_ready[p]}) && slc_ready[p] != last_ready[p])
          `COMPARE(expected == 2'd0, $sformatf("slc%0d_ready changed into phase %0d", p, expected))
      end
    end
    for (int p = 0; p < 8; p++) begin
      trk_rises[p] = 0;
      slc_rises[p] = 0;
    end

    // slice ready bounds of the reset in progress or last released
    if (resets.size() > 0) begin
      hold = cyc - resets[$].assert_edge;
      ready_bound = resets[$].kind == "powerup" ? POWERUP_READY_LOW : RESET_READY_LOW;
      since_release = released ? cyc - resets[$].release_edge : -1;
      for (int p = 0; p < 8; p++) begin
        if (!released || since_release <= PARTITION_RELEASE) begin
          if (slc_ready[p] !== 1'b0) ready_last_high[p] = hold;
          if (hold >= ready_bound)
            `COMPARE(slc_ready[p] === 1'b0,
                     $sformatf("slc%0d_ready %b in cycle %0d of a %s reset", p, slc_ready[p], hold, resets[$].kind))
        end else if (ready_first_high[p] < 0) begin
          if (slc_ready[p] === 1'b1) ready_first_high[p] = since_release;
          else if (since_release >= READY_HIGH)
            `COMPARE(1'b0, $sformatf("slc%0d_ready still low in cycle %0d after release", p, since_release))
        end
      end
      if (released && since_release == READY_HIGH) begin
        resets[$].ready_low = 0;
        resets[$].ready_high = 0;
        for (int p = 0; p < 8; p++) begin
          resets[$].ready_low = ready_last_high[p] + 1 > resets[$].ready_low ? ready_last_high[p] + 1 : resets[$].ready_low;
          resets[$].ready_high = ready_first_high[p] > resets[$].ready_high ? ready_first_high[p] : resets[$].ready_high;
        end
        for (int p = 0; p < 8; p++)
          if (ready_first_high[p] < 0) resets[$].ready_high = -1;
      end
    end

    ref_known = !$isunknown(ref_phase);
    last_ref = ref_phase;
    last_ready = slc_ready;
  endtask

  always @(posedge clk_link) begin
    #0.2;
    if (!xcheck) compare_after_edge();
  end

  always @(negedge clk_link) begin
    #0.2;
    if (!xcheck && cyc > ALIGNED) begin
      for (int p = 0; p < 8; p++) begin
        `COMPARE(trk_clock[p] === 1'b0, $sformatf("partition %0d clk_trk %b while clk_link is low", p, trk_clock[p]))
        `COMPARE(slc_clock[p] === 1'b0, $sformatf("partition %0d clk_slc %b while clk_link is low", p, slc_clock[p]))
        `COMPARE(clk_slc[p] === 1'b0, $sformatf("clk_slc%0d %b while clk_link is low", p, clk_slc[p]))
      end
    end
  end

  // control outputs known once out of reset
  bit xwatch = 1'b0;

  task automatic check_known(string when);
    logic [31:0] bits;
    bits = {d2h_req_valid, d2h_req_crd, d2h_data_valid, d2h_rsp_valid, h2d_rsp_crd, h2d_req_crd, apb_pready, apb_pslverr,
            slc_ready, clk_slc, 8'h00};
    if ($isunknown(bits))
      fail($sformatf("control output unknown %s: req %b data %b rsp %b h2d crd %b%b pready %b pslverr %b ready %b clk_slc %b",
                     when, d2h_req_valid, d2h_data_valid, d2h_rsp_valid, h2d_rsp_crd, h2d_req_crd, apb_pready, apb_pslverr,
                     slc_ready, clk_slc));
  endtask

  always @(posedge clk_link) begin
    #0.2;
    if (xwatch) check_known("after the clk_link edge");
  end

  always @(negedge clk_link) begin
    #0.2;
    if (xwatch) check_known("while clk_link is low");
  end

  // traffic: slices stream, the host answers every request with GO_WritePull, and snoops come only in the
  // four-state check, so that every line taken is written back exactly once
  int unsigned tag = 0;
  int crd_out [3];
  int host_crd = 0;
  int snoop_crd = 0;
  logic [7:0] pending [$];
  bit traffic = 1'b0;
  int taken = 0;
  int sent = 0;
  int written = 0;

  for (genvar gp = 0; gp < 8; gp++) begin : g_slice
    always @(posedge clk_slc[gp]) begin
      if (slc_valid[gp] && slc_ready[gp] === 1'b1) begin
        slc_valid[gp] <= 1'b0;
        taken++;
      end
      if (traffic && (!slc_valid[gp] || slc_ready[gp] === 1'b1) && rnd(4) != 0) begin
        tag++;
        slc_valid[gp] <= 1'b1;
        slc_hdr[gp] <= {15'h0, 1'b0, 2'(rnd(3)), 4'(gp), 10'h0, 32'(tag)};
        slc_line[gp] <= {16{tag}};
      end
    end
  end

  always @(posedge clk_link) begin
    if (!link_rst_n) begin
      pending.delete();
      host_crd = 0;
      snoop_crd = 0;
      crd_out = '{0, 0, 0};
      d2h_req_crd <= 1'b0;
      d2h_data_crd <= 1'b0;
      d2h_rsp_crd <= 1'b0;
      h2d_rsp_valid <= 1'b0;
      h2d_req_valid <= 1'b0;
    end else begin
      if (d2h_req_valid === 1'b1) begin
        crd_out[0]--;
        sent++;
        pending.push_back(d2h_req_cqid);
      end
      if (d2h_data_valid === 1'b1) begin
        crd_out[1]--;
        if (d2h_data_chunk === 1'b1) written++;
      end
      if (d2h_rsp_valid === 1'b1) crd_out[2]--;
      if (h2d_rsp_crd === 1'b1) host_crd++;
      if (h2d_req_crd === 1'b1) snoop_crd++;
      d2h_req_crd <= crd_out[0] < 8;
      d2h_data_crd <= crd_out[1] < 16;
      d2h_rsp_crd <= crd_out[2] < 4;
      if (crd_out[0] < 8) crd_out[0]++;
      if (crd_out[1] < 16) crd_out[1]++;
      if (crd_out[2] < 4) crd_out[2]++;
      if (host_crd > 0 && pending.size() > 0) begin
        host_crd--;
        h2d_rsp_valid <= 1'b1;
        h2d_rsp_opcode <= H2D_RSP_GO_WRITE_PULL;
        h2d_rsp_cqid <= pending.pop_front();
        h2d_rsp_rspdata <= 12'(tag);
      end else begin
        h2d_rsp_valid <= 1'b0;
      end
      if (xcheck && snoop_crd > 0 && traffic && rnd(50) == 0) begin
        snoop_crd--;
        h2d_req_valid <= 1'b1;
        h2d_req_opcode <= H2D_SNP_DATA;
        h2d_req_uqid <= 12'(rnd(4096));
        h2d_req_addr <= {4'hf, 42'(rnd(1 << 20))};
      end else begin
        h2d_req_valid <= 1'b0;
      end
    end
  end

  task automatic cycles(int n);
    repeat (n) @(posedge clk_link);
  endtask

  // release a fraction of a cycle after the edge that begins a cycle of the given phase, once low cycles have passed
  task automatic hold_and_release(int low, int phase, real skew);
    cycles(low);
    #(skew);
    while (ref_phase !== 2'(phase)) begin
      cycles(1);
      #(skew);
    end
    resets[$].release_edge = cyc;
    resets[$].release_phase = phase;
    for (int p = 0; p < 8; p++) ready_first_high[p] = -1;
    taken = 0;
    sent = 0;
    written = 0;
    released = 1'b1;
    link_rst_n = 1'b1;
  endtask

  task automatic link_reset(string kind, int low, int phase, real skew);
    reset_record record;
    cycles(1);
    #(skew);
    record = '{kind: kind, assert_edge: cyc, release_edge: 0, release_phase: 0, lines: taken - written,
               requests: sent - written, ready_low: -1, ready_high: -1};
    resets.push_back(record);
    for (int p = 0; p < 8; p++) ready_last_high[p] = -1;
    released = 1'b0;
    link_rst_n = 1'b0;
    hold_and_release(low, phase, skew);
  endtask

  function automatic string reset_list();
    string list = "";
    foreach (resets[i]) begin
      list = {list, i == 0 ? "" : ",", $sformatf("%s/%0d/%0d/%0d/%0d/%0d/%0d", resets[i].kind,
              resets[i].release_edge - resets[i].assert_edge, resets[i].release_phase, resets[i].lines,
              resets[i].requests, resets[i].ready_low, resets[i].ready_high)};
    end
    return list;
  endfunction

  bit summary_done = 1'b0;

  task automatic summary();
    if (summary_done) return;
    summary_done = 1'b1;
    $display("PHASE SUMMARY level=%s start=%s seed=%0d initial=%s offset=%0d resets=%s %s", LEVEL,
             four_state ? $sformatf("deposit:%0d", deposit) : "random", seed, initial_state, offset, reset_list(),
             $sformatf("cycles=%0d compared=%0d checks=%0d mismatches=%0d errors=%0d verdict=%s", cyc, compared, checks,
                       mismatches, errors, mismatches == 0 && errors == 0 ? "pass" : "FAIL"));
  endtask

  // reset schedule: power-up, four idle link resets released at each phase, then one with requests in flight
  int idle_lows [4] = '{32, 33, 47, 64};
  // release offsets after the clk_link edge, as fractions of the period (at 0.941 ns they are the earlier
  // offsets of 0.05, 0.3, 0.6, 0.9, 0.45 and 0.2 ns), so that each lands inside the same cycle at any period
  real skew_fractions [6] = '{0.053, 0.319, 0.638, 0.956, 0.478, 0.213};
  real skews [6];

  initial begin
    int first_phase;
    int waited;

    for (int p = 0; p < 8; p++) begin
      slc_hdr[p] = '0;
      slc_line[p] = '0;
    end
    crd_out = '{0, 0, 0};
    #1.0;
    foreach (skews[i]) skews[i] = skew_fractions[i] * period_ns;
    if (xcheck) begin
      repeat (4) @(posedge pclk);
      presetn <= 1'b1;
      cycles(40);
      link_rst_n = 1'b1;
      xwatch = 1'b1;
      traffic = 1'b1;
      cycles(1500);
      if (errors == 0) $display("XCHECK PASS");
      else $display("XCHECK FAIL (%0d errors)", errors);
      $finish;
    end

    // power-up: link_rst_n is low at the first edge, which is edge 1 of this reset
    resets.push_back('{kind: "powerup", assert_edge: 0, release_edge: 0, release_phase: 0, lines: 0, requests: 0,
                       ready_low: -1, ready_high: -1});
    for (int p = 0; p < 8; p++) ready_last_high[p] = -1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    hold_and_release(40 - cyc + rnd(8), rnd(4), skews[5]);
    cycles(100);

    first_phase = rnd(4);
    for (int i = 0; i < 4; i++) begin
      link_reset("idle", idle_lows[i], (first_phase + i) % 4, skews[i]);
      cycles(60 + rnd(100));
    end

    // mid-traffic: assert while requests sent on d2h_req still wait for their data, and more lines wait behind them
    traffic = 1'b1;
    cycles(100);
    waited = 0;
    while ((sent - written < 2 || taken - sent < 2) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited == 2000) fail("no requests in flight for the mid-traffic reset");
    link_reset("traffic", 32 + rnd(69), rnd(4), skews[4]);
    cycles(300);
    traffic = 1'b0;
    cycles(100);
    #0.3;

    if (compared != cyc - ALIGNED + 1) fail($sformatf("%0d cycles compared of %0d", compared, cyc - ALIGNED + 1));
    foreach (resets[i])
      if (resets[i].ready_high < 0) fail($sformatf("reset %0d: slice ready never measured", i));
    summary();
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog");
    summary();
    $finish;
  end

endmodule
