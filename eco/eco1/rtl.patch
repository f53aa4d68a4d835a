--- a/rtl/tpg_spike_filter.sv
+++ b/rtl/tpg_spike_filter.sv
@@ -1,7 +1,8 @@
 // Spike filter
 // Each crystal's in-tower neighbour sum is built from the unthresholded energies and registered. A crystal
 // above its threshold is a spike when 256 times that sum is below f times its own energy. The registered
-// result keeps the energy of every crystal that is above threshold and no spike, and zero for the rest.
+// result keeps the energy of every crystal that is above threshold and not zeroed as a spike, and zero for the
+// rest. With monitor set, spikes are flagged but not zeroed.
 module tpg_spike_filter
   import tpg_pkg::*;
 (
@@ -10,6 +11,7 @@
   input  logic [CHANNELS*ENERGY_BITS-1:0]    energy,
   input  logic [CHANNELS-1:0]                above,
   input  logic [FRACTION_BITS-1:0]           spike_fraction,
+  input  logic                               monitor,
   output logic [CHANNELS*ENERGY_BITS-1:0]    filtered,
   output logic [CHANNELS-1:0]                spike
 );
@@ -82,13 +84,15 @@
         logic [PRODUCT_BITS-1:0] product;
         logic [SCALED_BITS-1:0]  scaled;
         logic                    is_spike;
+        logic                    is_zeroed;
 
         product  = PRODUCT_BITS'(spike_fraction) * PRODUCT_BITS'(crystal[s][j]);
         scaled   = {neighbour_q[s][j], 8'd0};
-        is_spike = above[J*s+j] && (scaled < SCALED_BITS'(product));
+        is_spike  = above[J*s+j] && (scaled < SCALED_BITS'(product));
+        is_zeroed = is_spike && !monitor;
 
         spike_next[J*s+j] = is_spike;
-        filtered_next[(J*s+j)*ENERGY_BITS +: ENERGY_BITS] = (above[J*s+j] && !is_spike) ? crystal[s][j] : '0;
+        filtered_next[(J*s+j)*ENERGY_BITS +: ENERGY_BITS] = (above[J*s+j] && !is_zeroed) ? crystal[s][j] : '0;
       end
     end
   end
--- a/rtl/tpg_top.sv
+++ b/rtl/tpg_top.sv
@@ -48,6 +48,7 @@
   logic [CHANNELS-1:0]                above;
   logic [11:7]                        stage_valid;
   logic [FRACTION_BITS-1:0]           spike_fraction;
+  logic                               spike_monitor;
   logic [CHANNELS*ENERGY_BITS-1:0]    filtered;
   logic [CHANNELS-1:0]                spike;
   logic [STRIPS*STRIP_SUM_BITS-1:0]   strip_sum;
@@ -105,7 +106,8 @@
     .core_srst_n       (core_srst_n),
     .scan_en           (scan_en),
     .fraction_boundary (fraction_boundary),
-    .spike_fraction    (spike_fraction)
+    .spike_fraction    (spike_fraction),
+    .spike_monitor     (spike_monitor)
   );
 
   // strips
@@ -210,6 +212,7 @@
     .energy         (energy),
     .above          (above),
     .spike_fraction (spike_fraction),
+    .monitor        (spike_monitor),
     .filtered       (filtered),
     .spike          (spike)
   );
--- a/rtl/tpg_top_config.sv
+++ b/rtl/tpg_top_config.sv
@@ -1,6 +1,7 @@
 // Configuration registers of the top
-// The top's node (hop 0) holds STATUS and SPIKE_FRACTION. The core copy of the spike fraction changes on the
-// edge at which the top input register takes a fit, so every word uses one value throughout.
+// The top's node (hop 0) holds STATUS and SPIKE_FRACTION, whose bit 8 is MONITOR. The core copies of the
+// spike fraction and MONITOR change together on the edge at which the top input register takes a fit, so
+// every word uses one write's values throughout.
 module tpg_top_config (
   input  logic       ring_clk,
   input  logic       ring_arst_n,
@@ -11,17 +12,20 @@
   input  logic       core_srst_n,
   input  logic       scan_en,
   input  logic       fraction_boundary,
-  output logic [7:0] spike_fraction
+  output logic [7:0] spike_fraction,
+  output logic       spike_monitor
 );
 
-  // transfer word: mark, fraction
-  localparam int TRANSFER_BITS = 9;
+  // Transfer word: MONITOR, mark, fraction. MONITOR sits above the mark so that the release 1.0 registers
+  // keep their bit positions.
+  localparam int TRANSFER_BITS = 10;
   localparam int MARK_BIT      = 8;
+  localparam int MONITOR_BIT   = 9;
 
   logic [11:0] address;
-  logic [7:0]  write_data;
+  logic [8:0]  write_data;
   logic        write_strobe;
-  logic [7:0]  read_data;
+  logic [8:0]  read_data;
   logic        read_valid;
   logic        write_taken;
   logic        write_busy;
@@ -45,10 +49,10 @@
 
   logic        shadow_enable;
   logic        shadow_clk;
-  logic [7:0]  fraction_shadow;
+  logic [8:0]  fraction_shadow;
   logic        core_clk_gated;
 
-  tpg_ring_node #(.DATA_BITS(8)) u_node (
+  tpg_ring_node #(.DATA_BITS(9)) u_node (
     .clk          (ring_clk),
     .arst_n       (ring_arst_n),
     .scan_en      (scan_en),
@@ -73,7 +77,7 @@
   assign read_valid     = is_status || is_fraction;
 
   always_comb begin
-    read_data = 8'd0;
+    read_data = 9'd0;
     if (is_status) begin
       read_data[2:0] = {transfer_open, reload_busy, core_reset_seen};
     end else if (is_fraction) begin
@@ -93,7 +97,7 @@
 
   always_ff @(posedge shadow_clk or negedge ring_arst_n) begin
     if (!ring_arst_n) begin
-      fraction_shadow <= 8'd0;
+      fraction_shadow <= 9'd0;
     end else begin
       fraction_shadow <= write_data;
     end
@@ -118,7 +122,8 @@
   assign reload_first = (reload_index == '0);
 
   assign transfer_start = shadow_enable || reload_start;
-  assign transfer_data  = reload_busy ? {reload_first, fraction_shadow} : {1'b0, write_data};
+  assign transfer_data  = reload_busy ? {fraction_shadow[8], reload_first, fraction_shadow[7:0]}
+                                      : {write_data[8], 1'b0, write_data[7:0]};
 
   tpg_ring_transfer #(.WIDTH(TRANSFER_BITS)) u_transfer (
     .ring_clk     (ring_clk),
@@ -148,8 +153,10 @@
   always_ff @(posedge core_clk_gated or negedge core_arst_n) begin
     if (!core_arst_n) begin
       spike_fraction <= 8'd0;
+      spike_monitor  <= 1'b0;
     end else begin
       spike_fraction <= core_data[7:0];
+      spike_monitor  <= core_data[MONITOR_BIT];
     end
   end
 
