# Fails when a register that drives an SRAM input pin through logic has its asynchronous reset connected.
# Usage: sta -exit scripts/check_macro_pin_resets.tcl  (with NETLIST, TOP and LIBERTY in the environment)
# Seen to fail: tests/cases/macro_pin_resets/README.rst

set netlist $::env(NETLIST)
set top $::env(TOP)
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist

foreach lib [split $::env(LIBERTY)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# A reset pin counts as unused only when tie cells hold it at 1. The timer's constant propagation follows
# the buffers that repair puts on a tie net's fan-out, which a look at the pin's driver would miss.
proc reset_is_tied {pin} {
  expr {[sta::pin_sim_logic_value $pin] eq "1"}
}

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macros] == 0} {
  puts "FAIL: no instance of $macro_master in $netlist"
  exit 1
}

set checked 0
set failures 0
foreach macro $macros {
  set macro_name [get_full_name $macro]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match "*CLK" $pin_name]} {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
      set reset_pins [get_pins -quiet -of_objects $start -filter "lib_pin_name == RESET_B"]
      foreach reset_pin $reset_pins {
        incr checked
        if {![reset_is_tied $reset_pin]} {
          puts "FAIL: [get_full_name $start] drives $macro_name/$pin_name and has its reset connected"
          incr failures
        }
      }
    }
  }
}

if {$checked == 0} {
  puts "FAIL: no register found in the fan-in of the macro pins"
  exit 1
}
if {$failures > 0} {
  puts "FAIL: $failures register pins with an asynchronous reset drive macro pins"
  exit 1
}
puts "PASS: $checked register reset pins in the fan-in of [llength $macros] macros are tied off"
exit 0
