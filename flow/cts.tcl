# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage spares
read_libraries $timing_corners
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# The fast corner's Liberty has arcs that the slow one lacks, and the timer
# names each of them once when it first builds the graph. An estimate before
# the constraints keeps those messages out of the SDC's own log.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate copies
# A gate in the trunk reaches its clock pin some 150 ps before its last
# register, which the skew limit counts. Registers behind a gate are split
# into groups by place, each with a copy of the gate sized to drive it, so
# that gate and registers sit at the end of the tree together. Each macro
# clock pin gets a copy of its own beside the pin: the tree builder would
# otherwise give the SRAMs a tree of their own, well ahead of their banks.
proc split_by_place {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set first [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $groups)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Floorplan region of a point: the centre band, or the room between the two
# nearest macros of the band whose rows it shares. Macros that reach across
# the centre band (the export stack at the east edge) part no band.
set region_mid [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set region_core [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]]
set band_macros {south {} north {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] < $region_mid} {
    dict lappend band_macros south $extent
  } elseif {[$box yMin] > $region_mid} {
    dict lappend band_macros north $extent
  }
}
proc region_of {point} {
  global band_macros region_core
  lassign $point x y
  dict for {band macros} $band_macros {
    set left [lindex $region_core 0]
    set right [lindex $region_core 1]
    set inside 0
    foreach extent $macros {
      lassign $extent x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set inside 1
      if {$x1 <= $x} {
        set left [expr {max($left, $x1)}]
      } elseif {$x0 >= $x} {
        set right [expr {min($right, $x0)}]
      }
    }
    if {$inside} {
      return "$band $left $right"
    }
  }
  return centre
}
proc split_by_region {points} {
  global clock_gate_group clock_gate_region_min
  set regions [dict create]
  foreach point $points {
    dict lappend regions [region_of $point] $point
  }
  set groups {}
  set strays {}
  foreach region [lsort [dict keys $regions]] {
    set members [dict get $regions $region]
    if {[llength $members] < $clock_gate_region_min} {
      set strays [concat $strays $members]
      continue
    }
    set count [expr {int(ceil(double([llength $members]) / $clock_gate_group))}]
    set groups [concat $groups [split_by_place $members $count]]
  }
  if {[llength $groups] == 0} {
    return [split_by_place $strays [expr {int(ceil(double([llength $strays]) / $clock_gate_group))}]]
  }

  # A few registers of a region join the nearest group, rather than take a
  # copy of their own
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}] \
      [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
  }]
  foreach point $strays {
    set nearest 0
    set best Inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
  }
  return $groups
}

proc copy_gate {gate master name points} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $master $name]
  foreach pin {CLK ENA} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  # The test enable comes from the scan enable tree of the group's own
  # registers, so that no enable net takes hundreds of loads. Of their nets
  # the one with the fewest test-enable loads is taken, since each net of
  # the tree is already near its fanout limit.
  set scan_enable [[$gate findITerm SE] getNet]
  set fewest ""
  foreach point $points {
    set enable [[[lindex $point 2] getInst] findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    set loads [llength [lsearch -all [lmap iterm [[$enable getNet] getITerms] {[$iterm getMTerm] getName}] SE]]
    if {$fewest eq "" || $loads < $fewest} {
      set fewest $loads
      set scan_enable [$enable getNet]
    }
  }
  [$copy findITerm SE] connect $scan_enable
  return $copy
}

proc place_at {inst points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set copy_master [$db findMaster $clock_gate_copy_cell]
set macro_master [$db findMaster $macro_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {![is_spare $inst] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
set macro_gates {}
foreach gate $gates {
  set registers {}
  set macro_pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [concat [pin_center $iterm] [list $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $point
    } else {
      lappend registers $point
    }
  }
  set name [$gate getName]
  # A gate that drives macros alone stays with the first of them
  if {[llength $registers] == 0} {
    $gate swapMaster $macro_master
    place_at $gate [lrange $macro_pins 0 0]
    set macro_pins [lrange $macro_pins 1 end]
    lappend macro_gates $gate
  }
  foreach point $macro_pins {
    set iterm [lindex $point 2]
    set copy [copy_gate $gate $macro_master "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_gate" [list $point]]
    place_at $copy [list $point]
    lappend macro_gates $copy
  }
  if {[llength $registers] == 0} {
    continue
  }
  if {$clock_gate_regions} {
    set groups [split_by_region $registers]
  } else {
    set groups [split_by_place $registers [expr {int(ceil(double([llength $registers]) / $clock_gate_group))}]]
  }
  $gate swapMaster $copy_master
  place_at $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [copy_gate $gate $copy_master "${name}_copy[incr index]" $group]
    place_at $copy $group
    incr gate_copies
  }
}
global_connect
detailed_placement

# Enables and test enables of the copies
# A copy beside a macro takes the scan enable net of its gate, which may lie
# far off.
estimate_parasitics -placement
repair_limits -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Tree
# Clock gates may take a stronger size; the tree adds no new ones.
unset_dont_use $clock_gate_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_tree_skew -apply_ndr none

# The gates keep the sizes that the tree gave them
set_dont_use $clock_gate_cells

# Gate copies in front of a buffer
# Where the tree builder put a buffer behind a gate copy, it also sized the
# copy down, to as small as ICGx2, whose 48 ps into the buffer's input made
# that copy's registers the latest of all (321 ps at SS). Such a copy takes
# the copy size back.
set copy_master [$db findMaster $clock_gate_copy_cell]
set copies_resized 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set size [[$inst getMaster] getName]
  if {([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
      || $size in $copy_sizes_restored) && $size ne $clock_gate_copy_cell && $size ne $macro_gate_cell} {
    $inst swapMaster $copy_master
    incr copies_resized
  }
}
detailed_placement


# Clock wires: minimum width, double spacing
# The widths between the minimum and the next legal one break the deck on
# M5 to M7, so a wider rule is not an option.
create_ndr -name $clock_ndr -spacing *2 -width *1
assign_ndr -ndr $clock_ndr -all_clocks
# Macro pins sit on neighbouring M4 tracks, where a double-spaced wire takes
# three of them and overflowed the state macros' pin edge by one track. Nets
# into macro clock pins keep the default rule.
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $net setNonDefaultRule NULL
      break
    }
  }
}

# Constraints again, now with propagated clocks and port budgets from the tree
# A port delay that is set again for one clock would oust the one for the
# other, so the old ones go first.
foreach clock [get_clocks *] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Macro clocks ahead of their registers
# The SRAMs hold their inputs 55 ps after the clock (the view's 50 ps and
# the 10% check derate), and their gate copies put them as late as their
# registers: hold repair then took 1,250 delay cells at the macro inputs.
# Each macro gate gets a tap buffer of its own on a net higher in the tree,
# placed beside the tree's buffer there, as high as keeps the spread of all
# clock pins within macro_clock_spread at the slow corner. Moving the gates
# onto those nets outright loaded them with the long wires to the macros and
# made the registers below them 12 ps later. The read paths out of the macros
# gain as much as the inputs; the paths into them have some 170 ps of setup
# slack to give.
proc late_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    return ""
  }
  return $late
}
proc clk_arrival {pin scene} {
  set late [late_clock_arrival $pin $scene]
  if {$late eq ""} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}
proc register_clock_latest {scene} {
  set latest -Inf
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} "[$inst getName]/CLK"]
    # Registers of pclk have no clk arrival
    set late [late_clock_arrival [get_pins $name] $scene]
    if {$late ne ""} {
      set latest [expr {max($latest, $late)}]
    }
  }
  return $latest
}
proc macro_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  error "clock gate [$gate getName] drives no macro"
}
set lift_scene [string tolower [lindex $timing_corners 0]]
set latest_register [register_clock_latest $lift_scene]
set macro_floor [expr {$latest_register - $macro_clock_spread}]
set tap_master [$db findMaster $macro_tap_buffer]

# Drivers above a gate's clock pin, nearest first, as long as they are buffers
proc clock_drivers {gate levels {pin CLK}} {
  set drivers {}
  set net [[$gate findITerm $pin] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $drivers
}

# A tap buffer beside the driver at the given level takes its input net and
# drives the gate alone. Returns the buffer.
proc tap_gate {gate driver {pin CLK}} {
  global tap_master
  set block [ord::get_db_block]
  set name "[$gate getName]_tap"
  set buffer [odb::dbInst_create $block $tap_master $name]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set clock_iterm [$gate findITerm $pin]
  $clock_iterm disconnect
  $clock_iterm connect $net
  $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc untap_gate {gate buffer leaf {pin CLK}} {
  set clock_iterm [$gate findITerm $pin]
  $clock_iterm disconnect
  $clock_iterm connect $leaf
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The highest tap that keeps the macro clock above the floor. Each tap loads
# a net of the tree above the registers. With macro_tap_lateness set, a tap
# must also leave the latest register no later than before the taps, plus that
# much: six to eight taps on one trunk net had delayed every register below it.
set tapped 0
set taps_refused 0
set tap_lines {}
foreach gate $macro_gates {
  set leaf [[$gate findITerm CLK] getNet]
  set before [clk_arrival [macro_clock_pin $gate] $lift_scene]
  set drivers [clock_drivers $gate $macro_tap_levels]
  set chosen ""
  for {set level [llength $drivers]} {$level >= 1} {incr level -1} {
    set buffer [tap_gate $gate [lindex $drivers [expr {$level - 1}]]]
    estimate_parasitics -placement
    set after [clk_arrival [macro_clock_pin $gate] $lift_scene]
    if {$after >= $macro_floor && $after < $before} {
      if {$macro_tap_lateness eq ""
          || [register_clock_latest $lift_scene] <= $latest_register + $macro_tap_lateness} {
        set chosen $level
        break
      }
      incr taps_refused
    }
    untap_gate $gate $buffer $leaf
  }
  if {$chosen eq ""} {
    estimate_parasitics -placement
    continue
  }
  incr tapped
  puts [format "macro clock tap: %s level %d, %.1f to %.1f ps" [$gate getName] $chosen $before $after]
}
estimate_parasitics -placement
set kept $tapped
puts [format "macro clocks: latest register %.1f ps, floor %.1f ps, %d of %d gates tapped higher" \
  $latest_register $macro_floor $tapped [llength $macro_gates]]
if {$macro_tap_lateness ne ""} {
  puts [format "macro clocks: %d taps refused for delaying the latest register, which ends at %.1f ps" \
    $taps_refused [register_clock_latest $lift_scene]]
}

# Port registers at the mean clock
# The ingress registers' leaves came 23 ps after the mean at FF in the first
# tree of the 833 ps layout, and hold repair padded the descriptor inputs
# into the setup budget of desc_valid. A leaf of port registers that lies
# outside the window at either corner gets a tap buffer beside one of its
# drivers higher up, at the level that brings it nearest the mean.
proc is_port_register {inst} {
  global port_registers
  foreach pattern $port_registers {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc register_clock_mean {scene} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set late [late_clock_arrival [get_pins [string map {\\ ""} "[$inst getName]/CLK"]] $scene]
    if {$late ne ""} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
# The largest distance of a leaf's registers from the mean, over the corners
proc leaf_offset {registers means} {
  set offset 0.0
  foreach inst $registers {
    set pin [get_pins [string map {\\ ""} "[$inst getName]/CLK"]]
    foreach {scene mean} $means {
      set offset [expr {max($offset, abs([clk_arrival $pin $scene] - $mean))}]
    }
  }
  return $offset
}
set port_means {}
foreach corner $timing_corners {
  set scene [string tolower $corner]
  lappend port_means $scene [register_clock_mean $scene]
}
set port_leaves [dict create]
foreach inst [$block getInsts] {
  if {$leaf_balance_all} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    # Registers of pclk have no clk arrival
    set pin [get_pins [string map {\\ ""} "[$inst getName]/CLK"]]
    if {[late_clock_arrival $pin $lift_scene] eq ""} {
      continue
    }
  } elseif {![is_port_register $inst] || [is_spare $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend port_leaves [[$clock getNet] getName] $inst
}
set port_taps 0
set leaves_resized 0
set port_leaf_lines {}
dict for {leaf_name registers} $port_leaves {
  set leaf [$block findNet $leaf_name]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    continue
  }
  set driver_cell [[$leaf_driver getMaster] getName]
  if {[string match BUF* $driver_cell]} {
    set resize_cells $leaf_resize_cells
  } elseif {$leaf_balance_all && [string match ICG* $driver_cell] && ![is_spare $leaf_driver]} {
    set resize_cells $copy_resize_cells
  } else {
    continue
  }
  set before [leaf_offset $registers $port_means]
  if {$before <= $port_register_window} {
    continue
  }
  set best ""
  set best_offset $before

  # Another size of the leaf's own buffer, ahead of a tap, which loads the
  # nets above
  set size ""
  set own_master [$leaf_driver getMaster]
  foreach cell $resize_cells {
    set master [$db findMaster $cell]
    if {$master eq $own_master} {
      continue
    }
    $leaf_driver swapMaster $master
    estimate_parasitics -placement
    set after [leaf_offset $registers $port_means]
    $leaf_driver swapMaster $own_master
    if {$after < $best_offset - 1.0} {
      set size $master
      set best_offset $after
    }
  }
  if {$size ne ""} {
    $leaf_driver swapMaster $size
    estimate_parasitics -placement
    incr leaves_resized
    set line [format "port leaf %s: %d registers, %.1f to %.1f ps from the mean, %s to %s" \
      $leaf_name [llength $registers] $before $best_offset [$own_master getName] [$size getName]]
    puts $line
    lappend port_leaf_lines $line
    if {$best_offset <= $port_register_window} {
      continue
    }
    set before $best_offset
  }
  if {![string match BUF* $driver_cell]} {
    continue
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set drivers [clock_drivers $leaf_driver $port_tap_levels A]
  for {set level 1} {$level <= [llength $drivers]} {incr level} {
    set buffer [tap_gate $leaf_driver [lindex $drivers [expr {$level - 1}]] A]
    estimate_parasitics -placement
    set after [leaf_offset $registers $port_means]
    untap_gate $leaf_driver $buffer $parent A
    if {$after < $best_offset - 1.0} {
      set best $level
      set best_offset $after
    }
  }
  if {$best ne ""} {
    tap_gate $leaf_driver [lindex $drivers [expr {$best - 1}]] A
    incr port_taps
  }
  estimate_parasitics -placement
  set line [format "port leaf %s: %d registers, %.1f to %.1f ps from the mean, tap level %s" \
    $leaf_name [llength $registers] $before $best_offset [expr {$best eq "" ? "none" : $best}]]
  puts $line
  lappend port_leaf_lines $line
}
set port_offset 0.0
dict for {leaf_name registers} $port_leaves {
  set ports {}
  foreach inst $registers {
    if {[is_port_register $inst] && ![is_spare $inst]} {
      lappend ports $inst
    }
  }
  if {[llength $ports] > 0} {
    set port_offset [expr {max($port_offset, [leaf_offset $ports $port_means])}]
  }
}
puts [format "port registers: %d leaves, %d tapped, %d resized, at most %.1f ps from the mean" \
  [dict size $port_leaves] $port_taps $leaves_resized $port_offset]

# Clock cells left without a load
# A tap takes a macro gate or a port leaf off its net, and the buffer that
# drove only that net then drives nothing; its own driver can follow it. The
# dead-cell routine of the scan step leaves clock nets alone, so the tree from
# clk is swept here until no buffer or inverter on it lacks a load.
proc unloaded_clock_cells {port} {
  set block [ord::get_db_block]
  set unloaded {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq "" || ([llength [$output getITerms]] < 2 && [llength [$output getBTerms]] == 0)} {
        if {![string match ICG* $master] && ![is_spare $inst]} {
          lappend unloaded $inst
        }
        continue
      }
      lappend nets $output
    }
  }
  return $unloaded
}
set unloaded_removed {}
while {[llength [set unloaded [unloaded_clock_cells clk]]] > 0} {
  foreach inst $unloaded {
    lappend unloaded_removed [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne ""} {
      odb::dbNet_destroy $output
    }
  }
}
estimate_parasitics -placement
puts "clock cells without a load removed: [llength $unloaded_removed] [lsort $unloaded_removed]"

# Clock cells beside a via column
# A clock cell switches every cycle, and its current runs along the M1 and
# M2 rails to the nearest M2 to M5 via stack. Where that is over
# clock_cell_via_reach away, the cell moves to the nearest column whose
# stacks of both rails lie within the reach, in its own row and at most one
# M5 strap pitch away; legalization follows with the repair below. The M1 to
# M2 vias run the length of the rails, so the columns are read from the
# stacks' M2 to M3 vias.
proc via_columns {net_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if {$bottom eq "M2"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $columns
}
proc nearest_column {columns x y_low y_high} {
  set best ""
  foreach column $columns {
    lassign $column cx cy
    if {$cy < $y_low || $cy > $y_high} {
      continue
    }
    if {$best eq "" || abs($cx - $x) < abs($best - $x)} {
      set best $cx
    }
  }
  return $best
}
set clock_cells_moved {}
if {$clock_cell_via_reach ne ""} {
  set reach [to_dbu $clock_cell_via_reach]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rail_columns [dict create VDD [via_columns VDD] VSS [via_columns VSS]]
  set clock_cells {}
  set nets [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend clock_cells $inst
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach inst $clock_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_low [expr {[$box yMin] - $row_height / 4}]
    set y_high [expr {[$box yMax] + $row_height / 4}]
    set far 0
    dict for {net_name columns} $rail_columns {
      set column [nearest_column $columns $x $y_low $y_high]
      if {$column eq "" || abs($column - $x) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    # The column pair nearest the cell with both rails' stacks in reach
    set target ""
    foreach column [dict get $rail_columns VDD] {
      lassign $column cx cy
      if {$cy < $y_low || $cy > $y_high} {
        continue
      }
      set other [nearest_column [dict get $rail_columns VSS] $cx $y_low $y_high]
      if {$other eq "" || abs($other - $cx) > $reach} {
        continue
      }
      set centre [expr {($cx + $other) / 2}]
      if {$target eq "" || abs($centre - $x) < abs($target - $x)} {
        set target $centre
      }
    }
    if {$target eq "" || abs($target - $x) > [to_dbu $m5_pitch]} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    $inst setLocation [expr {$target - $width / 2}] [$box yMin]
    lappend clock_cells_moved [format "%s %.2f um" [$inst getName] [to_um [expr {abs($target - $x)}]]]
  }
  estimate_parasitics -placement
}
puts "clock cells moved beside a via column: [llength $clock_cells_moved]"
foreach line $clock_cells_moved {
  puts "  $line"
}

# Scan re-stitch by clock leaf
# The chains were stitched by place after global placement, before the gate
# copies and the tree: most neighbours then sat on different leaves, and the
# spread of the two clock arrivals plus the derate on the uncommon part of
# their paths cost one to three delay cells a link (4,135 cells in all). Each
# chain keeps its flops and its ends' buffers. Its flops are regrouped by the
# net at their clock pin, the groups taken from the latest clock at FF to the
# earliest, so that no link goes to a later clock (ties of 3 ps keep the
# chain's U order), and each group's flops from the nearest to the last one
# placed.
proc rising_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}
set order_scene [string tolower [lindex $timing_corners end]]
proc chain_order {index} {
  global chain_buffers
  set block [ord::get_db_block]
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $index has no port buffers"
  }
  set net [[$in_buffer findITerm Y] getNet]
  set order {}
  while {1} {
    # The next scan input on this net, through any buffers or inverter pairs
    # that repair put in; functional loads share them
    set found {}
    set nets [list [list $net 0 0]]
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] current parity depth
      set nets [lrange $nets 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {$inst eq $out_buffer} {
          if {$parity == 0} {
            lappend found end
          }
        } elseif {[string match SDFH* $cell] && ![is_spare $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          if {$parity == 0} {
            lappend found $inst
          }
        } elseif {$depth < 12 && [regexp {^(BUF|HB|INV)} $cell] && ![string match scan_*_buffer_* [$inst getName]]} {
          lappend chain_buffers [$inst getName]
          set next_parity [expr {[string match INV* $cell] ? 1 - $parity : $parity}]
          lappend nets [list [[$inst findITerm Y] getNet] $next_parity [expr {$depth + 1}]]
        }
      }
    }
    if {[llength $found] != 1} {
      error "chain $index: [llength $found] scan inputs after [llength $order] flops"
    }
    if {$found eq "end"} {
      return $order
    }
    lappend order $found
    if {[llength $order] > 100000} {
      error "chain $index does not end"
    }
    set net [[$found findITerm QN] getNet]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_order {order start} {
  # Groups by the net at the clock pin, in the order of first appearance
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  # The groups' centres in the chain's U order: the west half of the
  # groups runs north, the east half back south
  set points {}
  dict for {name insts} $groups {
    set xs [lmap inst $insts {lindex [center $inst] 0}]
    set ys [lmap inst $insts {lindex [center $inst] 1}]
    lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $name]
  }
  set points [lsort -real -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -real -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $points $half end]]
  # Latest clock first
  set keyed {}
  set position 0
  foreach point [concat $west $east] {
    set first [lindex [dict get $groups [lindex $point 2]] 0]
    set name [string map {\\ ""} "[$first getName]/CLK"]
    set arrival [rising_clock_arrival [get_pins $name] $::order_scene]
    lappend keyed [list [expr {-round($arrival / 3.0)}] [incr position] $point]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set new_order {}
  set here $start
  foreach point $ordered {
    set left [dict get $groups [lindex $point 2]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach inst $left {
        set d [distance $here [center $inst]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $inst
      set here [center $inst]
    }
  }
  return $new_order
}

set chain_buffers {}
set chains {}
set links_before 0
set links_after 0
for {set index 0} {$index <= $scan_chain_pclk_index} {incr index} {
  set order [chain_order $index]
  set clock [expr {$index == $scan_chain_pclk_index ? "pclk" : "clk"}]
  set start [center [$block findInst "scan_in_buffer_$index"]]
  set new_order [keep_sync_inside [leaf_order $order $start]]
  if {[llength $new_order] != [llength $order]} {
    error "chain $index: the re-stitch lost flops"
  }
  foreach list [list $order $new_order] counter {links_before links_after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {[[[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet] getName] ne [[[[lindex $list $i] findITerm CLK] getNet] getName]} {
        incr $counter
      }
    }
  }
  # Wiring in the new order
  set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  foreach inst $new_order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }
  # The port buffers are dont_touch against repair
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  $out_buffer setDoNotTouch 0
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  $out_pin connect $previous
  $out_buffer setDoNotTouch 1
  lappend chains [list $index $clock $new_order]
}
set restitch_removed 0
foreach name [lsort -unique $chain_buffers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr restitch_removed [remove_if_dead $inst]
  }
}
set chain_lines [write_chain_record $chains [file join $build_dir scan_chains_cts.json]]
puts "scan re-stitch: links across leaves $links_before before, $links_after after; $restitch_removed buffers removed"

# Setup repair; hold waits for the global routes
repair_timing -setup -setup_margin $setup_margin

repair_limits -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
write_report cts [concat [cell_lines] [list \
  "clock_gate_copies $gate_copies" \
  "gate_copies_resized $copies_resized" \
  "macro_clock_gates [llength $macro_gates]" \
  "largest_se_fanout [check_scan_enable_fanout]" \
  "scan_links_across_leaves_before $links_before" \
  "scan_links_across_leaves_after $links_after" \
  "scan_restitch_buffers_removed $restitch_removed" \
  "macro_gates_tapped $kept" \
  "port_leaves [dict size $port_leaves]" \
  "port_leaves_tapped $port_taps" \
  "clock_cells_unloaded_removed [llength $unloaded_removed]" \
  "clock_cells_moved_to_vias [llength $clock_cells_moved]" \
  "leaves_resized $leaves_resized" \
  [format "port_register_offset_ps %.1f" $port_offset] \
  [format "macro_clock_floor_ps %.1f" $macro_floor]] \
  [corner_timing_lines]]

save_stage cts
