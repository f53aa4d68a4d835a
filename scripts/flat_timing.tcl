# Flat timing of the top with its four strips, one mode and one corner a session
# The environment names the inputs: TOP_NETLIST, STRIP_NETLIST, TOP_SPEF, STRIP_SPEF, LIBERTY, SDC, MODE,
# CORNER, REPORT, and CLOCK_TREE (1 once the layouts have their clock trees). Run with -threads 4.
# Seen to fail: tests/cases/flat_timing/README.rst

foreach name {TOP_NETLIST STRIP_NETLIST TOP_SPEF STRIP_SPEF LIBERTY SDC MODE CORNER REPORT CLOCK_TREE} {
    if {![info exists ::env($name)]} {
        puts "FAIL  flat timing: $name is not set"
        exit 1
    }
}
set label "$::env(MODE) $::env(CORNER)"
foreach file [concat $::env(TOP_NETLIST) $::env(STRIP_NETLIST) $::env(TOP_SPEF) $::env(STRIP_SPEF) $::env(LIBERTY) $::env(SDC)] {
    if {![file isfile $file]} {
        puts "FAIL  flat timing $label: $file is missing"
        exit 1
    }
}

# The strips come in as their netlists, so no timing view of the strip is read.
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(STRIP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tpg_top

set strips [lsort [lmap cell [get_cells -filter "ref_name == tpg_strip" *] { get_full_name $cell }]]
if {$strips ne {u_strip0 u_strip1 u_strip2 u_strip3}} {
    puts "FAIL  flat timing $label: strips found are '$strips', not u_strip0 to u_strip3"
    exit 1
}

# Parasitics of the top, then of each strip under its instance
read_spef $::env(TOP_SPEF)
foreach strip $strips { read_spef -path $strip $::env(STRIP_SPEF) }

# The port budgets follow the mean clock arrival once the trees are built.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Results
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set handle [open $::env(REPORT) w]
puts $handle "flat timing, mode $::env(MODE), corner $::env(CORNER), clock trees [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $handle [format "worst setup slack %.3f ns, total %.3f ns; worst hold slack %.3f ns, total %.3f ns" \
    [sta::time_sta_ui $setup] $setup_tns [sta::time_sta_ui $hold] $hold_tns]
close $handle
report_parasitic_annotation >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(REPORT)
# paths that cross a strip's boundary, which neither level's own timing sees whole
foreach strip $strips {
    report_checks -path_delay max -through [get_pins $strip/*] -digits 3 >> $::env(REPORT)
    report_checks -path_delay min -through [get_pins $strip/*] -digits 3 >> $::env(REPORT)
}

set failures 0
foreach {kind slack} [list setup $setup hold $hold] {
    set value [sta::time_sta_ui $slack]
    if {$value > 1e6} {
        puts "FAIL  flat timing $label: no $kind path was timed"
        incr failures
    } elseif {$value < 0} {
        puts [format "FAIL  flat timing %s: worst %s slack %.3f ns" $label $kind $value]
        incr failures
    } else {
        puts [format "PASS  flat timing %s: worst %s slack %.3f ns" $label $kind $value]
    }
}
puts "flat timing $label: paths in $::env(REPORT)"
exit [expr {$failures ? 1 : 0}]
