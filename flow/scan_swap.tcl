# Scan swap

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins
# DFFHQNxN maps to SDFHxN of the same flavor. Both give QN, and SDFH's QN is
# !(SE ? SI : D), so the function is kept when SE is low.
proc scan_twin {cell} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}
foreach flavor $cell_flavors {
  foreach drive {1 2 3} {
    set twin SDFHx${drive}_ASAP7_75t_$flavor
    foreach pin {CLK D SE SI QN} {
      if {[llength [get_lib_pins -quiet */$twin/$pin]] == 0} {
        error "Liberty has no pin $pin on $twin"
      }
    }
  }
}

# Registers without a twin stop the run: synthesis must not use them
set flops {}
set foreign {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {[is_spare $inst] || [string match ICG* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[scan_twin $name] eq ""} {
    lappend foreign "[$inst getName] ($name)"
  } else {
    lappend flops $inst
  }
}
if {[llength $foreign] > 0} {
  error "registers with no scan twin: [lrange $foreign 0 19] ([llength $foreign] in all)"
}

# Swap
# swapMaster refuses a master with other pins, so each flop is created anew
# under a temporary name, rewired, and takes the old name.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set counts [dict create]
foreach inst $flops {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set twin [$db findMaster [scan_twin $cell]]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  # SI stays on the D net until stitching, so either mux leg gives D
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    [$scan findITerm SI] connect $data
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr counts "$cell -> [$twin getName]"
}
global_connect

set lines [list "flops_swapped [llength $flops]"]
dict for {pair count} $counts {
  lappend lines "$pair $count"
}
write_report scan_swap $lines

save_stage scan_swap
