--- a/model/tpg_model_pkg.sv
+++ b/model/tpg_model_pkg.sv
@@ -10,6 +10,10 @@
   localparam int ZERO_PHASE_BIN     = 64;
   localparam int ENERGY_MAX         = 4095;
 
+  // SPIKE_FRACTION holds f in bits 7:0 and MONITOR in bit 8
+  localparam int FRACTION_BITS      = 9;
+  localparam int MONITOR_BIT        = 8;
+
   typedef bit [95:0] trigger_word_t;
   typedef bit [63:0] weight_set_t;
 
@@ -36,6 +40,9 @@
     CORNER_SPIKE_BOUNDARY,
     CORNER_PROTECTED,
     CORNER_TOWER_TIE,
+    CORNER_SPIKE_KEPT,
+    CORNER_KEPT_TOWER_TIME,
+    CORNER_MONITOR_BELOW,
     CORNER_COUNT
   } corner_t;
 
@@ -122,6 +129,11 @@
     return (strip_distance >= -1) && (strip_distance <= 1) && (crystal_distance >= -1) && (crystal_distance <= 1);
   endfunction
 
+  // A write keeps the register's own bits
+  function automatic int spike_fraction_written(bit [63:0] data);
+    return int'(data[FRACTION_BITS-1:0]);
+  endfunction
+
   function automatic bit [31:0] beat_of(trigger_word_t word, int beat);
     return word[32*beat +: 32];
   endfunction
@@ -160,6 +172,7 @@
     int pedestal[CHANNELS][2];
     int threshold[CHANNELS];
     int fraction;
+    bit monitor;
 
     // fit state
     int window_x[CHANNELS][WINDOW];
@@ -189,6 +202,7 @@
         threshold[channel] = 0;
       end
       fraction = 0;
+      monitor = 1'b0;
       foreach (corner_count[corner])
         corner_count[corner] = 0;
       reset_state();
@@ -214,6 +228,7 @@
       copy.pedestal = pedestal;
       copy.threshold = threshold;
       copy.fraction = fraction;
+      copy.monitor = monitor;
       copy.window_x = window_x;
       copy.window_gain = window_gain;
       copy.bin_previous = bin_previous;
@@ -227,6 +242,8 @@
     function bit same_state(tpg_model other);
       if (pedestal != other.pedestal || threshold != other.threshold || fraction != other.fraction)
         return 1'b0;
+      if (monitor != other.monitor)
+        return 1'b0;
       if (window_x != other.window_x || window_gain != other.window_gain)
         return 1'b0;
       if (bin_previous != other.bin_previous || bin_before_previous != other.bin_before_previous)
@@ -252,6 +269,16 @@
       return memory.content[key];
     endfunction
 
+    // f and MONITOR reach the core copy in one transfer
+    function void load_spike_fraction(int value);
+      fraction = value & 'hFF;
+      monitor = value[MONITOR_BIT];
+    endfunction
+
+    function int spike_fraction();
+      return fraction | (int'(monitor) << MONITOR_BIT);
+    endfunction
+
     function void count(corner_t corner);
       corner_count[corner]++;
     endfunction
@@ -357,6 +384,8 @@
       int tower_time;
       int largest;
       int largest_count;
+      int largest_channel;
+      bit zeroed;
       bit [15:0] spike_flags;
       trigger_word_t result;
 
@@ -367,10 +396,16 @@
             neighbour_sum[channel] += energy[other];
         end
         spike[channel] = above[channel] && (256 * neighbour_sum[channel] < fraction * energy[channel]);
-        filtered[channel] = (above[channel] && !spike[channel]) ? energy[channel] : 0;
+        zeroed = spike[channel] && !monitor;
+        filtered[channel] = (above[channel] && !zeroed) ? energy[channel] : 0;
         spike_flags[channel] = spike[channel];
         if (spike[channel])
           count(CORNER_SPIKE);
+        if (spike[channel] && monitor)
+          count(CORNER_SPIKE_KEPT);
+        if (monitor && !above[channel] && energy[channel] > 0
+            && 256 * neighbour_sum[channel] < fraction * energy[channel])
+          count(CORNER_MONITOR_BELOW);
         if (above[channel] && fraction > 0 && 256 * neighbour_sum[channel] == fraction * energy[channel])
           count(CORNER_SPIKE_BOUNDARY);
         if (above[channel] && fraction > 0 && !spike[channel] && neighbour_sum[channel] > 0) begin
@@ -397,17 +432,21 @@
       tower_time = ZERO_PHASE_BIN;
       largest = 0;
       largest_count = 0;
+      largest_channel = -1;
       for (int channel = 0; channel < CHANNELS; channel++) begin
         if (filtered[channel] > largest) begin
           largest = filtered[channel];
           tower_time = bin[channel];
           largest_count = 1;
+          largest_channel = channel;
         end else if (filtered[channel] == largest && largest > 0) begin
           largest_count++;
         end
       end
       if (largest_count > 1)
         count(CORNER_TOWER_TIE);
+      if (largest_channel >= 0 && spike[largest_channel] && tower_time != ZERO_PHASE_BIN)
+        count(CORNER_KEPT_TOWER_TIME);
 
       result = '0;
       result[13:0]   = strip_sum[0][13:0];
