# Strip partition after ECO 2: the implementation's side of the sign-off
include = "signoff/tpg_strip_eco2.limits.toml"
design = "designs/tpg_strip_eco2.json"
patience = 4

# the patched copy's synthesis, and the ECO stage's database and GDS
[files]
synth = "build/eco2/tpg_strip/synth/tpg_strip.v"
def = "build/eco2/tpg_strip/final.def"
gds = "build/eco2/tpg_strip/final.gds"

# The ECO changes the routed strip of release 1.0 and nothing else of it: it adds one tie cell, which the
# node's request synchronizer and acknowledge take on their reset pins, and one AND gate by which the
# data-path reset clears the node's pending flag.
[frozen]
start = "build/tpg_strip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change (derived in runs/eco2.rst)
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Power and IR drop over the sustained workload alone, between the two figures that its run prints
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tpg_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_strip.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The strip's own port budgets, derived in the strip's constraints from the top's wires
[[timing.port]]
name = ["sample_data", "sample_strobe"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["energy", "above_threshold", "phase", "fit_valid"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk flops"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the two-flop synchronizers of the reset wrapper; the data-path core reset takes the raw reset through two flops of its own"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_transfer.request", "u_config.u_transfer.acknowledge", "u_config.u_reload.core_flag"]
reason = "the four-phase request and acknowledge of a configuration transfer, and the core-reset flag that starts a reload, each through a two-flop synchronizer; the request's synchronizer has no reset and follows the request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_transfer.holding"]
to = ["u_config.u_transfer.core_data"]
reason = "the holding register does not change while the request is high, and the core copies it on the edge at which its synchronized request rises"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs carry the chains' last flops, of either clock; in functional mode nothing reads them"
