diff -ruN a/tb/wbo_tb.sv b/tb/wbo_tb.sv
--- a/tb/wbo_tb.sv
+++ b/tb/wbo_tb.sv
@@ -1921,7 +1921,7 @@
     int snoops;
     snoops = snoop_permille;
     snoop_permille = 0;
-    apb_expect(REG_ID, 32'h5742_4f01);
+    apb_expect(REG_ID, 32'h5742_4f02);
     apb_expect(REG_REQ_COUNT, n_req);
     apb_expect(REG_DATA_COUNT, n_beats);
     apb_expect(REG_SNOOP_COUNT, n_snoops);
@@ -2772,7 +2772,7 @@
     apb_write(REG_STATUS, 32'h1, 1'b1);
     apb_write(REG_ERROR, 32'h0, 1'b1);
     apb_write(12'h024, 32'hffff_ffff, 1'b1);
-    apb_expect(REG_ID, 32'h5742_4f01);
+    apb_expect(REG_ID, 32'h5742_4f02);
     apb_expect(REG_ERROR, error_expect);
     apb_expect(REG_CONFIG, 32'h0000_00ff);
 
@@ -2799,7 +2799,7 @@
         apb_access(1'b0, REG_REQ_COUNT, '0, rdata, slverr, waits);
         if (slverr !== 1'b1 || rdata !== 32'h0 || waits != 0)
           fail($sformatf("link-domain read during link reset gave %h pslverr %b after %0d waits", rdata, slverr, waits));
-        apb_expect(REG_STATUS, 32'h1, 32'h1);
+        apb_expect(REG_STATUS, 32'h1);
       end
     join
     s = snoop_queue({4'hf, 42'(edge_n)}, H2D_SNP_DATA, edge_n);
@@ -2816,7 +2816,7 @@
                      first_rsp_pin, init_crd_first[0], first_req_seen));
     host_lat_lo = 4;
     host_lat_hi = 40;
-    apb_expect(REG_STATUS, 32'h0, 32'h1);
+    apb_expect(REG_STATUS, 32'h0);
     for (int p = 0; p < parts; p++) slc_rate[p] = rrange(30, 90);
     cycles(200);
     if (first_msg[CH_REQ] < 0) fail("no request sent on the first request credit after the link reset");
@@ -2880,7 +2880,7 @@
     req_disabled = 8'h00;
     repeat (4) @(posedge pclk);
     apb_access(1'b0, REG_ID, '0, rdata, slverr, waits, 1'b1);
-    if (slverr !== 1'b0 || rdata !== 32'h5742_4f01)
+    if (slverr !== 1'b0 || rdata !== 32'h5742_4f02)
       fail($sformatf("ID read in the first cycle after presetn gave %h", rdata));
     @(negedge clk_link);
     if (trace_on) trace(edge_n, 1, "reset_apb 0");
@@ -3499,6 +3499,242 @@
     apb_done++;
   end
 
+  // STATUS[1]
+
+  localparam real PCLK_NS = 10.0;
+  localparam int TRAIN_MAX = 32;
+  localparam logic [3:0] BAD_OPCODE = 4'b0010;
+
+  real link_edge_at [512];
+  int pclk_link_edge = -1;
+  real train_at [TRAIN_MAX];
+  int train_edge [TRAIN_MAX];
+  logic [31:0] train_data [TRAIN_MAX];
+
+  always @(posedge clk_link) link_edge_at[edge_n % 512] = $realtime;
+  always @(posedge pclk) pclk_link_edge = edge_n;
+
+  // a pclk edge in the first half of a clk_link cycle, so that every sweep starts at the same phase
+  task automatic pclk_anchor();
+    do @(posedge pclk);
+    while ($realtime - link_edge_at[edge_n % 512] >= period_ns / 2.0);
+  endtask
+
+  // Back-to-back reads, the first set up just after the current pclk edge. For each read the bench keeps the
+  // time of the edge that ends its setup phase, where a pclk register is taken, and for a link-domain read the
+  // last clk_link edge before the edge that ends its first access cycle.
+  task automatic read_train(logic [11:0] addr, int n);
+    int waits;
+    for (int i = 0; i < n; i++) begin
+      #1.0;
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b0;
+      apb_paddr = addr;
+      @(posedge pclk);
+      train_at[i] = $realtime;
+      train_edge[i] = -1;
+      #1.0;
+      apb_penable = 1'b1;
+      @(negedge pclk);
+      waits = 0;
+      while (apb_pready !== 1'b1 && waits <= 400) begin
+        @(negedge pclk);
+        if (waits == 0) train_edge[i] = pclk_link_edge;
+        waits++;
+      end
+      train_data[i] = apb_prdata;
+      if (apb_pready !== 1'b1) fail($sformatf("apb read of %h never completed", addr));
+      else if (apb_pslverr !== 1'b0) fail($sformatf("apb read of %h gave pslverr", addr));
+      else if (addr < REG_REQ_COUNT && waits != 0) fail($sformatf("apb read of %h took %0d wait cycles", addr, waits));
+      @(posedge pclk);
+    end
+    #1.0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_paddr = 12'(rnd32());
+  endtask
+
+  task automatic test_status();
+    int sweep;
+    int sample;
+    int error_after;
+    int c;
+    int a;
+    int b;
+    int s;
+    int n;
+    int reset_seen;
+    real any_at;
+    real lag;
+    real zero_last;
+    real one_first;
+    watchdog_cycles = edge_n + 60000;
+    defaults();
+    fresh_start();
+    host_mode = HOST_HOLD;
+    n = 7000;
+
+    case_name = "idle";
+    apb_expect(REG_STATUS, 32'h0);
+
+    // A link-domain read takes the register in the cycle that begins at the second clk_link edge after the edge
+    // that ends its first access cycle. A bad opcode reaches the pins d cycles before that cycle, each time after a
+    // link reset, and the least d at which the read shows it gives the cycle in which ERROR takes it.
+    case_name = "error_cycle";
+    pclk_anchor();
+    c = edge_n;
+    read_train(REG_ERROR, 1);
+    sample = train_edge[0] + 2 - c;
+    error_after = -1;
+    for (int d = 0; d <= 6; d++) begin
+      fresh_start();
+      pclk_anchor();
+      c = edge_n + sample - d;
+      host_push_raw(c, {3'd0, 5'd0}, BAD_OPCODE);
+      error_expect |= 32'h2;
+      read_train(REG_ERROR, 1);
+      if (first_rsp_pin != c || train_edge[0] + 2 != c + d)
+        fail($sformatf("bad opcode at the pins in cycle %0d and ERROR taken in cycle %0d, expected %0d and %0d",
+                       first_rsp_pin, train_edge[0] + 2, c, c + d));
+      else if (train_data[0] !== 32'h0 && train_data[0] !== 32'h2)
+        fail($sformatf("ERROR read %h after one bad opcode", train_data[0]));
+      else if (train_data[0] === 32'h2 && error_after < 0)
+        error_after = d;
+      else if (train_data[0] === 32'h0 && error_after >= 0)
+        fail($sformatf("ERROR read 0 %0d cycles after a bad opcode, and 2 after %0d cycles", d, error_after));
+    end
+    if (error_after < 1) fail($sformatf("ERROR took a bad opcode %0d cycles after the pins", error_after));
+    else note($sformatf("ERROR takes a bad opcode %0d cycles after the pins", error_after));
+
+    // The reads sample STATUS on every second pclk edge, and the bad opcode and the link reset move through every
+    // clk_link cycle of two pclk cycles, so each change is met at each phase.
+    sweep = int'($ceil(2.0 * PCLK_NS / period_ns));
+    zero_last = -1.0e9;
+    one_first = 1.0e9;
+    fresh_start();
+    for (int j = 0; j < sweep; j++) begin
+      case_name = $sformatf("rise_%0d", j);
+      pclk_anchor();
+      c = edge_n + 1 + j;
+      host_push_raw(c, {3'd0, 5'd0}, BAD_OPCODE);
+      error_expect |= 32'h2;
+      read_train(REG_STATUS, 8);
+      if (first_rsp_pin != c) fail($sformatf("bad opcode at the pins in cycle %0d, expected %0d", first_rsp_pin, c));
+
+      // the OR takes ERROR one clk_link cycle after ERROR takes the bad opcode
+      any_at = link_edge_at[(c + error_after + 1) % 512];
+      for (int i = 0; i < 8; i++) begin
+        lag = train_at[i] - any_at;
+        if ((train_data[i] & ~32'h2) != 0)
+          fail($sformatf("STATUS read %h %.3f ns after the OR took ERROR", train_data[i], lag));
+        else if (train_data[i][1] && lag <= 2.0 * PCLK_NS)
+          fail($sformatf("STATUS[1] read 1 %.3f ns after the OR took ERROR, before two pclk cycles", lag));
+        else if (!train_data[i][1] && lag > 3.0 * PCLK_NS)
+          fail($sformatf("STATUS[1] read 0 %.3f ns after the OR took ERROR, after three pclk cycles", lag));
+        else if (train_data[i][1] && lag < one_first)
+          one_first = lag;
+        else if (!train_data[i][1] && lag > zero_last)
+          zero_last = lag;
+      end
+      apb_expect(REG_ERROR, 32'h2);
+
+      // STATUS[1] reads 0 from the read that first shows the link reset, and STATUS is never 0x3
+      case_name = $sformatf("reset_%0d", j);
+      pclk_anchor();
+      fork
+        read_train(REG_STATUS, 8);
+        begin
+          cycles(j);
+          link_reset();
+        end
+      join
+      settle_after_reset();
+      reset_seen = -1;
+      if (train_data[0] !== 32'h2) fail($sformatf("STATUS read %h before the link reset, expected 2", train_data[0]));
+      for (int i = 0; i < 8; i++) begin
+        if (train_data[i] === 32'h3) fail($sformatf("STATUS read 3 in read %0d of the link reset", i));
+        else if ((train_data[i] & ~32'h3) != 0) fail($sformatf("STATUS read %h in read %0d", train_data[i], i));
+        else if (reset_seen >= 0 && train_data[i][1])
+          fail($sformatf("STATUS[1] read 1 in read %0d, after STATUS[0] in read %0d", i, reset_seen));
+        if (train_data[i][0] && reset_seen < 0) reset_seen = i;
+      end
+      if (reset_seen < 0) fail("no STATUS read showed the link reset");
+      if (train_data[7] !== 32'h0) fail($sformatf("STATUS read %h after the link reset, expected 0", train_data[7]));
+      apb_expect(REG_STATUS, 32'h0);
+      apb_expect(REG_ERROR, 32'h0);
+    end
+    note($sformatf("STATUS[1] read 0 until %.3f ns and 1 from %.3f ns after the OR took ERROR", zero_last, one_first));
+
+    // each kind of error alone
+    case_name = "kinds";
+    host_push_raw(edge_n + 1, {3'd2, 5'd31}, GO);
+    cycles(30);
+    error_expect |= 32'h4 | (32'h1 << (8 + 2));
+    apb_expect(REG_ERROR, error_expect);
+    apb_expect(REG_STATUS, 32'h2);
+    fresh_start();
+    s = snoop_queue(test_addr(n), 3'b111, edge_n + 1);
+    s_raw[s] = 1'b1;
+    cycles(40);
+    error_expect |= 32'h2;
+    apb_expect(REG_ERROR, error_expect);
+    apb_expect(REG_STATUS, 32'h2);
+    fresh_start();
+    host_mode = HOST_HOLD;
+    add_requested(2, KIND_DE, test_addr(n + 1), a);
+    add_requested(5, KIND_DW, test_addr(n + 1), b);
+    snoop_now(test_addr(n + 1), H2D_SNP_DATA, s);
+    expect_rsp(s, D2H_RSP_IFWDM);
+    error_expect |= 32'h1 | (32'h1 << (16 + 2)) | (32'h1 << (16 + 5));
+    apb_expect(REG_ERROR, error_expect);
+    apb_expect(REG_STATUS, 32'h2);
+    host_push(edge_n + 1, a, GWP);
+    host_push(edge_n + 2, b, GWP);
+    wait_settled(a);
+    wait_settled(b);
+    fresh_start();
+    host_mode = HOST_HOLD;
+    add_requested(3, KIND_DE, test_addr(n + 2), a);
+    host_push(edge_n + 1, a, GOERR);
+    wait_settled(a);
+    cycles(30);
+    apb_expect(REG_ERROR, error_expect);
+    apb_expect(REG_STATUS, 32'h2);
+    fresh_start();
+    apb_expect(REG_STATUS, 32'h0);
+
+    case_name = "id";
+    apb_expect(REG_ID, 32'h5742_4f02);
+
+    // traffic with no error, and a link reset in it
+    case_name = "no_error";
+    host_mode = HOST_AUTO;
+    for (int p = 0; p < parts; p++) begin
+      slc_mode[p] = SLC_RANDOM;
+      slc_rate[p] = 60;
+    end
+    cycles(200);
+    pclk_anchor();
+    fork
+      read_train(REG_STATUS, TRAIN_MAX);
+      begin
+        cycles(300);
+        link_reset();
+      end
+    join
+    reset_seen = 0;
+    for (int i = 0; i < TRAIN_MAX; i++) begin
+      if (train_data[i][0]) reset_seen++;
+      if ((train_data[i] & ~32'h1) != 0) fail($sformatf("STATUS read %h with no error", train_data[i]));
+    end
+    if (reset_seen == 0) fail("no STATUS read showed the link reset");
+    settle_after_reset();
+    cycles(200);
+    drain();
+    check_registers();
+  endtask
+
   // sequence
 
   initial begin
@@ -3573,10 +3809,15 @@
         link_reset();
         test_go_err();
       end
-      "resets": test_resets();
+      // the sign-off bench allows twelve runs, so the cases of STATUS[1] follow the link reset cases
+      "resets": begin
+        test_resets();
+        test_status();
+      end
       "entries": test_entries();
       "random": test_random();
       "go_err": test_go_err();
+      "status": test_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
