--- a/constraints/tpg_top.func.sdc
+++ b/constraints/tpg_top.func.sdc
@@ -1,3 +1,3 @@
 # Top level, functional mode
 set tpg_mode func
-source constraints/tpg_top.sdc
+source build/eco2/src/constraints/tpg_top.sdc
--- a/constraints/tpg_top.sdc
+++ b/constraints/tpg_top.sdc
@@ -86,15 +86,16 @@
 
 # Resets
 # Both resets are asserted asynchronously and released through two-flop synchronizers, so beside the usual
-# input budget each gets a bound without clock latency, and no hold check. The core reset runs from the left
-# edge across the band to the synchronizers of all four strips, about 2.2 ns of buffered wire to strip 3. Its
-# bound is two core periods: the reset's minimum length is four core cycles, so every synchronizer still sees
-# it for at least two edges. The ring reset keeps one ring period.
+# input budget each gets a bound without clock latency, and no hold check. The core reset's port reaches only
+# the top's synchronizer, at the left edge, and the strips take the synchronized reset, which is timed as a
+# core_clk path to their synchronizers. The bound is one core period: the interface counts the first access
+# from the first edge at which core_rst_n is high at the port, so a release within the port's budget must
+# reach the synchronizer before that edge. The ring reset keeps one ring period.
 set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
 set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
 set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports ring_rst_n]
 set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
-set_max_delay -ignore_clock_latency [expr {2.0 * $core_period}] -from [get_ports core_rst_n]
+set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
 set_false_path -hold -from [get_ports core_rst_n]
 set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
 set_false_path -hold -from [get_ports ring_rst_n]
--- a/constraints/tpg_top.shift.sdc
+++ b/constraints/tpg_top.shift.sdc
@@ -1,3 +1,3 @@
 # Top level, scan shift at 25 MHz
 set tpg_mode shift
-source constraints/tpg_top.sdc
+source build/eco2/src/constraints/tpg_top.sdc
