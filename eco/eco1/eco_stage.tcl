# ECO 1 on the routed top of release 1.0: the patch's cells and connections, placed with every start cell
# locked, stitched into the top's first chain, repaired and routed again where touched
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

source $::env(PATCH_TCL)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: net $name is not in the database" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: cell $name is not in the database" }
    return $inst
}

# Nets whose pins change lose their wires, and are routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Start placement, to lock it around the legalization and to count what moved
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# Nets into the strips keep to Metal5 and up, as in the global route stage, in case the router takes one
# up again beside a touched net.
set strip_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend strip_nets [$net getName] }
    }
}
route_nets_on_layers Metal5-$::env(MAX_ROUTING_LAYER) [get_nets [lsort -unique $strip_nets]]

# Fill goes for the edit and comes back after it. The incremental route takes the congestion that it meets
# rather than route the neighbours of the touched nets again.
remove_fillers
global_route -start_incremental -allow_congestion

# Start cells that drive nothing after the patch
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}

# New nets and cells
foreach name $eco_nets {
    if {[$block findNet $name] eq "NULL"} { odb::dbNet_create $block $name }
}
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name connections x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "patch: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: $master_name has no pin $pin" }
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}

# Start pins that move to new nets
foreach entry $eco_rewire {
    lassign $entry name pin old_name new_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} { error "patch: $name/$pin is not on $old_name" }
    $iterm disconnect
    $iterm connect [find_net $new_name]
    touch $old
    touch [find_net $new_name]
}

# Scan: each new flop takes its sibling's place in front of the next element of the chain. The scan path
# from the sibling's output may pass buffers and delay cells, which the new flop then follows.
proc scan_successor {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([string match sg13g2_dllrq_* $master] && $pin eq "D")} { return $iterm }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return NULL
}
foreach entry $eco_scan {
    lassign $entry name sibling_name
    set flop [find_inst $name]
    set sibling [find_inst $sibling_name]
    set next [scan_successor [[$sibling findITerm Q] getNet]]
    if {$next eq "NULL"} { error "scan: no chain element after $sibling_name" }
    set path [$next getNet]
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $path
    [$flop findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    touch $path
    touch [[$flop findITerm Q] getNet]
    touch [[$sibling findITerm SCE] getNet]
    puts "scan: $name after $sibling_name, before [[$next getInst] getName]"
}
global_connect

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
# Repairs may size and buffer only the new cells and the touched nets: the rest of the start is left as it
# was signed off, slews over the flow's own tighter limit included.
proc hold_start {on} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} { $inst setDoNotTouch $on }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $::touched [$net getName]] &&
            ![string match eco1_* [$net getName]]} { $net setDoNotTouch $on }
    }
}
hold_start 1

lock_start $start_status
detailed_placement
check_placement -verbose

# Limits on the new nets first (the monitor bit reaches 16 crystals along the band), on placement
# estimates, with every start cell still locked
estimate_parasitics -placement
limit_slew
repair_design
detailed_placement
read_constraints
foreach corner $::corners {
    puts [format "patched, placed, %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::reports/eco1_placed.paths.txt
unlock_start $start_status
check_placement -verbose

# Routes of the touched nets only
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                touch $net
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
record_setting eco1_cells "[llength $eco_cells] added from the patch, [llength $eco_removed] removed, [dict size $touched] nets touched"
# The touched nets start with a few hundred markers. The router's clean-up after its first pass clears them;
# its later passes ripped up the strips' pin nets around them and diverged (55,000 markers after four).
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 0]
detailed_route {*}$route_args -output_drc $::reports/eco1_route.drc.rpt -verbose 1
set violations [check_antennas -report_file $::reports/eco1_route.antenna.rpt]
if {$violations > 0} {
    lock_start $start_status
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    unlock_start $start_status
    detailed_route {*}$route_args -output_drc $::reports/eco1_route.drc.rpt -verbose 1
}

# Last setup and hold on extracted wires, in both modes
extract_for_timing
foreach mode {func shift} {
    if {$mode eq "shift"} { read_shift_constraints }
    limit_slew
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "routed ECO, %s mode: setup %.3f ns, hold %.3f ns" $mode $setup $hold]
    record_setting eco1_routed_$mode [format "setup %.3f hold %.3f" $setup $hold]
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
detailed_route {*}$route_args -output_drc $::reports/eco1_final.drc.rpt -verbose 1
set markers [count_route_markers $::reports/eco1_final.drc.rpt]
if {$markers eq ""} { set markers [llength [regexp -all -inline {violation type:} [read [open $::reports/eco1_final.drc.rpt]]]] }
set antennas [check_antennas -report_file $::reports/eco1_final.antenna.rpt]
set opens [count_wiring_faults]
record_setting eco1_final_route "markers $markers antennas $antennas wiring_faults $opens"

# What moved, for the run record
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} continue
    lassign [dict get $start_status $name] status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
record_setting eco1_start_cells_moved $moved
puts "eco1: route markers $markers, antennas $antennas, wiring faults $opens, start cells moved $moved"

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
close $handle
puts [read [open $::reports/final.summary.txt]]
