# Clock trees of one level, one mode and one corner a session: insertion delay and skew at the registers,
# slew on every pin of the tree against the constraints' clock-path limit, and a failure where no tree is built
# The environment names the inputs: NETLIST, TOP, SPEF, LIBERTY, SDC, MODE, CORNER, REPORT and CLOCK_TREE
# (1 once the layout has its trees). Run with -threads 4.
# Seen to fail: tests/cases/clock_tree/README.rst

foreach name {NETLIST TOP SPEF LIBERTY SDC MODE CORNER REPORT CLOCK_TREE} {
    if {![info exists ::env($name)]} {
        puts "FAIL  clock tree: $name is not set"
        exit 1
    }
}
set label "$::env(TOP) $::env(MODE) $::env(CORNER)"
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(LIBERTY) $::env(SDC)] {
    if {![file isfile $file]} {
        puts "FAIL  clock tree $label: $file is missing"
        exit 1
    }
}

foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock-path slew limits, as the constraints set them
set limits {}
set written [file rootname $::env(REPORT)].sdc
write_sdc $written
set handle [open $written]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_transition\s.*-clock_path\s.*?([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
        foreach name $names { dict set limits $name $value }
    }
}
close $handle

proc cell_kind {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name [get_property $lib_cell name]
    if {[string match sg13g2_*lgcp_* $name]} { return gate }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} { return buffer }
    return sink
}

# Walk each clock's network from its port: buffers and inverters, clock gates, and the pins that it ends on
set handle [open $::env(REPORT) w]
puts $handle "clock trees of $::env(TOP), mode $::env(MODE), corner $::env(CORNER)"
set failures 0
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set pending {}
    # a port's net carries the port's name
    foreach source [get_property $clock sources] { lappend pending [list [get_nets [get_full_name $source]] 0] }
    set buffers 0
    set gates 0
    set sinks {}
    set direct {}
    set tree_pins {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net buffered
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set key [get_full_name $load]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend tree_pins $load
            set cell [get_cells -of_objects $load]
            set kind [cell_kind $cell]
            if {$kind eq "sink"} {
                lappend sinks $load
                if {!$buffered} { lappend direct $key }
                continue
            }
            # a gate passes the clock from CLK alone; its enable is data
            if {$kind eq "gate" && [get_property $load lib_pin_name] ne "CLK"} continue
            if {$kind eq "gate"} { incr gates } else { incr buffers }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree_pins $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} { lappend pending [list $next [expr {$buffered || $kind eq "buffer"}]] }
            }
        }
    }

    # Latency of the rising edge at each sink, midway between early and late
    set latencies {}
    set macro_pins 0
    foreach sink $sinks {
        set cell [get_cells -of_objects $sink]
        # SRAMs and hardened blocks: their own trees lie inside, past the pin
        if {[get_property [get_lib_cells -of_objects $cell] area] > 1000.0} {
            incr macro_pins
            continue
        }
        set early [get_property $sink arrival_min_rise]
        set late [get_property $sink arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} continue
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }

    if {![llength $latencies]} {
        puts "FAIL  clock tree $label: $name reaches no register"
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set summary [format "%s: %d registers and %d macro pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, %d buffers and inverters, %d gates, slew up to %.3f ns at %s" \
        $name [llength $latencies] $macro_pins $low $high $mean [expr {$high - $low}] $buffers $gates $worst_slew $worst_pin]
    puts $handle $summary
    foreach pin [lrange $direct 0 19] { puts $handle "  no buffer above $pin" }

    if {!$buffers || [llength $direct]} {
        puts "FAIL  clock tree $label: $name has no built tree, [llength $direct] of [llength $sinks] sinks hang on the port or a gate without a buffer"
        incr failures
    } else {
        puts "PASS  clock tree $label: $summary"
    }
    if {[dict exists $limits $name]} {
        set limit [dict get $limits $name]
        if {$worst_slew > $limit} {
            puts [format "FAIL  clock slew %s: %s reaches %.3f ns at %s, over the constraints' %.3f ns" $label $name $worst_slew $worst_pin $limit]
            incr failures
        } else {
            puts [format "PASS  clock slew %s: %s at most %.3f ns, within the constraints' %.3f ns" $label $name $worst_slew $limit]
        }
    } else {
        puts [format "N/A   clock slew %s: the constraints set no clock-path limit for %s (set_max_transition -clock_path), worst %.3f ns" $label $name $worst_slew]
    }
}
close $handle
exit [expr {$failures ? 1 : 0}]
