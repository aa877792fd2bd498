diff --git a/rtl/kvg_desc_queue.sv b/rtl/kvg_desc_queue.sv
index 84e055d..7be1adf 100644
--- a/rtl/kvg_desc_queue.sv
+++ b/rtl/kvg_desc_queue.sv
@@ -38,6 +38,7 @@ module kvg_desc_queue (
   ) u_skid (
     .clk       (clk),
     .reset_n   (reset_n),
+    .clear_n   (1'b1),
     .in_window (1'b0),
     .in_valid  (desc_valid && cfg_valid),
     .in_ready  (skid_ready),
diff --git a/rtl/kvg_fetch_tracker.sv b/rtl/kvg_fetch_tracker.sv
index 4447a20..624a098 100644
--- a/rtl/kvg_fetch_tracker.sv
+++ b/rtl/kvg_fetch_tracker.sv
@@ -69,6 +69,7 @@ module kvg_fetch_tracker (
   ) u_skid (
     .clk       (clk),
     .reset_n   (reset_n),
+    .clear_n   (1'b1),
     .in_window (read_outstanding),
     .in_valid  (m_axi_rvalid),
     .in_ready  (m_axi_rready),
diff --git a/rtl/kvg_lite_regs.sv b/rtl/kvg_lite_regs.sv
index 50d4e50..49c5fb7 100644
--- a/rtl/kvg_lite_regs.sv
+++ b/rtl/kvg_lite_regs.sv
@@ -77,8 +77,10 @@ module kvg_lite_regs (
   // Request channels
   // ------------------------------------------------------------------
 
-  // The skids see a request only while reset_n_async is high, as the pins do,
-  // so that no request is taken in the cycles before the functional reset.
+  // The skids' valid and ready registers clear asynchronously from
+  // reset_n_async, so that no request is taken from the moment lite_rst_n
+  // falls, as the pins show, and the asynchronous reset reaches no flop D pin
+  // or clock-gate enable through logic.
   logic         aw_offer;
   logic         w_offer;
   logic         ar_offer;
@@ -92,15 +94,17 @@ module kvg_lite_regs (
   logic         write_fire;
   logic         read_fire;
 
-  assign aw_offer = s_axil_awvalid && reset_n_async;
-  assign w_offer  = s_axil_wvalid && reset_n_async;
-  assign ar_offer = s_axil_arvalid && reset_n_async;
+  assign aw_offer = s_axil_awvalid;
+  assign w_offer  = s_axil_wvalid;
+  assign ar_offer = s_axil_arvalid;
 
   kvg_skid #(
-    .WIDTH (10)
+    .WIDTH       (10),
+    .ASYNC_CLEAR (1'b1)
   ) u_aw_skid (
     .clk       (lite_clk),
     .reset_n   (reset_n),
+    .clear_n   (reset_n_async),
     .in_window (1'b0),
     .in_valid  (aw_offer),
     .in_ready  (s_axil_awready),
@@ -111,10 +115,12 @@ module kvg_lite_regs (
   );
 
   kvg_skid #(
-    .WIDTH (36)
+    .WIDTH       (36),
+    .ASYNC_CLEAR (1'b1)
   ) u_w_skid (
     .clk       (lite_clk),
     .reset_n   (reset_n),
+    .clear_n   (reset_n_async),
     .in_window (1'b0),
     .in_valid  (w_offer),
     .in_ready  (s_axil_wready),
@@ -125,10 +131,12 @@ module kvg_lite_regs (
   );
 
   kvg_skid #(
-    .WIDTH (10)
+    .WIDTH       (10),
+    .ASYNC_CLEAR (1'b1)
   ) u_ar_skid (
     .clk       (lite_clk),
     .reset_n   (reset_n),
+    .clear_n   (reset_n_async),
     .in_window (1'b0),
     .in_valid  (ar_offer),
     .in_ready  (s_axil_arready),
diff --git a/rtl/kvg_skid.sv b/rtl/kvg_skid.sv
index cb0e1be..d3d1eee 100644
--- a/rtl/kvg_skid.sv
+++ b/rtl/kvg_skid.sv
@@ -4,10 +4,12 @@
 
 module kvg_skid #(
   parameter int WIDTH          = 8,
-  parameter bit LOAD_IN_WINDOW = 1'b0
+  parameter bit LOAD_IN_WINDOW = 1'b0,
+  parameter bit ASYNC_CLEAR    = 1'b0
 ) (
   input  logic             clk,
   input  logic             reset_n,
+  input  logic             clear_n,
   input  logic             in_window,
   input  logic             in_valid,
   output logic             in_ready,
@@ -56,15 +58,40 @@ module kvg_skid #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      main_full  <= 1'b0;
-      spare_full <= 1'b0;
-      in_ready   <= 1'b0;
-    end else begin
-      main_full  <= main_full_next;
-      spare_full <= spare_full_next;
-      in_ready   <= !spare_full_next;
+  // With ASYNC_CLEAR the occupancy and ready registers also clear
+  // asynchronously while clear_n is low. clear_n is the asynchronous stage of
+  // the domain's reset synchronizer, so no transfer is taken from the moment
+  // the reset pin falls, and a value captured at an edge near that fall is
+  // overridden. The data entries keep no reset: an entry is read only while
+  // its full flag is set, and a flag is set only at an edge that also loads
+  // the entry. Without ASYNC_CLEAR clear_n is not used.
+  if (ASYNC_CLEAR) begin : g_async_clear
+    always_ff @(posedge clk or negedge clear_n) begin
+      if (!clear_n) begin
+        main_full  <= 1'b0;
+        spare_full <= 1'b0;
+        in_ready   <= 1'b0;
+      end else if (!reset_n) begin
+        main_full  <= 1'b0;
+        spare_full <= 1'b0;
+        in_ready   <= 1'b0;
+      end else begin
+        main_full  <= main_full_next;
+        spare_full <= spare_full_next;
+        in_ready   <= !spare_full_next;
+      end
+    end
+  end else begin : g_sync_clear
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        main_full  <= 1'b0;
+        spare_full <= 1'b0;
+        in_ready   <= 1'b0;
+      end else begin
+        main_full  <= main_full_next;
+        spare_full <= spare_full_next;
+        in_ready   <= !spare_full_next;
+      end
     end
   end
 
