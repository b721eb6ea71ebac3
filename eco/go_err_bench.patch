diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-20 18:50:06.174572890 +0000
+++ b/model/README.rst	2026-12-20 18:50:06.179328399 +0000
@@ -92,7 +92,9 @@
        is requested only after the older one has left the table, and a flag write only after every older
        dirty eviction, data write and flag write of its partition has GO. The command ID is not in use.
        A line that was offered before a snoop is requested ahead of every line taken after that snoop,
-       and with at most one other request of its partition ahead of it.
+       and with at most one other request of its partition ahead of it. No request of a partition is
+       sent from cycle c+4 on after a GO_ERR_WritePull to that partition at the pins in cycle c, until the
+       link reset.
    * - ``d2h_rsp``
      - One response per snoop, in snoop order, with the snoop's UQID. RspIFwdM exactly when some
        partition forwards under the outcome table of the Jacana-WBO interface, section Snoops.
@@ -109,12 +111,13 @@
        may appear until the release, and lines and H2D messages up to the release are lost. A release
        before cycle 4 is a trace error.
    * - H2D messages
-     - A response with an opcode outside the four accepted, to an entry that was never requested, or a
-       repeated GO or pull is ignored. A snoop with an opcode other than SnpData, SnpInv or SnpCur is
-       dropped without a response.
+     - A GO_ERR_WritePull is applied as GO_WritePull and holds its partition's requests, whether or not
+       the entry takes it. A response with any other opcode outside the four accepted, to an entry that
+       was never requested, or a repeated GO or pull is ignored. A snoop with an opcode other than
+       SnpData, SnpInv or SnpCur is dropped without a response.
    * - ``end``
      - The unit owes nothing: every snoop is answered, every pull and forward has its data, and every
-       line that is not blocked and not cancelled has been requested.
+       line that is not blocked, not cancelled and not in a held partition has been requested.
 
 The model keeps several states where the interface leaves a choice open. A dirty eviction that a snoop
 finds without a request at the pins may already have been offered (its hit is recorded and it is still
diff -ruN a/model/check_trace.py b/model/check_trace.py
--- a/model/check_trace.py	2026-12-20 18:50:06.174327342 +0000
+++ b/model/check_trace.py	2026-12-20 18:50:06.179279504 +0000
@@ -236,7 +236,7 @@
                 else:
                     states.append(state)
             for state in states:
-                state.response(f["opcode"], f["cqid"], f["rspdata"])
+                state.response(f["opcode"], f["cqid"], f["rspdata"], event.cycle)
             self._set(states, event, "response")
         elif name == "h2d_req":
             for state in self.states:
@@ -270,7 +270,7 @@
             def action(state):
                 choices = self._snoop_choices(state, f["addr"], event.cycle)
                 return self._first_that_fits(
-                    choices, lambda s: s.check_request(f["opcode"], f["cqid"], f["addr"]))
+                    choices, lambda s: s.check_request(f["opcode"], f["cqid"], f["addr"], event.cycle))
         elif event.name == "d2h_rsp":
             # the oldest snoop has been matched by the time it is answered
             def action(state):
diff -ruN a/model/wbo_model.py b/model/wbo_model.py
--- a/model/wbo_model.py	2026-12-20 18:50:06.174236046 +0000
+++ b/model/wbo_model.py	2026-12-20 18:50:06.179190111 +0000
@@ -28,6 +28,11 @@
 RSP_GO = 0x4
 RSP_GO_WRITE_PULL = 0x5
 RSP_GO_WRITE_PULL_DROP = 0x8
+RSP_GO_ERR_WRITE_PULL = 0xF
+
+# a GO_ERR_WritePull at the pins in cycle c holds its partition's requests from
+# cycle c + HOLD_AFTER on, until the link reset
+HOLD_AFTER = 4
 
 SNP_OPCODES = (0x1, 0x2, 0x3)
 
@@ -148,11 +153,14 @@
         self.lines = []
         self.snoops = []
         self.data = []
+        # partition -> first cycle in which it may no longer send a request
+        self.hold = {}
 
     def key(self):
         return (self.in_reset, tuple(l.key() for l in self.lines),
                 tuple(s.key() for s in self.snoops),
-                tuple(sorted(d.key() for d in self.data)))
+                tuple(sorted(d.key() for d in self.data)),
+                tuple(sorted(self.hold.items())))
 
     def copy(self):
         return copy.deepcopy(self)
@@ -165,6 +173,7 @@
             self.lines = []
             self.snoops = []
             self.data = []
+            self.hold = {}
 
     def accept_line(self, part, kind, addr, poison, tag):
         """A line taken while the unit is in reset is lost."""
@@ -182,10 +191,18 @@
                 return line
         return None
 
-    def response(self, opcode, cqid, rspdata):
-        """Apply an H2D response.  Returns False when the unit ignores it."""
+    def response(self, opcode, cqid, rspdata, cycle=None):
+        """Apply an H2D response.  Returns False when the unit ignores it.
+
+        A GO_ERR_WritePull holds its partition even when the partition
+        ignores it, and is applied as GO_WritePull."""
         if self.in_reset:
             return False
+        if opcode == RSP_GO_ERR_WRITE_PULL:
+            part = split_cqid(cqid)[0]
+            if part not in self.hold:
+                self.hold[part] = 0 if cycle is None else cycle + HOLD_AFTER
+            opcode = RSP_GO_WRITE_PULL
         if opcode not in (RSP_GO, RSP_WRITE_PULL, RSP_GO_WRITE_PULL,
                           RSP_GO_WRITE_PULL_DROP):
             return False
@@ -311,10 +328,13 @@
 
     # outputs
 
-    def check_request(self, opcode, cqid, addr):
+    def check_request(self, opcode, cqid, addr, cycle=None):
         part, entry = split_cqid(cqid)
         if opcode not in REQ_NAMES:
             raise Mismatch("request opcode %02x is not one the unit sends" % opcode)
+        if part in self.hold and (cycle is None or cycle >= self.hold[part]):
+            raise Mismatch("request of partition %d in cycle %s, which a GO_ERR_WritePull holds from cycle %d"
+                           % (part, cycle, self.hold[part]))
         for line in self.live(part):
             if line.requested and line.entry == entry:
                 raise Mismatch("command ID %02x reused while it still holds %s"
@@ -415,7 +435,7 @@
         for line in self.live():
             if line.requested or line.cancelled:
                 continue
-            blocked = False
+            blocked = line.part in self.hold
             for older in self.live(line.part):
                 if older.seq >= line.seq:
                     continue
diff -ruN a/tb/wbo_tb.sv b/tb/wbo_tb.sv
--- a/tb/wbo_tb.sv	2026-12-20 18:50:06.171818333 +0000
+++ b/tb/wbo_tb.sv	2026-12-20 19:22:44.257408282 +0000
@@ -35,6 +35,7 @@
   localparam logic [3:0] WP = H2D_RSP_WRITE_PULL;
   localparam logic [3:0] GWP = H2D_RSP_GO_WRITE_PULL;
   localparam logic [3:0] DROP = H2D_RSP_GO_WRITE_PULL_DROP;
+  localparam logic [3:0] GOERR = 4'b1111;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CONFIG = 12'h004;
@@ -414,6 +415,8 @@
   bit drop_ce_only = 1'b0;
   int snoop_permille = 0;
   int snoop_hit_pct = 60;
+  int go_err_permille = 0;
+  bit go_err_paused = 1'b0;
 
   // lines
   int nl = 0;
@@ -502,6 +505,9 @@
   int n_snoops = 0;
   logic [31:0] error_expect = '0;
   logic [7:0] req_disabled = '0;
+  logic [7:0] req_held = '0;
+  int held_at [8];
+  int go_err_sent = 0;
 
   // measurement
   bit measure_slice = 1'b0;
@@ -935,6 +941,10 @@
       host_push(base, lid, GO);
       return;
     end
+    if (go_err_permille > 0 && kind_writes(l_kind[lid]) && rnd(1000) < go_err_permille) begin
+      host_push(base, lid, GOERR);
+      return;
+    end
     w = rnd(form_weight[0] + form_weight[1] + form_weight[2] + form_weight[3]);
     form = 0;
     while (form < 3 && w >= form_weight[form]) begin
@@ -966,6 +976,7 @@
   endfunction
 
   function automatic bit rsp_allowed(host_msg_t m);
+    if (m.op == GOERR && go_err_paused) return 1'b0;
     if (m.raw || !host_polite || m.op == GO) return 1'b1;
     return !addr_snooped(l_addr[m.lid]);
   endfunction
@@ -1039,6 +1050,9 @@
     n_req++;
     p = d2h_req_cqid[7:5];
     if (req_disabled[p]) fail($sformatf("request from slice %0d while CONFIG disables it", p));
+    if (req_held[p] && c > held_at[p] + 3)
+      fail($sformatf("request from slice %0d in cycle %0d, held by the GO_ERR_WritePull at the pins in cycle %0d", p, c,
+                     held_at[p]));
     if (c - last_req[p] < 2) fail($sformatf("requests of slice %0d in consecutive cycles", p));
     last_req[p] = c;
     lid = -1;
@@ -1306,21 +1320,31 @@
       h2d_sent[0]++;
       rd = 12'(rnd32());
       if (m.raw) begin
-        if (m.op == WP || m.op == GWP) rd = 12'(uq_alloc(3, -1));
+        if (m.op == WP || m.op == GWP || m.op == GOERR) rd = 12'(uq_alloc(3, -1));
       end else begin
         int lid;
         lid = m.lid;
-        if (m.op == GO || m.op == GWP || m.op == DROP) l_go[lid] = k;
+        if (m.op == GO || m.op == GWP || m.op == DROP || m.op == GOERR) l_go[lid] = k;
         if (m.op == DROP) begin
           l_pull[lid] = k;
           l_drop[lid] = 1'b1;
         end
-        if (m.op == WP || m.op == GWP) begin
+        if (m.op == WP || m.op == GWP || m.op == GOERR) begin
           l_pull[lid] = k;
           rd = 12'(uq_alloc(1, lid));
         end
         update_settle(lid, k);
       end
+
+      // the top holds the partition and flags it whether or not the partition applies the response
+      if (m.op == GOERR) begin
+        int p;
+        p = int'(m.cqid[7:5]);
+        if (!req_held[p]) held_at[p] = k;
+        req_held[p] = 1'b1;
+        error_expect |= 32'h8 | (32'h1 << (24 + p));
+        go_err_sent++;
+      end
       if (first_rsp_pin < 0) first_rsp_pin = k;
       h2d_rsp_valid <= 1'b1;
       h2d_rsp_opcode <= m.op;
@@ -1829,6 +1853,7 @@
     n_snoops = 0;
     snoops_issued = 0;
     error_expect = '0;
+    req_held = '0;
     due_clear();
     for (int ch = 0; ch < channels; ch++) crd_force[ch] = 0;
     h2d_crd = '{0, 0};
@@ -2695,7 +2720,7 @@
     case_name = "bad_opcode";
     add_requested(6, KIND_DE, test_addr(n + 3), a);
     host_push_raw(edge_n + 1, 8'(l_cqid[a]), 4'b0010);
-    host_push_raw(edge_n + 2, 8'(l_cqid[a]), 4'b1111);
+    host_push_raw(edge_n + 2, 8'(l_cqid[a]), 4'b1101);
     host_push_raw(edge_n + 3, 8'(l_cqid[a]), 4'b0000);
     cycles(40);
     error_expect |= 32'h2;
@@ -3025,6 +3050,311 @@
     check_registers();
   endtask
 
+  // GO_ERR_WritePull
+
+  function automatic bit go_err_queued();
+    foreach (rspq[i]) if (rspq[i].op == GOERR) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // ERROR is read with the holds in force, then a link reset ends them. Answers still queued
+  // are lost with the reset, so none may reach the pins while ERROR is read.
+  int holds_ended = 0;
+
+  task automatic end_holds();
+    int waiting;
+    go_err_paused = 1'b1;
+    cycles(4);
+    waiting = 0;
+    for (int p = 0; p < parts; p++)
+      for (int i = 0; i < live_n[p]; i++)
+        if (req_held[p] && l_epoch[live_lid[p][i]] == epoch && !l_req[live_lid[p][i]]) waiting++;
+    note($sformatf("slices %b held, %0d of their lines unrequested, link reset", req_held, waiting));
+    apb_expect(REG_ERROR, error_expect);
+    link_reset();
+    settle_after_reset();
+    apb_expect(REG_ERROR, 32'h0);
+    holds_ended++;
+    go_err_paused = 1'b0;
+  endtask
+
+  // every slice that is not held gets a line requested and completed
+  task automatic others_send(int n);
+    int unsigned tags [8];
+    int lids [8];
+    logic [7:0] held;
+    held = req_held;
+    for (int q = 0; q < parts; q++) if (!held[q]) tags[q] = put_line(q, KIND_DE, test_addr(n + q));
+    for (int q = 0; q < parts; q++)
+      if (!held[q]) begin
+        wait_line(tags[q], lids[q]);
+        wait_request(lids[q]);
+        host_push(edge_n + 1, lids[q], GWP);
+      end
+    for (int q = 0; q < parts; q++) if (!held[q]) wait_settled(lids[q]);
+  endtask
+
+  // a held slice fills its table and requests none of its lines, the lines left over stay queued
+  task automatic fill_held(int p, int want);
+    int base;
+    int t0;
+    int seen;
+    base = accepted[p];
+    for (int i = 0; i < entries + 4; i++) void'(put_line(p, rnd(3), fresh_addr(p)));
+    t0 = edge_n;
+    seen = edge_n;
+    while (edge_n - seen < 120 && edge_n - t0 < 3000) begin
+      int was;
+      was = accepted[p];
+      @(negedge clk_link);
+      if (accepted[p] != was) seen = edge_n;
+    end
+    if (accepted[p] - base != want)
+      fail($sformatf("held slice %0d took %0d lines, expected %0d", p, accepted[p] - base, want));
+    for (int i = 0; i < live_n[p]; i++) begin
+      int lid;
+      lid = live_lid[p][i];
+      if (l_epoch[lid] == epoch && l_acc[lid] >= t0 && l_req[lid]) fail($sformatf("held slice requested %s", line_state(lid)));
+    end
+  endtask
+
+  function automatic int unrequested_in(int p);
+    int n;
+    n = 0;
+    for (int i = 0; i < live_n[p]; i++)
+      if (l_epoch[live_lid[p][i]] == epoch && !l_req[live_lid[p][i]]) n++;
+    return n;
+  endfunction
+
+  task automatic expect_rsp_credits();
+    wait_answered();
+    cycles(20);
+    if (h2d_crd[0] != 4) fail($sformatf("host holds %0d response credits with no response in flight, expected 4", h2d_crd[0]));
+  endtask
+
+  task automatic end_case();
+    cycles(20);
+    check_registers();
+    fresh_start();
+    apb_expect(REG_ERROR, 32'h0);
+  endtask
+
+  task automatic test_go_err();
+    int a;
+    int b;
+    int d;
+    int f;
+    int s;
+    int n;
+    int base;
+    int late;
+    int fwd;
+    int hit;
+    int unsigned tags [8][12];
+    int lids [8][12];
+    int flags [4][2];
+    watchdog_cycles = edge_n + 120000;
+
+    case_name = "table_size";
+    fill_check(8'h01);
+
+    // data goes under the pull's uqid and the entry retires, so the held table takes a full set
+    case_name = "dirty_eviction";
+    host_mode = HOST_HOLD;
+    n = 5000;
+    add_requested(1, KIND_DE, test_addr(n), a);
+    host_push(edge_n + 1, a, GOERR);
+    cycles(30);
+    apb_expect(REG_ERROR, error_expect);
+    wait_settled(a);
+    fill_held(1, entries);
+    sq_n[1] = 0;
+    others_send(n + 10);
+    apb_expect(REG_CONFIG, 32'h0000_00ff);
+    expect_rsp_credits();
+    end_case();
+    add_requested(1, KIND_DE, test_addr(n + 20), a);
+    host_push(edge_n + 1, a, GWP);
+    wait_settled(a);
+    drain();
+
+    // Every slice streams lines and its response lands a different number of cycles after the
+    // first request, so the last request allowed (cycle 3) and the first refused meet the stream.
+    case_name = "hold_timing";
+    host_mode = HOST_HOLD;
+    n = 5100;
+    late = -100;
+    for (int p = 0; p < parts; p++) begin
+      for (int i = 0; i < 12; i++) tags[p][i] = put_line(p, (i % 3 == 2) ? KIND_DW : KIND_DE, test_addr(n + 16 * p + i));
+      wait_line(tags[p][0], lids[p][0]);
+      wait_request(lids[p][0]);
+      host_push(edge_n + 4 + p, lids[p][0], GOERR);
+      wait_settled(lids[p][0]);
+    end
+    cycles(100);
+    for (int p = 0; p < parts; p++) begin
+      if (last_req[p] - held_at[p] > late) late = last_req[p] - held_at[p];
+      if (unrequested_in(p) == 0) fail($sformatf("slice %0d requested every line it took", p));
+      sq_n[p] = 0;
+    end
+    note($sformatf("latest request of a held slice %0d cycles after its GO_ERR_WritePull", late));
+    apb_expect(REG_ERROR, 32'hff00_0008);
+    expect_rsp_credits();
+    end_case();
+    others_send(n + 200);
+    drain();
+
+    // the GO releases the flag write behind the failed data write, the hold keeps it back
+    case_name = "flag_write";
+    host_mode = HOST_HOLD;
+    n = 5300;
+    for (int phase = 0; phase < 4; phase++) begin
+      int p;
+      p = 2 * phase + 1;
+      add_requested(p, KIND_DW, test_addr(n + 4 * phase), a);
+      add_line(p, KIND_FW, test_addr(n + 4 * phase + 1), f);
+      add_requested(p, KIND_DE, test_addr(n + 4 * phase + 2), d);
+      cycles(10);
+      host_push(phase_at(edge_n + 2, phase), a, GOERR);
+      host_push(edge_n + 12, d, GWP);
+      wait_settled(a);
+      wait_settled(d);
+      add_line(p, KIND_FW, test_addr(n + 4 * phase + 3), b);
+      flags[phase][0] = f;
+      flags[phase][1] = b;
+    end
+    others_send(n + 40);
+    cycles(200);
+    for (int phase = 0; phase < 4; phase++)
+      for (int i = 0; i < 2; i++)
+        if (l_req[flags[phase][i]]) fail($sformatf("held slice requested %s", line_state(flags[phase][i])));
+    expect_rsp_credits();
+    end_case();
+    for (int phase = 0; phase < 4; phase++) begin
+      int p;
+      p = 2 * phase + 1;
+      add_requested(p, KIND_DW, test_addr(n + 20 + 2 * phase), a);
+      add_line(p, KIND_FW, test_addr(n + 21 + 2 * phase), f);
+      host_push(edge_n + 1, a, GWP);
+      wait_request(f);
+      host_push(edge_n + 1, f, GWP);
+      wait_settled(a);
+      wait_settled(f);
+    end
+    drain();
+
+    // ignored by the partition as unexpected, taken by the top all the same
+    case_name = "after_go";
+    host_mode = HOST_HOLD;
+    n = 5400;
+    add_requested(3, KIND_DE, test_addr(n), a);
+    host_push(edge_n + 1, a, GO);
+    host_push_raw(edge_n + 6, 8'(l_cqid[a]), GOERR);
+    cycles(40);
+    error_expect |= 32'h4 | (32'h1 << (8 + 3));
+    apb_expect(REG_ERROR, error_expect);
+    if (l_data[a] >= 0) fail("GO_ERR_WritePull after GO was not ignored as a whole");
+    host_push(edge_n + 1, a, WP);
+    wait_settled(a);
+    add_line(3, KIND_DE, test_addr(n + 1), b);
+    cycles(60);
+    if (l_req[b]) fail($sformatf("held slice requested %s", line_state(b)));
+
+    // the GO part is ignored too, so the entry keeps its slot until its own GO
+    case_name = "after_pull";
+    add_requested(4, KIND_DW, test_addr(n + 2), a);
+    host_push(edge_n + 1, a, WP);
+    wait_data(a);
+    host_push_raw(edge_n + 2, 8'(l_cqid[a]), GOERR);
+    cycles(40);
+    error_expect |= 32'h4 | (32'h1 << (8 + 4));
+    apb_expect(REG_ERROR, error_expect);
+    base = accepted[4];
+    fill_held(4, entries - 1);
+    host_push(edge_n + 1, a, GO);
+    wait_settled(a);
+    cycles(60);
+    if (accepted[4] - base != entries)
+      fail($sformatf("held slice 4 took %0d lines after the GO, expected %0d", accepted[4] - base, entries));
+    sq_n[4] = 0;
+
+    case_name = "entry_not_valid";
+    host_push_raw(edge_n + 1, {3'd5, 5'd31}, GOERR);
+    cycles(30);
+    error_expect |= 32'h4 | (32'h1 << (8 + 5));
+    apb_expect(REG_ERROR, error_expect);
+    add_line(5, KIND_DE, test_addr(n + 3), b);
+    cycles(60);
+    if (l_req[b]) fail($sformatf("held slice requested %s", line_state(b)));
+    others_send(n + 10);
+    expect_rsp_credits();
+    end_case();
+    drain();
+
+    // either order of pull and snoop, as for GO_WritePull; each slice is held once per round
+    case_name = "with_snoop";
+    host_polite = 1'b0;
+    n = 5500;
+    fwd = 0;
+    hit = 0;
+    for (int gap = -7; gap <= 2; gap++)
+      for (int phase = 0; phase < 4; phase++) begin
+        int p;
+        int tp;
+        p = ((gap + 7) * 4 + phase) % 8;
+        if (req_held[p]) begin
+          apb_expect(REG_ERROR, 32'hff00_0008);
+          end_case();
+        end
+        host_mode = HOST_HOLD;
+        add_requested(p, KIND_DE, test_addr(n), a, phase == 1);
+        tp = phase_at(edge_n + 10, (gap + 8 + phase) % 4);
+        host_push(tp, a, GOERR);
+        s = snoop_queue(test_addr(n), 3'(1 + phase % 3), tp + gap);
+        wait_snoop(s);
+        wait_settled(a);
+        if (s_rsp_op[s] === D2H_RSP_IFWDM) fwd++;
+        else hit++;
+        n++;
+      end
+    note($sformatf("%0d snoops ordered after the GO_ERR_WritePull, %0d before it", hit, fwd));
+    if (fwd == 0 || hit == 0) fail("the snoops did not meet the GO_ERR_WritePull in both orders");
+    host_polite = 1'b1;
+    expect_rsp_credits();
+    end_case();
+    drain();
+
+    // sent on the first response credit after the link reset, to an entry not yet requested
+    case_name = "first_credit";
+    host_mode = HOST_AUTO;
+    n = 5600;
+    link_reset();
+    host_push_raw(edge_n, {3'd6, 5'd31}, GOERR);
+    for (int p = 0; p < parts; p++)
+      for (int i = 0; i < 6; i++) tags[p][i] = put_line(p, KIND_DE, test_addr(n + 8 * p + i));
+    settle_after_reset();
+    if (first_rsp_pin != init_crd_first[0] + 1 || first_rsp_pin != link_rise + CRD_START + 1)
+      fail($sformatf("GO_ERR_WritePull sent in cycle %0d, first response credit in cycle %0d, link reset rise %0d",
+                     first_rsp_pin, init_crd_first[0], link_rise));
+    error_expect |= 32'h4 | (32'h1 << (8 + 6));
+    for (int p = 0; p < parts; p++)
+      if (p != 6)
+        for (int i = 0; i < 6; i++) begin
+          wait_line(tags[p][i], lids[p][i]);
+          wait_settled(lids[p][i]);
+        end
+    cycles(100);
+    if (unrequested_in(6) == 0) fail("slice 6 requested every line it took");
+    apb_expect(REG_ERROR, error_expect);
+    expect_rsp_credits();
+    end_case();
+    drain();
+
+    case_name = "retire_all";
+    fill_check();
+    check_registers();
+  endtask
+
   // random mix
 
   task automatic test_random();
@@ -3048,6 +3378,9 @@
                     form_weight[3]),
           $sformatf("kinds %0d/%0d/%0d/%0d same line %0d%% snoops %0d/1000", kind_weight[0], kind_weight[1],
                     kind_weight[2], kind_weight[3], same_line_pct, snoop_permille)});
+    go_err_permille = 20;
+    void'($value$plusargs("go_err_permille=%d", go_err_permille));
+    note($sformatf("GO_ERR_WritePull answers %0d/1000 of writes", go_err_permille));
     fresh_start();
     for (int p = 0; p < parts; p++) begin
       slc_mode[p] = SLC_RANDOM;
@@ -3056,7 +3389,11 @@
     for (int i = 0; i < 10; i++) begin
       cycles(500);
       for (int p = 0; p < parts; p++) if (chance(30)) slc_rate[p] = rrange(0, 100);
+      if (req_held != 0) end_holds();
     end
+    go_err_permille = 0;
+    if (req_held != 0 || go_err_queued()) end_holds();
+    note($sformatf("%0d GO_ERR_WritePull sent, %0d link resets to end holds", go_err_sent, holds_ended));
     drain();
     check_registers();
     fill_check();
@@ -3230,14 +3567,24 @@
       "conflicts": test_conflicts();
       "responses": test_responses();
       "limits": test_limits();
-      "errors": test_errors();
+      // the sign-off bench allows twelve runs, so the change's cases follow the other error cases
+      "errors": begin
+        test_errors();
+        link_reset();
+        test_go_err();
+      end
       "resets": test_resets();
       "entries": test_entries();
       "random": test_random();
+      "go_err": test_go_err();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // a snoop drawn after the last step would reach the pins after the end line
     case_name = "end";
+    snoop_permille = 0;
+    snp_txq.delete();
+    while (snp_pend.size() > 0 && edge_n < watchdog_cycles) @(negedge clk_link);
     if (trace_on) trace(edge_n, 63, "end");
     cycles(2);
     trace_flush();
