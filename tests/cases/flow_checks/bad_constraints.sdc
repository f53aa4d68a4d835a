# Bad constraints for the CI gate: the strip's own, then ring_clk deleted and a port name that matches nothing
set tpg_mode func
source constraints/tpg_strip.sdc
delete_clock [get_clocks ring_clk]
set_input_delay -clock core_clk 1.0 [get_ports sample_dta*]
