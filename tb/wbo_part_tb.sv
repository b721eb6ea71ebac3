`timescale 1ns/1ps

module wbo_part_tb;
  import wbo_pkg::*;

  localparam int ADDR_POOL = 12;
  localparam int DEPTH = ENTRIES_DEFAULT;

  logic clk_link = 1'b0;
  logic rst_n = 1'b0;
  logic phase_mark = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  wire clk_slc;
  logic slc_valid = 1'b0;
  wire slc_ready;
  logic [63:0] slc_hdr = '0;
  logic [511:0] slc_line = '0;

  wire req_valid;
  logic req_ready = 1'b0;
  wire [4:0] req_opcode;
  wire [4:0] req_entry;
  wire [45:0] req_addr;

  wire dsend_valid;
  logic dsend_ready = 1'b1;
  wire [4:0] dsend_entry;
  wire [11:0] dsend_uqid;
  wire dsend_bogus;
  wire dsend_poison;
  logic dgnt = 1'b0;

  wire mem_ce;
  wire mem_we;
  wire [5:0] mem_addr;
  wire [255:0] mem_wdata;

  logic rsp_valid = 1'b0;
  logic [3:0] rsp_opcode = '0;
  logic [4:0] rsp_entry = '0;
  logic [11:0] rsp_rspdata = '0;

  logic snp_valid = 1'b0;
  logic [2:0] snp_opcode = '0;
  logic [11:0] snp_uqid = '0;
  logic [45:0] snp_addr = '0;
  wire snpres_valid;
  wire snpres_hit;
  wire snpres_fwd;
  wire err_rsp;

  wbo_part dut (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .phase_mark   (phase_mark),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk_slc_out  (clk_slc),
    .slc_valid    (slc_valid),
    .slc_ready    (slc_ready),
    .slc_hdr      (slc_hdr),
    .slc_line     (slc_line),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_opcode   (req_opcode),
    .req_entry    (req_entry),
    .req_addr     (req_addr),
    .dsend_valid  (dsend_valid),
    .dsend_ready  (dsend_ready),
    .dsend_entry  (dsend_entry),
    .dsend_uqid   (dsend_uqid),
    .dsend_bogus  (dsend_bogus),
    .dsend_poison (dsend_poison),
    .dgnt         (dgnt),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_opcode   (rsp_opcode),
    .rsp_entry    (rsp_entry),
    .rsp_rspdata  (rsp_rspdata),
    .snp_valid    (snp_valid),
    .snp_opcode   (snp_opcode),
    .snp_uqid     (snp_uqid),
    .snp_addr     (snp_addr),
    .snpres_valid (snpres_valid),
    .snpres_hit   (snpres_hit),
    .snpres_fwd   (snpres_fwd),
    .err_rsp      (err_rsp)
  );

  // clock
  real period_ns = 0.941;
  int edge_n = -1;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #2.0;
    forever begin
      edge_n = edge_n + 1;
      clk_link = 1'b1;
      #(high_ns);
      clk_link = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // random numbers
  int unsigned rng_state = 32'h6a09_e667;

  function automatic int unsigned rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'(rnd32() % n);
  endfunction

  function automatic bit chance(int pct);
    return rnd(100) < pct;
  endfunction

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    $error("cycle %0d %s", edge_n, msg);
  endfunction

  // top side: phase reference, reset, and the partition's channel partners
  int phase = 0;
  int release_at = 40;
  bit traffic = 1'b0;
  int slice_pct = 70;
  int ready_pct = 60;
  int grant_pct = 50;
  int snoop_pct = 20;
  bit snp_hold = 1'b0;
  logic [45:0] pool [ADDR_POOL];

  // requested entries waiting for their host responses
  int host_at [$];
  logic [4:0] host_entry [$];
  logic [3:0] host_op [$];
  int bad_sent = 0;
  int n_snoops = 0;
  int uq_next = 1;
  bit [4095:0] uq_issued = '0;

  // lines taken, by address and kind, until requested
  int n_taken = 0;
  logic [45:0] taken_addr [$];
  int taken_kind [$];

  // descriptor held by the top, and reads due after a grant
  bit held = 1'b0;
  logic [4:0] held_entry = '0;
  int held_since = 0;
  int grant_last = -100;
  int read_due [$];
  logic [4:0] read_entry [$];

  // snoops issued, by cycle
  bit snp_at [16];
  int snp_last = -100;

  function automatic logic [4:0] opcode_of(int kind);
    case (kind)
      0: return D2H_REQ_DIRTY_EVICT;
      1: return D2H_REQ_CLEAN_EVICT;
      default: return D2H_REQ_ITOMWR;
    endcase
  endfunction

  function automatic void take_request(logic [4:0] opcode, logic [45:0] addr);
    for (int i = 0; i < taken_addr.size(); i++)
      if (taken_addr[i] == addr && opcode_of(taken_kind[i]) == opcode) begin
        taken_addr.delete(i);
        taken_kind.delete(i);
        return;
      end
    fail($sformatf("request opcode %b addr %h matches no line taken", opcode, addr));
  endfunction

  function automatic void host_push(int at, logic [4:0] entry, logic [3:0] op);
    int pos;
    pos = host_at.size();
    while (pos > 0 && host_at[pos-1] > at) pos--;
    host_at.insert(pos, at);
    host_entry.insert(pos, entry);
    host_op.insert(pos, op);
  endfunction

  // slice port
  always @(posedge clk_slc) begin
    if (slc_valid && slc_ready === 1'b1 && rst_n) begin
      taken_addr.push_back(slc_hdr[45:0]);
      taken_kind.push_back(int'(slc_hdr[47:46]));
      n_taken++;
    end
    if (!slc_valid || slc_ready === 1'b1) begin
      logic [45:0] addr;
      int kind;
      slc_valid <= traffic && chance(slice_pct);
      addr = pool[rnd(ADDR_POOL)];
      kind = rnd(10) < 5 ? 0 : rnd(4);
      slc_hdr <= {15'(rnd32()), 1'(rnd(2)), 2'(kind), addr};
      slc_line <= {16{rnd32()}};
    end
  end

  // clk_link side, driven for the next cycle from the values of the cycle that ends
  always @(posedge clk_link) begin
    int c;
    c = edge_n - 1;
    phase = (phase + 1) % 4;
    phase_mark <= (phase == 3);
    if (edge_n == release_at) rst_n <= 1'b1;

    // request grant, one cycle in which req_valid is high, at most once in two cycles
    req_ready <= rst_n && req_valid === 1'b1 && !req_ready && chance(ready_pct);
    if (req_valid === 1'b1 && req_ready) begin
      int form;
      take_request(req_opcode, req_addr);
      form = rnd(10);
      if (form < 6) host_push(c + 3 + rnd(30), req_entry, H2D_RSP_GO_WRITE_PULL);
      else if (form < 8) begin
        host_push(c + 3 + rnd(30), req_entry, H2D_RSP_GO);
        host_push(c + 3 + rnd(30), req_entry, H2D_RSP_WRITE_PULL);
      end else host_push(c + 3 + rnd(30), req_entry, H2D_RSP_GO_WRITE_PULL_DROP);
    end

    // host responses, at most one per cycle, now and then one with an opcode that is not accepted
    rsp_valid <= 1'b0;
    rsp_opcode <= 4'(rnd32());
    rsp_entry <= 5'(rnd32());
    rsp_rspdata <= 12'(rnd32());
    if (host_at.size() > 0 && host_at[0] <= c) begin
      logic [11:0] uq;
      uq = 12'(uq_next);
      uq_next = (uq_next % 2047) + 1;
      uq_issued[uq] = 1'b1;
      rsp_valid <= 1'b1;
      rsp_opcode <= host_op[0];
      rsp_entry <= host_entry[0];
      rsp_rspdata <= uq;
      void'(host_at.pop_front());
      void'(host_entry.pop_front());
      void'(host_op.pop_front());
    end else if (traffic && chance(1)) begin
      rsp_valid <= 1'b1;
      rsp_opcode <= 4'b0010;
      bad_sent++;
    end else if (traffic && DEPTH < 32 && chance(1)) begin
      rsp_valid <= 1'b1;
      rsp_opcode <= rnd(2) != 0 ? H2D_RSP_GO_WRITE_PULL : H2D_RSP_GO;
      rsp_entry <= 5'(DEPTH + rnd(32 - DEPTH));
      bad_sent++;
    end

    // data send: one descriptor held, granted at most once in four cycles
    dgnt <= 1'b0;
    if (dsend_valid === 1'b1 && dsend_ready) begin
      held = 1'b1;
      held_entry = dsend_entry;
      held_since = c;
      if (!uq_issued[dsend_uqid]) fail($sformatf("data send with uqid %h that was never issued", dsend_uqid));
    end
    dsend_ready <= !held;
    if (held && c + 1 - grant_last >= 4 && c + 1 > held_since + 1 && chance(grant_pct)) begin
      dgnt <= 1'b1;
      grant_last = c + 1;
      read_due.push_back(c + 2);
      read_entry.push_back(held_entry);
      held = 1'b0;
      dsend_ready <= 1'b1;
    end

    // snoops in cycles with phase 0 or 2, at most one per clk_trk cycle
    // between snoops the fields are free: held from the last snoop, as the top does, or random
    snp_valid <= 1'b0;
    if (!snp_hold) begin
      snp_opcode <= 3'(rnd32());
      snp_uqid <= 12'(rnd32());
      snp_addr <= {14'(rnd32()), 32'(rnd32())};
    end
    if (traffic && phase % 2 == 0 && c + 1 - snp_last >= 2 && chance(snoop_pct)) begin
      logic [11:0] uq;
      uq = 12'(2048 + rnd(2048));
      uq_issued[uq] = 1'b1;
      snp_valid <= 1'b1;
      snp_opcode <= 3'(1 + rnd(3));
      snp_uqid <= uq;
      snp_addr <= chance(80) ? pool[rnd(ADDR_POOL)] : {14'h3fff, 32'(rnd32())};
      snp_last = c + 1;
      n_snoops++;
    end
  end

  // checks, in the middle of each cycle
  bit active = 1'b0;
  bit last_req_valid = 1'b0;
  bit last_req_ready = 1'b0;
  logic [4:0] last_req_opcode;
  logic [4:0] last_req_entry;
  logic [45:0] last_req_addr;
  bit last_dsend_valid = 1'b0;
  bit last_dsend_ready = 1'b0;
  logic [4:0] last_dsend_entry;
  logic [11:0] last_dsend_uqid;
  logic last_dsend_bogus;
  logic last_dsend_poison;
  int slc_rise = -1;
  int rsp_count = 0;
  int err_count = 0;

  always @(posedge clk_slc) slc_rise = edge_n;

  always @(negedge clk_link) begin
    int n;
    n = edge_n;
    active = rst_n && n >= release_at + 8;
    if (active) begin
      // divided clock
      if ((slc_rise == n) != (phase == 0))
        fail($sformatf("clk_slc_out last rose at edge %0d, the cycle that begins at edge %0d has phase %0d", slc_rise, n,
                       phase));

      // request channel
      if (req_valid === 1'b1 && req_opcode !== D2H_REQ_DIRTY_EVICT && req_opcode !== D2H_REQ_CLEAN_EVICT &&
          req_opcode !== D2H_REQ_ITOMWR)
        fail($sformatf("req_opcode %b", req_opcode));
      if (req_valid === 1'b1 && req_entry >= DEPTH) fail($sformatf("request for entry %0d of %0d", req_entry, DEPTH));
      if (dsend_valid === 1'b1 && dsend_entry >= DEPTH) fail($sformatf("data send of entry %0d of %0d", dsend_entry, DEPTH));
      if (mem_ce === 1'b1 && mem_addr[5:1] >= DEPTH) fail($sformatf("SRAM word %h past the %0d entries", mem_addr, DEPTH));
      if (last_req_valid && last_req_ready && req_valid !== 1'b0) fail("req_valid high in the cycle after its transfer");
      if (last_req_valid && !last_req_ready &&
          (req_valid !== 1'b1 || req_opcode !== last_req_opcode || req_entry !== last_req_entry || req_addr !== last_req_addr))
        fail($sformatf("request changed before its transfer (valid %b opcode %b entry %0d addr %h)", req_valid, req_opcode,
                       req_entry, req_addr));

      // data send channel and the reads after a grant
      if (last_dsend_valid && last_dsend_ready && dsend_valid !== 1'b0) fail("dsend_valid high in the cycle after its transfer");
      if (last_dsend_valid && !last_dsend_ready &&
          (dsend_valid !== 1'b1 || dsend_entry !== last_dsend_entry || dsend_uqid !== last_dsend_uqid ||
           dsend_bogus !== last_dsend_bogus || dsend_poison !== last_dsend_poison))
        fail($sformatf("data send changed before its transfer (valid %b entry %0d uqid %h)", dsend_valid, dsend_entry,
                       dsend_uqid));
      if (mem_we === 1'b1 && mem_ce !== 1'b1) fail("mem_we without mem_ce");
      while (read_due.size() > 0 && read_due[0] + 1 < n) begin
        void'(read_due.pop_front());
        void'(read_entry.pop_front());
      end
      if (read_due.size() > 0 && n - read_due[0] <= 1 && n >= read_due[0]) begin
        logic [5:0] want;
        want = {read_entry[0], 1'(n - read_due[0])};
        if (mem_ce !== 1'b1 || mem_we !== 1'b0 || mem_addr !== want)
          fail($sformatf("mem ce %b we %b addr %h in cycle g+%0d of a grant, expected a read of %h", mem_ce, mem_we, mem_addr,
                         n - read_due[0] + 1, want));
      end

      // snoop results five cycles after the snoop, hit and forward only with a result
      if (snpres_valid !== snp_at[(n + 11) % 16])
        fail($sformatf("snpres_valid %b, snp_valid was %b five cycles before", snpres_valid, snp_at[(n + 11) % 16]));
      if (snpres_valid !== 1'b1 && (snpres_hit !== 1'b0 || snpres_fwd !== 1'b0))
        fail($sformatf("snpres_hit %b snpres_fwd %b while snpres_valid is %b", snpres_hit, snpres_fwd, snpres_valid));
      if (snpres_fwd === 1'b1 && snpres_hit !== 1'b1) fail("snpres_fwd without snpres_hit");

      // one err_rsp pulse per unexpected response
      if (rsp_valid) rsp_count++;
      if (err_rsp === 1'b1) err_count++;
      if (err_count > rsp_count) fail($sformatf("err_rsp high in %0d cycles for %0d responses", err_count, rsp_count));
    end
    snp_at[n % 16] = active && snp_valid;
    last_req_valid = active && req_valid === 1'b1;
    last_req_ready = req_ready;
    last_req_opcode = req_opcode;
    last_req_entry = req_entry;
    last_req_addr = req_addr;
    last_dsend_valid = active && dsend_valid === 1'b1;
    last_dsend_ready = dsend_ready;
    last_dsend_entry = dsend_entry;
    last_dsend_uqid = dsend_uqid;
    last_dsend_bogus = dsend_bogus;
    last_dsend_poison = dsend_poison;
  end

  initial begin
    int seed;
    int phases;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h6a09_e667 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 32'h1;
    phase = rnd(4);
    for (int i = 0; i < ADDR_POOL; i++) pool[i] = {14'(rnd32()), 32'(rnd32())};
    while (edge_n < release_at + 30) @(negedge clk_link);

    // traffic in phases of changing pressure, then a quiet end in which every answer arrives
    phases = 8;
    traffic = 1'b1;
    for (int k = 0; k < phases; k++) begin
      slice_pct = 20 + rnd(81);
      ready_pct = 10 + rnd(91);
      grant_pct = 10 + rnd(91);
      snoop_pct = rnd(40);
      snp_hold = chance(50);
      repeat (600) @(negedge clk_link);
    end
    traffic = 1'b0;
    ready_pct = 100;
    grant_pct = 100;
    repeat (2000) @(negedge clk_link);
    if (host_at.size() != 0 || held) fail($sformatf("%0d responses and %0d data sends still open at the end", host_at.size(),
                                                   int'(held)));
    if (err_count != bad_sent)
      fail($sformatf("err_rsp high in %0d cycles for %0d responses with an opcode that is not accepted", err_count, bad_sent));
    $display("partition bench: %0d lines taken, %0d snoops, %0d responses, %0d unexpected", n_taken, n_snoops, rsp_count,
             bad_sent);
    if (n_taken < 200) fail($sformatf("only %0d lines taken", n_taken));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog");
    $finish;
  end

endmodule
