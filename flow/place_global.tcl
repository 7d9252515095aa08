# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
read_libraries
read_constraints
set_stack_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# Constraints, macros and supplies, each stopping the run on a fault
check_constraints place_global
check_macros
check_supplies -floorplanning

# Port buffers
# buffer_ports passes over clock inputs and scan_en, which case analysis
# holds in every mode, so scan_en gets its buffer by hand. Every port buffer
# is dont_touch: without it, setup repair turned the one of exp_ready into
# an inverter.
buffer_ports
set block [ord::get_db_block]
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_tree
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  foreach pattern $slow_ports {
    if {[string match $pattern [$bterm getName]]} {
      $buffer swapMaster [[ord::get_db] findMaster $slow_port_buffer]
    }
  }
  $buffer setDoNotTouch 1
}
if {[llength $unbuffered] > 0} {
  error "ports without a buffer: [lrange $unbuffered 0 9] ([llength $unbuffered] in all)"
}

global_placement -timing_driven -routability_driven -density $place_density
check_macros

estimate_parasitics -placement
write_report place_global [list \
  "instances [llength [[ord::get_db_block] getInsts]]" \
  [format "worst_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]]

save_stage place_global

# Netlist for the equivalence check against the RTL; taps have no function
write_verilog -remove_cells $tap_cell [stage_file place_global v]
