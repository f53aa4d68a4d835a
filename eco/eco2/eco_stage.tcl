# ECO 2 on a routed level: the level's edits with every start cell locked, then repair and a new route of
# the touched nets only
source flow/lib.tcl

read_db $::env(START_ODB)
read_libraries
read_constraints
refuse_withdrawn
bar_cells
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::tech_rcx_rules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco2: net $name is not in the database" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco2: cell $name is not in the database" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change lose their wires, and are routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

set added {}
proc add_cell {master_name name x y connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco2: $master_name has no pin $pin" }
        $iterm connect $net
        touch $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $name
    puts "eco2: added $master_name $name"
    return $inst
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# Reset pins that keep through the core reset: one tie cell beside the flops drives them.
proc tie_reset_pins {tie_name flop_names} {
    set x 0
    set y 0
    foreach name $flop_names {
        lassign [center [find_inst $name]] fx fy
        incr x $fx
        incr y $fy
    }
    set count [llength $flop_names]
    set net [new_net ${tie_name}_net]
    add_cell sg13g2_tiehi $tie_name [expr {$x / $count}] [expr {$y / $count}] [list L_HI $net]
    foreach name $flop_names {
        move_pin [[find_inst $name] findITerm RESET_B] $net
    }
}

# Nets of a signal's buffer tree, with their polarity, through buffers and inverters
proc buffer_tree {root} {
    set tree [dict create [$root getName] 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next_parity $parity
            } elseif {[string match sg13g2_inv_* $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                set out_net [$output getNet]
                if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $tree [$out_net getName]]} {
                    dict set tree [$out_net getName] $next_parity
                    lappend queue $out_net $next_parity
                }
            }
        }
    }
    return $tree
}

# The net of a tree, of the root's own polarity, whose driver stands nearest to a point
proc nearest_in_tree {tree point} {
    set best ""
    set best_distance ""
    dict for {name parity} $tree {
        if {$parity != 0} continue
        set driver [[find_net $name] getFirstOutput]
        if {$driver eq "NULL"} continue
        set d [distance [center [$driver getInst]] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# A flop that the data-path reset clears as well: an AND of its D input with that reset, beside the flop, on
# the net of the reset's buffer tree, of the reset's polarity, whose driver stands nearest to it
proc clear_on_data_path_reset {flop_name reset_mux_name prefix} {
    set flop [find_inst $flop_name]
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    lassign [center $flop] fx fy
    set tree [buffer_tree [[[find_inst $reset_mux_name] findITerm X] getNet]]
    lassign [nearest_in_tree $tree [list $fx $fy]] reset_name reset_distance
    puts [format "eco2: %s from %s, driver %.1f um away" $flop_name $reset_name \
        [expr {double($reset_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    set gated [new_net ${prefix}_d]
    add_cell sg13g2_and2_1 ${prefix}_gate $fx $fy [list A $d_net B [find_net $reset_name] X $gated]
    move_pin $d_pin $gated
}

# Start placement, to lock it around the legalization and to count what moved
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# At the top, nets into the strips keep to Metal5 and up, as in the global route stage.
set strip_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend strip_nets [$net getName] }
    }
}
if {[llength $strip_nets]} {
    route_nets_on_layers Metal5-$::env(MAX_ROUTING_LAYER) [get_nets [lsort -unique $strip_nets]]
}

remove_fillers
global_route -start_incremental -allow_congestion

# The level's own edits
set removed {}
set scan_after {}
source $::env(EDITS_TCL)
global_connect
puts "eco2: cells added: [join $added {, }]"
puts "eco2: cells removed: [join $removed {, }]"

# Only the new cells move: every start cell is locked through the legalization and the repairs' placement.
proc lock_start {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $status [$inst getName]] 0]
        }
    }
}
# Repairs may size and buffer only the new cells and the touched nets.
proc hold_start {on} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} { $inst setDoNotTouch $on }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $::touched [$net getName]] &&
            ![string match eco2_* [$net getName]]} { $net setDoNotTouch $on }
    }
}
hold_start 1

lock_start $start_status
detailed_placement
check_placement -verbose

estimate_parasitics -placement
limit_slew
repair_design
detailed_placement
read_constraints
foreach corner $::corners {
    puts [format "patched, placed, %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::reports/eco2_placed.paths.txt
unlock_start $start_status
check_placement -verbose

# Routes of the touched nets and of every net on a new cell
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
record_setting eco2_cells "[llength $added] added, [llength $removed] removed, [dict size $touched] nets touched"
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 0]
detailed_route {*}$route_args -output_drc $::reports/eco2_route.drc.rpt -verbose 1
set violations [check_antennas -report_file $::reports/eco2_route.antenna.rpt]
if {$violations > 0} {
    lock_start $start_status
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    unlock_start $start_status
    detailed_route {*}$route_args -output_drc $::reports/eco2_route.drc.rpt -verbose 1
}

# Last setup and hold on extracted wires, in both modes
extract_for_timing
foreach mode {func shift} {
    if {$mode eq "shift"} { read_shift_constraints }
    limit_slew
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "routed ECO, %s mode: setup %.3f ns, hold %.3f ns" $mode $setup $hold]
    record_setting eco2_routed_$mode [format "setup %.3f hold %.3f" $setup $hold]
    if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
        lock_start $start_status
        repair_on_routes $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $route_args
        unlock_start $start_status
        puts [format "after repair, %s mode: setup %.3f ns, hold %.3f ns" $mode [worst_slack -max] [worst_slack -min]]
    }
}
read_constraints

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
detailed_route {*}$route_args -output_drc $::reports/eco2_final.drc.rpt -verbose 1
set markers [count_route_markers $::reports/eco2_final.drc.rpt]
if {$markers eq ""} { set markers [llength [regexp -all -inline {violation type:} [read [open $::reports/eco2_final.drc.rpt]]]] }
set antennas [check_antennas -report_file $::reports/eco2_final.antenna.rpt]
set opens [count_wiring_faults]
record_setting eco2_final_route "markers $markers antennas $antennas wiring_faults $opens"

# What moved, for the run record
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} continue
    lassign [dict get $start_status $name] status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
record_setting eco2_start_cells_moved $moved
puts "eco2: route markers $markers, antennas $antennas, wiring faults $opens, start cells moved $moved"

# The scan chains with the new flops, each after the flop that it follows in its chain, and each chain's
# length counted again
set chains_in [open $::env(START_CHAINS)]
set chains_out [open $::reports/scan_chains.txt w]
set length 0
while {[gets $chains_in line] >= 0} {
    set words [split $line]
    if {[lindex $words 0] eq "chain" && [lindex $words 2] eq "in"} { set length 0 }
    if {[lindex $words 0] eq "chain" && [lindex $words 2] eq "out"} {
        regsub {length [0-9]+} $line "length $length" line
    }
    puts $chains_out $line
    if {[lindex $words 0] eq "flop"} { incr length }
    if {[lindex $words 0] eq "flop"} {
        set name [lindex $words 1]
        while {[dict exists $scan_after $name]} {
            set name [dict get $scan_after $name]
            puts $chains_out "flop $name [lindex $words 2]"
            incr length
        }
    }
}
close $chains_in
close $chains_out

hold_start 0
global_connect
write_db $::results/final.odb
write_def $::results/final.def
write_verilog $::results/final.v

extract_for_timing
report_stage final
set handle [open $::reports/final.summary.txt w]
foreach corner $::corners {
    puts $handle [format "%s setup %.3f ns tns %.3f ns hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/final.drv.txt
read_shift_constraints
foreach corner $::corners {
    puts $handle [format "%s shift mode hold %.3f ns" $corner [worst_slack -min -corner $corner]]
}
read_constraints
puts $handle "route markers $markers antennas $antennas wiring faults $opens"
puts $handle "cells added [llength $added], removed [llength $removed], start cells moved $moved"
close $handle
puts [read [open $::reports/final.summary.txt]]
