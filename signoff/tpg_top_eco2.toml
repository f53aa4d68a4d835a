# Top level after ECO 2: the implementation's side of the sign-off
include = "signoff/tpg_top_eco2.limits.toml"
design = "designs/tpg_top_eco2.json"
patience = 4

# the patched copy's synthesis, and the ECO stage's database and GDS
[files]
synth = "build/eco2/tpg_top/synth/tpg_top.v"
def = "build/eco2/tpg_top/final.def"
gds = "build/eco2/tpg_top/final.gds"

# The ECO changes the routed top of release 1.1 and nothing else of it. Excepted are the two flops that
# delay the framer's bcr acceptance with the clock buffer beside their full leaf (the clock tree gains them),
# and the inverters of the raw core reset's path to the strips, which drive nothing once
# the strips take the synchronized reset.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new flops and their clock buffer
    "u_framer.ready[1]$_DFF_PN0_", "u_framer.ready[2]$_DFF_PN0_", "eco2_clkbuf_*",
    # removed start cells
    "rebuffer5170", "rebuffer5171", "rebuffer5173", "rebuffer5174", "rebuffer6666", "rebuffer6667"
]
reason = "ECO 2 adds the framer's two bcr delay flops and removes the buffers that carried the raw core reset to the strips"

# Size of the change (derived in runs/eco2.rst)
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The chip's grid joins the top's TopMetal2 straps where they end, at the left and right edges of the
# die: both ends of every strap, VSS at 13.78 um and VDD at 23.78 um from the bottom edge (10 and 20 um above
# the core's lower edge, a row up), then every 40 um: 39 VSS and 38 VDD straps.
# Power and IR drop are taken over the sustained workload alone.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["TopMetal2", 1.0, 23.78], ["TopMetal2", 3869.72, 23.78], ["TopMetal2", 1.0, 63.78], ["TopMetal2", 3869.72, 63.78],
    ["TopMetal2", 1.0, 103.78], ["TopMetal2", 3869.72, 103.78], ["TopMetal2", 1.0, 143.78], ["TopMetal2", 3869.72, 143.78],
    ["TopMetal2", 1.0, 183.78], ["TopMetal2", 3869.72, 183.78], ["TopMetal2", 1.0, 223.78], ["TopMetal2", 3869.72, 223.78],
    ["TopMetal2", 1.0, 263.78], ["TopMetal2", 3869.72, 263.78], ["TopMetal2", 1.0, 303.78], ["TopMetal2", 3869.72, 303.78],
    ["TopMetal2", 1.0, 343.78], ["TopMetal2", 3869.72, 343.78], ["TopMetal2", 1.0, 383.78], ["TopMetal2", 3869.72, 383.78],
    ["TopMetal2", 1.0, 423.78], ["TopMetal2", 3869.72, 423.78], ["TopMetal2", 1.0, 463.78], ["TopMetal2", 3869.72, 463.78],
    ["TopMetal2", 1.0, 503.78], ["TopMetal2", 3869.72, 503.78], ["TopMetal2", 1.0, 543.78], ["TopMetal2", 3869.72, 543.78],
    ["TopMetal2", 1.0, 583.78], ["TopMetal2", 3869.72, 583.78], ["TopMetal2", 1.0, 623.78], ["TopMetal2", 3869.72, 623.78],
    ["TopMetal2", 1.0, 663.78], ["TopMetal2", 3869.72, 663.78], ["TopMetal2", 1.0, 703.78], ["TopMetal2", 3869.72, 703.78],
    ["TopMetal2", 1.0, 743.78], ["TopMetal2", 3869.72, 743.78], ["TopMetal2", 1.0, 783.78], ["TopMetal2", 3869.72, 783.78],
    ["TopMetal2", 1.0, 823.78], ["TopMetal2", 3869.72, 823.78], ["TopMetal2", 1.0, 863.78], ["TopMetal2", 3869.72, 863.78],
    ["TopMetal2", 1.0, 903.78], ["TopMetal2", 3869.72, 903.78], ["TopMetal2", 1.0, 943.78], ["TopMetal2", 3869.72, 943.78],
    ["TopMetal2", 1.0, 983.78], ["TopMetal2", 3869.72, 983.78], ["TopMetal2", 1.0, 1023.78], ["TopMetal2", 3869.72, 1023.78],
    ["TopMetal2", 1.0, 1063.78], ["TopMetal2", 3869.72, 1063.78], ["TopMetal2", 1.0, 1103.78], ["TopMetal2", 3869.72, 1103.78],
    ["TopMetal2", 1.0, 1143.78], ["TopMetal2", 3869.72, 1143.78], ["TopMetal2", 1.0, 1183.78], ["TopMetal2", 3869.72, 1183.78],
    ["TopMetal2", 1.0, 1223.78], ["TopMetal2", 3869.72, 1223.78], ["TopMetal2", 1.0, 1263.78], ["TopMetal2", 3869.72, 1263.78],
    ["TopMetal2", 1.0, 1303.78], ["TopMetal2", 3869.72, 1303.78], ["TopMetal2", 1.0, 1343.78], ["TopMetal2", 3869.72, 1343.78],
    ["TopMetal2", 1.0, 1383.78], ["TopMetal2", 3869.72, 1383.78], ["TopMetal2", 1.0, 1423.78], ["TopMetal2", 3869.72, 1423.78],
    ["TopMetal2", 1.0, 1463.78], ["TopMetal2", 3869.72, 1463.78], ["TopMetal2", 1.0, 1503.78], ["TopMetal2", 3869.72, 1503.78]
]
sources.VSS = [
    ["TopMetal2", 1.0, 13.78], ["TopMetal2", 3869.72, 13.78], ["TopMetal2", 1.0, 53.78], ["TopMetal2", 3869.72, 53.78],
    ["TopMetal2", 1.0, 93.78], ["TopMetal2", 3869.72, 93.78], ["TopMetal2", 1.0, 133.78], ["TopMetal2", 3869.72, 133.78],
    ["TopMetal2", 1.0, 173.78], ["TopMetal2", 3869.72, 173.78], ["TopMetal2", 1.0, 213.78], ["TopMetal2", 3869.72, 213.78],
    ["TopMetal2", 1.0, 253.78], ["TopMetal2", 3869.72, 253.78], ["TopMetal2", 1.0, 293.78], ["TopMetal2", 3869.72, 293.78],
    ["TopMetal2", 1.0, 333.78], ["TopMetal2", 3869.72, 333.78], ["TopMetal2", 1.0, 373.78], ["TopMetal2", 3869.72, 373.78],
    ["TopMetal2", 1.0, 413.78], ["TopMetal2", 3869.72, 413.78], ["TopMetal2", 1.0, 453.78], ["TopMetal2", 3869.72, 453.78],
    ["TopMetal2", 1.0, 493.78], ["TopMetal2", 3869.72, 493.78], ["TopMetal2", 1.0, 533.78], ["TopMetal2", 3869.72, 533.78],
    ["TopMetal2", 1.0, 573.78], ["TopMetal2", 3869.72, 573.78], ["TopMetal2", 1.0, 613.78], ["TopMetal2", 3869.72, 613.78],
    ["TopMetal2", 1.0, 653.78], ["TopMetal2", 3869.72, 653.78], ["TopMetal2", 1.0, 693.78], ["TopMetal2", 3869.72, 693.78],
    ["TopMetal2", 1.0, 733.78], ["TopMetal2", 3869.72, 733.78], ["TopMetal2", 1.0, 773.78], ["TopMetal2", 3869.72, 773.78],
    ["TopMetal2", 1.0, 813.78], ["TopMetal2", 3869.72, 813.78], ["TopMetal2", 1.0, 853.78], ["TopMetal2", 3869.72, 853.78],
    ["TopMetal2", 1.0, 893.78], ["TopMetal2", 3869.72, 893.78], ["TopMetal2", 1.0, 933.78], ["TopMetal2", 3869.72, 933.78],
    ["TopMetal2", 1.0, 973.78], ["TopMetal2", 3869.72, 973.78], ["TopMetal2", 1.0, 1013.78], ["TopMetal2", 3869.72, 1013.78],
    ["TopMetal2", 1.0, 1053.78], ["TopMetal2", 3869.72, 1053.78], ["TopMetal2", 1.0, 1093.78], ["TopMetal2", 3869.72, 1093.78],
    ["TopMetal2", 1.0, 1133.78], ["TopMetal2", 3869.72, 1133.78], ["TopMetal2", 1.0, 1173.78], ["TopMetal2", 3869.72, 1173.78],
    ["TopMetal2", 1.0, 1213.78], ["TopMetal2", 3869.72, 1213.78], ["TopMetal2", 1.0, 1253.78], ["TopMetal2", 3869.72, 1253.78],
    ["TopMetal2", 1.0, 1293.78], ["TopMetal2", 3869.72, 1293.78], ["TopMetal2", 1.0, 1333.78], ["TopMetal2", 3869.72, 1333.78],
    ["TopMetal2", 1.0, 1373.78], ["TopMetal2", 3869.72, 1373.78], ["TopMetal2", 1.0, 1413.78], ["TopMetal2", 3869.72, 1413.78],
    ["TopMetal2", 1.0, 1453.78], ["TopMetal2", 3869.72, 1453.78], ["TopMetal2", 1.0, 1493.78], ["TopMetal2", 3869.72, 1493.78],
    ["TopMetal2", 1.0, 1533.78], ["TopMetal2", 3869.72, 1533.78]
]

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/tpg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/tpg_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tpg_strip"
# the strip's whole run that make signoff writes: its verdict for the levels check, its power for the top's
report = "build/signoff/tpg_strip_eco2/report.json"
lef = "build/eco2/strip_views/tpg_strip.lef"
gds = "build/eco2/tpg_strip/final.gds"
lib = { slow = "build/eco2/strip_views/tpg_strip.slow.lib", typical = "build/eco2/strip_views/tpg_strip.typ.lib", fast = "build/eco2/strip_views/tpg_strip.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; the RTL declares the scan ports and ties the top's scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk flops"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_strip0.ring_rst_n", "u_strip1.ring_rst_n", "u_strip2.ring_rst_n", "u_strip3.ring_rst_n"]
modes = ["func"]
reason = "each strip synchronizes the raw ring reset itself, which the strip's own sign-off checks under the reset scheme; the strips' core reset pins take the top's synchronized core reset, a core_clk path"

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
