diff -ruN a/rtl/wbo_top.sv b/rtl/wbo_top.sv
--- a/rtl/wbo_top.sv
+++ b/rtl/wbo_top.sv
@@ -155,6 +155,7 @@
   logic [2:0]          read_sel;
   logic                read_ack;
   logic [31:0]         read_data;
+  logic                error_any;
   logic                unused_inputs;
 
   // resets and phase
@@ -698,7 +699,8 @@
     .read_req        (read_req),
     .read_sel        (read_sel),
     .read_ack        (read_ack),
-    .read_data       (read_data)
+    .read_data       (read_data),
+    .error_any       (error_any)
   );
 
   // apb registers
@@ -718,7 +720,8 @@
     .read_req    (read_req),
     .read_sel    (read_sel),
     .read_ack    (read_ack),
-    .read_data   (read_data)
+    .read_data   (read_data),
+    .error_any   (error_any)
   );
 
   // static configuration into clk_link
diff -ruN a/rtl/wbo_top_apb.sv b/rtl/wbo_top_apb.sv
--- a/rtl/wbo_top_apb.sv
+++ b/rtl/wbo_top_apb.sv
@@ -21,10 +21,11 @@
   output logic             read_req,
   output logic [2:0]       read_sel,
   input  logic             read_ack,
-  input  logic [31:0]      read_data
+  input  logic [31:0]      read_data,
+  input  logic             error_any
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5742_4F01;
+  localparam logic [31:0] ID_VALUE = 32'h5742_4F02;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -40,6 +41,7 @@
   logic             link_rst_sync_n;
   logic             link_in_reset;
   logic             ack_sync;
+  logic             error_any_sync;
   logic [PARTS-1:0] config_q;
   logic             pready_q;
   logic             pslverr_q;
@@ -74,6 +76,15 @@
     .q   (ack_sync)
   );
 
+  wbo_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_error_sync (
+    .clk (pclk),
+    .d   (error_any),
+    .q   (error_any_sync)
+  );
+
   assign link_in_reset = !link_rst_sync_n;
 
   // config
@@ -116,8 +127,10 @@
             prdata_q <= apb_pwrite ? 32'd0 : 32'(config_q);
             pslverr_q <= 1'b0;
           end
+          // The link reset can reach link_in_reset while error_any_sync still holds the OR from before it,
+          // so bit 1 is masked while bit 0 reads 1.
           ADDR_STATUS: begin
-            prdata_q <= apb_pwrite ? 32'd0 : 32'(link_in_reset);
+            prdata_q <= apb_pwrite ? 32'd0 : {30'd0, error_any_sync && !link_in_reset, link_in_reset};
             pslverr_q <= apb_pwrite;
           end
           default: begin
diff -ruN a/rtl/wbo_top_status.sv b/rtl/wbo_top_status.sv
--- a/rtl/wbo_top_status.sv
+++ b/rtl/wbo_top_status.sv
@@ -22,7 +22,10 @@
   input  logic             read_req,
   input  logic [2:0]       read_sel,
   output logic             read_ack,
-  output logic [31:0]      read_data
+  output logic [31:0]      read_data,
+
+  // any error bit set, for STATUS[1]
+  output logic             error_any
 );
 
   localparam logic [2:0] SEL_REQ_COUNT = 3'd0;
@@ -40,6 +43,7 @@
   logic [7:0]  unexpected_parts_q;
   logic [7:0]  multi_hit_parts_q;
   logic [31:0] error_word;
+  logic        error_any_q;
   logic [31:0] selected;
   logic        req_sync;
   logic        req_seen_q;
@@ -78,6 +82,17 @@
 
   assign error_word = {go_err_parts, multi_hit_parts_q, unexpected_parts_q, 4'd0, |go_err_parts, unexpected_q, bad_opcode_q, multi_hit_q};
 
+  // registered ahead of its synchronizer into pclk
+  always_ff @(posedge clk_link) begin
+    if (!rst_n) begin
+      error_any_q <= 1'b0;
+    end else begin
+      error_any_q <= |error_word;
+    end
+  end
+
+  assign error_any = error_any_q;
+
   always_comb begin
     case (read_sel)
       SEL_REQ_COUNT: selected = req_count_q;
