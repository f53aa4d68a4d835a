# Top: the strips take the synchronized core reset, the framer takes bcr two cycles later, the node's
# request synchronizer and acknowledge keep through a core reset, and its pending flag is cleared by the
# data-path reset too

tie_reset_pins eco2_transfer_tie {
    {u_config.u_transfer.u_request_sync.first_stage$_DFF_PN0_}
    {u_config.u_transfer.u_request_sync.q$_DFF_PN0_}
    {u_config.u_transfer.acknowledge$_DFFE_PN0P_}
}
clear_on_data_path_reset {u_config.u_transfer.core_pending$_DFFE_PN0P_} u_core_reset_sync.u_srst_bypass eco2_pending

set reset_mux [find_inst u_core_reset_sync.u_arst_bypass]
set reset_tree [buffer_tree [[$reset_mux findITerm X] getNet]]

# Each strip's pin moves to the tree net, of the reset's own polarity, whose driver stands nearest to it. The
# raw reset's inverters that fed only the strips then drive nothing.
set raw_nets {}
foreach strip {u_strip0 u_strip1 u_strip2 u_strip3} {
    set pin [[find_inst $strip] findITerm core_rst_n]
    lassign [$pin getAvgXY] found px py
    if {!$found} { error "eco2: $strip/core_rst_n has no shape" }
    lassign [nearest_in_tree $reset_tree [list $px $py]] best best_distance
    lappend raw_nets [$pin getNet]
    move_pin $pin [find_net $best]
    puts [format "eco2: %s/core_rst_n on %s, driver %.1f um away" $strip $best [expr {double($best_distance) / $dbu}]]
}

# Raw-reset cells left without a load: buffers, inverters and the antenna diodes on their nets
proc prune {net} {
    if {[$net getBTerms] ne ""} return
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} return
    set input [[$cell findITerm A] getNet]
    foreach diode $diodes {
        lappend ::removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    lappend ::removed [$cell getName]
    puts "eco2: removed [$cell getName] ([[$cell getMaster] getName]) that drove [$net getName]"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    touch $input
    prune $input
}
foreach net $raw_nets { prune $net }

# Framer: ready is delayed by two flops, and bcr is taken on the delayed copy, or on ready itself in test
# mode, where the strips' synchronizers are bypassed too.
set ready0 [find_inst {u_framer.ready$_DFF_PN0_}]
set ready_net [[$ready0 findITerm Q] getNet]
set reset_net [[$ready0 findITerm RESET_B] getNet]
set enable_net [[$ready0 findITerm SCE] getNet]
lassign [center $ready0] rx ry
# test_mode from the branch of its tree nearest to the framer, at the far end of the band from its port
set test_mode_tree [buffer_tree [[$block findBTerm test_mode] getNet]]
lassign [nearest_in_tree $test_mode_tree [list $rx $ry]] test_mode_name test_mode_distance
puts [format "eco2: test_mode from %s, driver %.1f um from ready" $test_mode_name [expr {double($test_mode_distance) / $dbu}]]
# A buffer beside that driver takes the long wire, since the start's buffer is sized for its own loads.
set test_mode_source [find_net $test_mode_name]
set test_mode_net [new_net eco2_test_mode]
lassign [center [[$test_mode_source getFirstOutput] getInst]] tx ty
add_cell sg13g2_buf_4 eco2_test_mode_buf $tx $ty [list A $test_mode_source X $test_mode_net]

# Clock of the new flops: ready's own leaf is full (fanout 8), so a copy of its leaf buffer beside it, on the
# same parent net, gives them the same arrival.
set leaf_net [[$ready0 findITerm CLK] getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set parent_net [[$leaf_buffer findITerm A] getNet]
set leaf_sinks [expr {[llength [$leaf_net getITerms]] - 1}]
set parent_sinks [expr {[llength [$parent_net getITerms]] - 1}]
if {$leaf_sinks + 2 <= 8} {
    set clock_net $leaf_net
} elseif {$parent_sinks < 8} {
    set clock_net [new_net eco2_ready_clk]
    lassign [center $leaf_buffer] bx by
    add_cell [[$leaf_buffer getMaster] getName] eco2_clkbuf_1 $bx $by [list A $parent_net X $clock_net]
    $clock_net setSigType CLOCK
    touch $parent_net
} else {
    error "eco2: ready's leaf [$leaf_net getName] and its parent [$parent_net getName] are both full"
}
puts "eco2: new flops on [$clock_net getName] (ready's leaf [$leaf_net getName], $leaf_sinks sinks; parent $parent_sinks)"

# the functional loads of ready, before the new cells join it
set ready_loads {}
foreach iterm [$ready_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend ready_loads $iterm
}

set ready1_net [new_net eco2_ready_1]
set ready2_net [new_net eco2_ready_2]
set bcr_ready_net [new_net eco2_bcr_ready]
set ready1 [add_cell sg13g2_sdfrbpq_1 {u_framer.ready\[1\]$_DFF_PN0_} $rx $ry \
    [list CLK $clock_net RESET_B $reset_net D $ready_net SCE $enable_net Q $ready1_net]]
set ready2 [add_cell sg13g2_sdfrbpq_1 {u_framer.ready\[2\]$_DFF_PN0_} $rx $ry \
    [list CLK $clock_net RESET_B $reset_net D $ready1_net SCE $enable_net Q $ready2_net]]
add_cell sg13g2_mux2_1 eco2_bcr_ready_mux $rx $ry \
    [list A0 $ready2_net A1 $ready_net S $test_mode_net X $bcr_ready_net]
touch $clock_net
touch $reset_net
touch $enable_net
foreach iterm $ready_loads { move_pin $iterm $bcr_ready_net }

# Scan: the new flops follow ready in its chain, in front of the element that came after it. The scan path
# from ready's output may pass buffers and delay cells.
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
foreach {flop sibling} [list $ready1 $ready0 $ready2 $ready1] {
    set next [scan_successor [[$sibling findITerm Q] getNet]]
    if {$next eq "NULL"} { error "eco2: no chain element after [$sibling getName]" }
    set path [$next getNet]
    move_pin $next [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $path
    touch $path
    dict set scan_after [$sibling getName] [$flop getName]
    puts "eco2: scan [$flop getName] after [$sibling getName], before [[$next getInst] getName]"
}
