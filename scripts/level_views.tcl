# Netlist and parasitics of one level from its DEF
source $::env(TECH_DIR)/tech.tcl
source flow/wire_rc.tcl
set_thread_count 4

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lef $tech_macro_lef] { read_lef $lef }
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] { read_lef $lef }
read_def $::env(DEF)

# Physical cells have no function and would only slow the simulations.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} { lappend physical $master }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
puts "level_views: [file tail $::env(NETLIST)] from [file tail $::env(DEF)], [llength $physical] physical cells left out"

# Parasitics: extracted where the DEF is routed, else estimated from the placement. Either way one file
# serves both corners, since the extraction rules and the wire model each have one RC.
if {[info exists ::env(SPEF)]} {
    foreach lib [concat $tech_cell_lib_slow $tech_macro_lib_slow] { read_liberty $lib }
    foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] { read_liberty $lib }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $tech_rcx_rules
        write_spef $::env(SPEF)
        puts "level_views: parasitics extracted from the wiring in [file tail $::env(SPEF)]"
    } else {
        source_wire_rc
        estimate_parasitics -placement -spef_file $::env(SPEF)
        puts "level_views: parasitics estimated from the placement in [file tail $::env(SPEF)]"
    }
}
