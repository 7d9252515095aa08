# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage place_global
read_libraries
read_constraints
set_stack_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Clock of each scan flop
# The CLK net is traced back through clock gates, buffers and inverters to
# its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} pclk {}]
set unknown {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {[dict exists $domains $port]} {
    dict lappend domains $port $inst
  } else {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown] > 0} {
  error "scan flops on no known clock: [lrange $unknown 0 9] ([llength $unknown] in all)"
}

# Order within a chain
# A chain's flops are split at their median x: the west half runs north, the
# east half back south, so both ends sit near the south edge and its pins.
proc u_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [concat [center $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 2]
  }
  return $order
}

# Chains
# clk flops are cut by x into strips of equal count, one chain each, so the
# lengths differ by one at most.
set chains {}
set clk_points {}
foreach inst [dict get $domains clk] {
  lappend clk_points [list [lindex [center $inst] 0] $inst]
}
set clk_points [lsort -integer -index 0 $clk_points]
set total [llength $clk_points]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_clk}]
  set next [expr {($chain + 1) * $total / $scan_chains_clk}]
  set members {}
  foreach point [lrange $clk_points $first [expr {$next - 1}]] {
    lappend members [lindex $point 1]
  }
  lappend chains [list $chain clk [keep_sync_inside [u_order $members]]]
}
lappend chains [list $scan_chain_pclk_index pclk [keep_sync_inside [u_order [dict get $domains pclk]]]]

# Wiring
# A port buffer at each end of a chain, beside its pin
set buffer_master [$db findMaster $scan_out_buffer]
proc place_by_pin {inst bterm} {
  set master [$inst getMaster]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [core_box]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Repairs may remove a buffer put in by hand unless it is dont_touch
  $inst setDoNotTouch 1
}

set removed_cells 0
foreach entry $chains {
  lassign $entry index clock order

  # The input port was unread until now, so any buffer that it has drives
  # nothing and goes.
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_bterm getNet]
  foreach iterm [$in_net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    incr removed_cells [remove_if_dead [$iterm getInst]]
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$index\] drives logic before stitching"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffer_${index}_out"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  place_by_pin $buffer $in_bterm

  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }

  # The port's buffer, and the tie cell behind it, give way to a buffer on
  # the chain
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $driver setDoNotTouch 0
      $iterm disconnect
      incr removed_cells [remove_if_dead $driver]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_by_pin $buffer $out_bterm
}
global_connect

# scan_en tree, with the chain nets' repairs
estimate_parasitics -placement
repair_limits
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
set largest [check_scan_enable_fanout]

# Chain record for the shift simulation
set lines [write_chain_record $chains [file join $build_dir scan_chains.json]]
lappend lines "scan_en_loads_at_port $enable_loads"
lappend lines "largest_se_fanout $largest"
lappend lines "netlist_cells_removed $removed_cells"
write_report scan_stitch $lines

save_stage scan_stitch
