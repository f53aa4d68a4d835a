# Clock arrival on a level's routed database, one corner a session: the trees' stages and cells, the arrival
# at each hardened block's clock pins, and insertion delay and skew at the level's own registers
source flow/lib.tcl
set_thread_count 4

foreach name {CORNER REPORT} {
    if {![info exists ::env($name)]} { error "clock arrival: $name is not set" }
}
set corner $::env(CORNER)

# As the final stage reads it: the built trees, the functional constraints and the flow's extraction
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::tech_rcx_rules
extract_for_timing
set_propagated_clock [all_clocks]

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} { return gate }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return buffer }
    if {[[$inst getMaster] isBlock]} { return block }
    return sink
}

# Early and late arrival of the rising edge, and the midpoint, which leaves out the 5% derate
proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
        error "clock arrival: no arrival at $pin_name"
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

set report [open $::env(REPORT) w]
puts $report "clock arrival of [[ord::get_db_block] getName], corner $corner, mode func, flow extraction of $stage.odb"

foreach clock {core_clk ring_clk} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL"} { error "clock arrival: no port $clock" }

    # Walk the tree from the port: buffer stages to each sink, and the cells used
    set pending [list [list [$port getNet] 0]]
    set stages {}
    set cells {}
    set roots {}
    set sinks {}
    set blocks {}
    set gates 0
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$kind eq "block"} {
                dict set blocks $pin_name $depth
                continue
            }
            if {$kind eq "sink"} {
                dict set sinks $pin_name $depth
                continue
            }
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
            set next_depth $depth
            if {$kind eq "buffer"} {
                set next_depth [expr {$depth + 1}]
                dict incr cells [[$inst getMaster] getName]
                if {$depth == 0} { lappend roots [[$inst getMaster] getName] }
            } else {
                incr gates
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_depth]
                }
            }
        }
    }
    if {![dict size $cells]} { error "clock arrival: $clock has no buffer, the tree is not built" }

    set cell_words [lmap {name count} [lsort -stride 2 -index 0 $cells] { format "%s %d" $name $count }]
    puts $report [format "%s tree: root %s, %d buffers and inverters (%s), %d clock gates" $clock \
        [join [lsort -unique $roots] ", "] [tcl::mathop::+ {*}[dict values $cells]] [join $cell_words ", "] $gates]

    # Hardened blocks and SRAMs: their own trees lie past the pin
    dict for {pin_name depth} $blocks {
        lassign [arrival $pin_name] early late middle
        puts $report [format "%s block pin %s: %d stages, arrival %.3f ns (early %.3f, late %.3f)" \
            $clock $pin_name $depth $middle $early $late]
    }

    # The level's own registers on this clock, through gates as well
    set latencies {}
    set depths {}
    set registers [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach pin $registers {
        set pin_name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lassign [arrival $pin_name] early late middle
        lappend latencies [list $middle $early $late $pin_name]
        if {[dict exists $sinks $pin_name]} { lappend depths [dict get $sinks $pin_name] }
    }
    if {![llength $latencies]} { error "clock arrival: $clock reaches no register" }
    set sorted [lsort -real -index 0 $latencies]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
    set early_low [tcl::mathfunc::min {*}[lmap entry $latencies { lindex $entry 1 }]]
    set late_high [tcl::mathfunc::max {*}[lmap entry $latencies { lindex $entry 2 }]]
    puts $report [format "%s registers: %d, stages %d to %d, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns; early %.3f, late %.3f" \
        $clock [llength $latencies] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [lindex $first 0] [lindex $last 0] $mean [expr {[lindex $last 0] - [lindex $first 0]}] $early_low $late_high]
    puts $report [format "%s earliest %s, latest %s" $clock [lindex $first 3] [lindex $last 3]]
}
close $report
puts [read [open $::env(REPORT)]]
