diff -ruN a/rtl/wbo_top.sv b/rtl/wbo_top.sv
--- a/rtl/wbo_top.sv	2026-12-20 18:16:42.693387101 +0000
+++ b/rtl/wbo_top.sv	2026-12-20 18:16:42.888916656 +0000
@@ -105,6 +105,8 @@
   logic [PARTS-1:0]    phase_mark;
   logic [PARTS-1:0]    req_enable_pclk;
   logic [PARTS-1:0]    req_enable;
+  logic [PARTS-1:0]    go_err_parts;
+  logic [PARTS-1:0]    req_allowed;
 
   logic [PARTS-1:0]    req_valid;
   logic [PARTS-1:0]    req_ready;
@@ -583,7 +585,7 @@
   wbo_top_req_arb u_req_arb (
     .clk_link       (clk_link),
     .rst_n          (link_domain_rst_n),
-    .req_enable     (req_enable),
+    .req_enable     (req_allowed),
     .req_valid      (req_valid),
     .req_ready      (req_ready),
     .req_opcode     (req_opcode),
@@ -632,9 +634,13 @@
     .rsp_opcode      (rsp_opcode),
     .rsp_entry       (rsp_entry),
     .rsp_rspdata     (rsp_rspdata),
-    .bad_opcode      (rsp_bad_opcode)
+    .bad_opcode      (rsp_bad_opcode),
+    .go_err_parts    (go_err_parts)
   );
 
+  // a partition held after a GO_ERR_WritePull is treated as disabled
+  assign req_allowed = req_enable & ~go_err_parts;
+
   // snoops and d2h responses
   wbo_top_snoop u_snoop (
     .clk_link        (clk_link),
@@ -676,6 +682,7 @@
     .rsp_bad_opcode  (rsp_bad_opcode),
     .snp_bad_opcode  (snp_bad_opcode),
     .err_rsp         (err_rsp),
+    .go_err_parts    (go_err_parts),
     .req_credits     (req_credits),
     .data_credits    (data_credits),
     .rsp_credits     (rsp_credits),
diff -ruN a/rtl/wbo_top_rsp_in.sv b/rtl/wbo_top_rsp_in.sv
--- a/rtl/wbo_top_rsp_in.sv	2026-12-20 18:16:42.693807231 +0000
+++ b/rtl/wbo_top_rsp_in.sv	2026-12-20 18:16:42.888240950 +0000
@@ -18,20 +18,26 @@
   output logic [ENTRY_W-1:0] rsp_entry,
   output logic [UQID_W-1:0]  rsp_rspdata,
 
-  output logic               bad_opcode
+  output logic               bad_opcode,
+  output logic [PARTS-1:0]   go_err_parts
 );
 
+  // the partition's package lists the four opcodes it applies, so this one stays here
+  localparam logic [3:0] H2D_RSP_GO_ERR_WRITE_PULL = 4'b1111;
+
   logic               in_valid_q;
   logic [3:0]         in_opcode_q;
   logic [UQID_W-1:0]  in_rspdata_q;
   logic [CQID_W-1:0]  in_cqid_q;
   logic               opcode_ok;
+  logic               go_err;
   logic [PART_W-1:0]  in_part;
   logic [PARTS-1:0]   valid_q;
   logic [3:0]         opcode_q;
   logic [ENTRY_W-1:0] entry_q;
   logic [UQID_W-1:0]  rspdata_q;
   logic               bad_opcode_q;
+  logic [PARTS-1:0]   go_err_parts_q;
 
   // input register at the pins
   always_ff @(posedge clk_link) begin
@@ -55,10 +61,12 @@
       H2D_RSP_WRITE_PULL: opcode_ok = 1'b1;
       H2D_RSP_GO_WRITE_PULL: opcode_ok = 1'b1;
       H2D_RSP_GO_WRITE_PULL_DROP: opcode_ok = 1'b1;
+      H2D_RSP_GO_ERR_WRITE_PULL: opcode_ok = 1'b1;
       default: opcode_ok = 1'b0;
     endcase
   end
 
+  assign go_err = in_opcode_q == H2D_RSP_GO_ERR_WRITE_PULL;
   assign in_part = in_cqid_q[CQID_W-1 -: PART_W];
 
   // fan-out, valid per partition and the fields shared
@@ -74,7 +82,7 @@
         valid_q[p] <= in_valid_q && opcode_ok && (in_part == PART_W'(p));
       end
       if (in_valid_q) begin
-        opcode_q <= in_opcode_q;
+        opcode_q <= go_err ? H2D_RSP_GO_WRITE_PULL : in_opcode_q;
         entry_q <= in_cqid_q[ENTRY_W-1:0];
         rspdata_q <= in_rspdata_q;
       end
@@ -82,11 +90,24 @@
     end
   end
 
+  // A GO_ERR_WritePull holds its partition's requests until the link reset. Its GO would
+  // otherwise release a flag write behind the failed write.
+  always_ff @(posedge clk_link) begin
+    if (!rst_n) begin
+      go_err_parts_q <= '0;
+    end else begin
+      for (int p = 0; p < PARTS; p++) begin
+        go_err_parts_q[p] <= go_err_parts_q[p] || (in_valid_q && go_err && in_part == PART_W'(p));
+      end
+    end
+  end
+
   assign rsp_valid = valid_q;
   assign rsp_opcode = opcode_q;
   assign rsp_entry = entry_q;
   assign rsp_rspdata = rspdata_q;
   assign bad_opcode = bad_opcode_q;
+  assign go_err_parts = go_err_parts_q;
 
   // every response frees its buffer slot when fanned out or dropped
   wbo_top_crd_return #(
diff -ruN a/rtl/wbo_top_status.sv b/rtl/wbo_top_status.sv
--- a/rtl/wbo_top_status.sv	2026-12-20 18:16:42.693904520 +0000
+++ b/rtl/wbo_top_status.sv	2026-12-20 18:16:42.888488264 +0000
@@ -13,6 +13,7 @@
   input  logic             rsp_bad_opcode,
   input  logic             snp_bad_opcode,
   input  logic [PARTS-1:0] err_rsp,
+  input  logic [PARTS-1:0] go_err_parts,
   input  logic [7:0]       req_credits,
   input  logic [7:0]       data_credits,
   input  logic [7:0]       rsp_credits,
@@ -75,7 +76,7 @@
     end
   end
 
-  assign error_word = {8'd0, multi_hit_parts_q, unexpected_parts_q, 5'd0, unexpected_q, bad_opcode_q, multi_hit_q};
+  assign error_word = {go_err_parts, multi_hit_parts_q, unexpected_parts_q, 4'd0, |go_err_parts, unexpected_q, bad_opcode_q, multi_hit_q};
 
   always_comb begin
     case (read_sel)
