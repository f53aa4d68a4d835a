# The strip's functional constraints with a clock-path slew limit of 50 ps, which the strip's trees miss
source constraints/tpg_strip.func.sdc
set_max_transition 0.05 -clock_path [all_clocks]
