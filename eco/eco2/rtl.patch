--- a/rtl/tpg_framer.sv
+++ b/rtl/tpg_framer.sv
@@ -8,6 +8,7 @@
 (
   input  logic                             clk,
   input  logic                             arst_n,
+  input  logic                             test_mode,
   input  logic                             bcr,
   input  logic                             strip_load,
   input  logic                             tower_load,
@@ -23,24 +24,29 @@
   // bcr of the strobe cycle is 10 cycles old when the framer register loads
   localparam int HISTORY = 12;
 
-  logic               ready;
+  logic [2:0]         ready;
+  logic               bcr_ready;
   logic [HISTORY:1]   bcr_history;
   logic [7:0]         spike_low;
   logic [7:0]         spike_high;
   logic               bc0;
   logic               in_beat1;
 
-  // A bcr in the first two cycles after a core reset is ignored, as is one during the reset.
+  // A bcr is taken from the cycle of the strips' first strobe on. The strips leave reset through their own
+  // synchronizers two edges after the top, so that is cycle 4 after the release, and in test mode, where
+  // every synchronizer is bypassed, cycle 0.
   always_ff @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
-      ready       <= 1'b0;
+      ready       <= '0;
       bcr_history <= '0;
     end else begin
-      ready       <= 1'b1;
-      bcr_history <= {bcr_history[HISTORY-1:1], bcr && ready};
+      ready       <= {ready[1:0], 1'b1};
+      bcr_history <= {bcr_history[HISTORY-1:1], bcr && bcr_ready};
     end
   end
 
+  assign bcr_ready = test_mode ? ready[0] : ready[2];
+
   // framer register
   always_ff @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
--- a/rtl/tpg_ring_transfer.sv
+++ b/rtl/tpg_ring_transfer.sv
@@ -63,10 +63,12 @@
     holding <= ring_data;
   end
 
-  // core side
+  // Core side. The request synchronizer and the acknowledge have no reset, because the ring side may
+  // already have seen the acknowledge when a core reset comes. Both follow the request, which the ring reset
+  // clears, within three core edges.
   tpg_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
     .clk   (core_clk),
-    .rst_n (core_arst_n),
+    .rst_n (1'b1),
     .d     (request),
     .q     (request_synced)
   );
@@ -93,18 +95,18 @@
   always_ff @(posedge core_clk or negedge core_arst_n) begin
     if (!core_arst_n) begin
       core_pending <= 1'b0;
-      acknowledge  <= 1'b0;
-    end else begin
-      if (copy) begin
-        core_pending <= 1'b1;
-      end else if (core_applied) begin
-        core_pending <= 1'b0;
-      end
-      if (core_applied) begin
-        acknowledge <= 1'b1;
-      end else if (!request_synced) begin
-        acknowledge <= 1'b0;
-      end
+    end else if (copy) begin
+      core_pending <= 1'b1;
+    end else if (core_applied) begin
+      core_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_applied) begin
+      acknowledge <= 1'b1;
+    end else if (!request_synced) begin
+      acknowledge <= 1'b0;
     end
   end
 
--- a/rtl/tpg_strip.sv
+++ b/rtl/tpg_strip.sv
@@ -5,7 +5,7 @@
 module tpg_strip (
   input  logic        core_clk,
   input  logic        ring_clk,
-  // each raw reset feeds the release synchronizer as a reset and the assertion synchronizer as data
+  // each reset feeds the release synchronizer as a reset and the assertion synchronizer as data
   /* verilator lint_off SYNCASYNCNET */
   input  logic        core_rst_n,
   input  logic        ring_rst_n,
--- a/rtl/tpg_strip_control.sv
+++ b/rtl/tpg_strip_control.sv
@@ -19,8 +19,8 @@
   logic       running_q;
   logic [7:1] valid_q;
 
-  // A strobe is taken from cycle 2 after the reset release on, one cycle after the
-  // synchronized release, as the interface's first-access rule asks.
+  // A strobe is taken from cycle 2 after the release at the strip's reset pin on, one
+  // cycle after the synchronized release.
   always_ff @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
       ready <= 1'b0;
--- a/rtl/tpg_top.sv
+++ b/rtl/tpg_top.sv
@@ -110,11 +110,12 @@
     .spike_monitor     (spike_monitor)
   );
 
-  // strips
+  // Strips. Each takes the top's synchronized core reset, so that only the top's synchronizer sees the
+  // asynchronous release and every strip leaves reset on the same edge, two edges after the top.
   tpg_strip u_strip0 (
     .core_clk        (core_clk),
     .ring_clk        (ring_clk),
-    .core_rst_n      (core_rst_n),
+    .core_rst_n      (core_arst_n),
     .ring_rst_n      (ring_rst_n),
     .sample_data     (sample_data[0*52 +: 52]),
     .sample_strobe   (sample_strobe),
@@ -133,7 +134,7 @@
   tpg_strip u_strip1 (
     .core_clk        (core_clk),
     .ring_clk        (ring_clk),
-    .core_rst_n      (core_rst_n),
+    .core_rst_n      (core_arst_n),
     .ring_rst_n      (ring_rst_n),
     .sample_data     (sample_data[1*52 +: 52]),
     .sample_strobe   (sample_strobe),
@@ -152,7 +153,7 @@
   tpg_strip u_strip2 (
     .core_clk        (core_clk),
     .ring_clk        (ring_clk),
-    .core_rst_n      (core_rst_n),
+    .core_rst_n      (core_arst_n),
     .ring_rst_n      (ring_rst_n),
     .sample_data     (sample_data[2*52 +: 52]),
     .sample_strobe   (sample_strobe),
@@ -171,7 +172,7 @@
   tpg_strip u_strip3 (
     .core_clk        (core_clk),
     .ring_clk        (ring_clk),
-    .core_rst_n      (core_rst_n),
+    .core_rst_n      (core_arst_n),
     .ring_rst_n      (ring_rst_n),
     .sample_data     (sample_data[3*52 +: 52]),
     .sample_strobe   (sample_strobe),
@@ -234,6 +235,7 @@
   tpg_framer u_framer (
     .clk           (core_clk),
     .arst_n        (core_arst_n),
+    .test_mode     (test_mode),
     .bcr           (bcr),
     .strip_load    (stage_valid[9]),
     .tower_load    (stage_valid[10]),
