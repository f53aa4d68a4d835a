# Picture (JPEG or PNG by suffix) of a placed or routed level: openroad -exit scripts/layout_picture.tcl
# with DEF, IMAGE and TECH_TCL (build/tech/tech.tcl) in the environment, and EXTRA_LEF for hardened blocks
source $::env(TECH_TCL)
read_lef $tech_tech_lef
read_lef $tech_cell_lef
read_lef $tech_macro_lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# long side 700 pixels
set die [ord::get_die_area]
set width_um [expr {[lindex $die 2] - [lindex $die 0]}]
set height_um [expr {[lindex $die 3] - [lindex $die 1]}]
set longest [expr {max($width_um, $height_um)}]
set resolution [expr {$longest / 700.0}]
save_image -resolution $resolution $::env(IMAGE)
