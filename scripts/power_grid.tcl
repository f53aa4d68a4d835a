# Static drop and segment currents of one level's grid at the typical corner, for the stages at which the
# sign-off's own analysis is not at hand. Power is the timer's, from its default activity, so the figures are
# estimates. A hardened block counts with the power of its own run (BLOCK_POWER, NAME:WATTS words).
# The environment names the inputs: TECH_DIR, DEF, SDC, OUT, and BLOCK_LEFS, BLOCK_LIBS, BLOCK_POWER for the top.
source $::env(TECH_DIR)/tech.tcl
source flow/wire_rc.tcl
set_thread_count 4

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lef $tech_macro_lef] { read_lef $lef }
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] { read_lef $lef }
read_def $::env(DEF)
foreach lib [concat $tech_cell_lib_typ $tech_macro_lib_typ] { read_liberty $lib }
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] { read_liberty $lib }
read_sdc $::env(SDC)
source_wire_rc
estimate_parasitics -placement

foreach word [expr {[info exists ::env(BLOCK_POWER)] ? $::env(BLOCK_POWER) : {}}] {
    lassign [split $word :] master watts
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { set_pdnsim_inst_power -inst [$inst getName] -power $watts }
    }
}

file mkdir $::env(OUT)
report_power > $::env(OUT)/power.txt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv -enable_em -em_outfile $::env(OUT)/$net.current.csv \
        -error_file $::env(OUT)/$net.errors.txt
}
