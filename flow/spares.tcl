# Spare cells for metal-only changes

source [file join [file dirname [info script]] common.tcl]

load_stage place_detail
read_libraries
read_constraints
set_stack_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set core [core_box]

# Cluster footprint
# Two rows, so that a cluster fits the middle of a pin channel
set total_width 0
foreach cell $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell for the spare cells"
  }
  incr total_width [$master getWidth]
}
set cluster_rows {{} {}}
set first_width 0
foreach cell $spare_cells {
  set width [[$db findMaster $cell] getWidth]
  if {$first_width + $width / 2 <= $total_width / 2} {
    lset cluster_rows 0 [concat [lindex $cluster_rows 0] $cell]
    incr first_width $width
  } else {
    lset cluster_rows 1 [concat [lindex $cluster_rows 1] $cell]
  }
}
set cluster_width [expr {max($first_width, $total_width - $first_width)}]
set row_dbu [to_dbu $row_height]
set site_dbu [to_dbu $site_width]

# Keep-outs: macros with their halo and pin keep, and the core's edge with its
# port buffers
set obstacles {}
set clearance [to_dbu $spare_clearance]
set edge_clearance [to_dbu $spare_edge_clearance]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc cluster_fits {x y} {
  global obstacles core cluster_width row_dbu edge_clearance
  set x1 [expr {$x + $cluster_width}]
  set y1 [expr {$y + 2 * $row_dbu}]
  if {$x < [$core xMin] + $edge_clearance || $x1 > [$core xMax] - $edge_clearance
      || $y < [$core yMin] + $edge_clearance || $y1 > [$core yMax] - $edge_clearance} {
    return 0
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest spot on the row and site grid, by Manhattan distance, where a
# cluster keeps clear of every macro
proc snap_cluster {x y} {
  global core row_dbu site_dbu cluster_width
  set step [to_dbu 0.54]
  set limit [to_dbu 120.0]
  for {set radius 0} {$radius <= $limit} {incr radius $step} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      set rest [expr {$radius - abs($dx)}]
      foreach dy [lsort -unique [list $rest -$rest]] {
        set cx [expr {$x + $dx - $cluster_width / 2}]
        set cy [expr {$y + $dy}]
        set sx [expr {[$core xMin] + (($cx - [$core xMin]) / $site_dbu) * $site_dbu}]
        set sy [expr {[$core yMin] + (($cy - [$core yMin]) / $row_dbu) * $row_dbu}]
        if {[cluster_fits $sx $sy]} {
          return [list $sx $sy]
        }
      }
    }
  }
  error "no room for a spare cluster within 120 um of ([to_um $x], [to_um $y])"
}

# Regular pattern
# Columns and rows of equal pitch, at most spare_pitch apart, with the
# cluster points at their centres; a point on a macro moves to the nearest
# spot clear of it.
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil([to_um $core_width_dbu] / $spare_pitch))}]
set rows [expr {int(ceil([to_um $core_height_dbu] / $spare_pitch))}]
# Two points can move into the same channel; the second is then dropped
# when it lands within spare_drop_distance of the first.
set clusters {}
set dropped 0
proc near_cluster {x y} {
  global clusters spare_drop_distance
  foreach cluster $clusters {
    lassign $cluster cx cy
    if {[to_um [expr {abs($x - $cx) + abs($y - $cy)}]] < $spare_drop_distance} {
      return 1
    }
  }
  return 0
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width_dbu / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height_dbu / $rows)}]
    lassign [snap_cluster $x $y] sx sy
    if {[near_cluster $sx $sy]} {
      incr dropped
    } else {
      lappend clusters [list $sx $sy grid]
    }
  }
}

# Beside each interface's port buffers
foreach interface $spare_interfaces {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match ${interface}_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no port buffers of interface $interface"
  }
  lappend clusters [concat [snap_cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $interface]
}

# Reach
# Every point of the core on a 2 um grid where cells can stand (outside the
# macros and their halo) must have a cluster within spare_reach, Manhattan; the worst point
# gets a cluster of its own until it does, and until there are spare_clusters_min
# clusters. Over the macros the figure is reported only.
set macro_boxes {}
set halo [to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc worst_point {{over_macros 0}} {
  global core clusters cluster_width row_dbu
  set step [to_dbu 2.0]
  set worst -1
  set worst_point {}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      if {[on_macro $x $y] != $over_macros} {
        continue
      }
      set nearest Inf
      foreach cluster $clusters {
        lassign $cluster cx cy
        set distance [expr {abs($x - ($cx + $cluster_width / 2)) + abs($y - ($cy + $row_dbu))}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [concat $worst $worst_point]
}
set added 0
while {1} {
  lassign [worst_point] worst wx wy
  if {[to_um $worst] <= $spare_reach && [llength $clusters] >= $spare_clusters_min} {
    break
  }
  if {[incr added] > 20} {
    error "spare reach still [to_um $worst] um after 20 clusters added"
  }
  set cluster [concat [snap_cluster $wx $wy] reach]
  puts [format "reach %.1f um at (%.1f, %.1f): cluster at (%.1f, %.1f)" [to_um $worst] [to_um $wx] [to_um $wy] \
    [to_um [lindex $cluster 0]] [to_um [lindex $cluster 1]]]
  if {[lsearch -exact [lmap other $clusters {lrange $other 0 1}] [lrange $cluster 0 1]] >= 0} {
    error "no spot nearer than [to_um $worst] um to ([to_um $wx], [to_um $wy]) for a spare cluster"
  }
  lappend clusters $cluster
}

# Cells
# Inputs are tied low by the cluster's own tie cell and outputs stay open.
# Combinational spares and ties are dont_touch, so repair and resizing pass
# them by; the flop hangs on clk like any register and is left free, since
# the tree builder stops on a dont_touch sink.
set clock_net [[$block findBTerm clk] getNet]
set index 0
set counts [dict create]
foreach cluster $clusters {
  lassign $cluster x y kind
  set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
  set slot 0
  foreach row {0 1} {
    set cx $x
    set cy [expr {$y + $row * $row_dbu}]
    foreach cell [lindex $cluster_rows $row] {
      set master [$db findMaster $cell]
      if {$cell eq [lindex $spare_cells 0]} {
        set inst [odb::dbInst_create $block $master spare_${index}_tie]
        [$inst findITerm L] connect $tie_net
      } else {
        set inst [odb::dbInst_create $block $master spare_${index}_[incr slot]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        dict incr counts $cell
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cx [$master getWidth]
    }
  }
  incr index
}
global_connect
detailed_placement
check_placement -verbose

# Report, from the legalised places
set moved 0.0
set index 0
set placed {}
foreach cluster $clusters {
  lassign $cluster x y kind
  set tie [$block findInst spare_${index}_tie]
  lassign [$tie getLocation] lx ly
  set moved [expr {max($moved, [to_um [expr {abs($lx - $x) + abs($ly - $y)}]])}]
  lappend placed [list $lx $ly $kind]
  incr index
}
set clusters $placed
lassign [worst_point] worst
lassign [worst_point 1] worst_on_macros
set kinds [dict create]
foreach cluster $clusters {
  dict incr kinds [lindex $cluster 2]
}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}

# Fit stop of the floorplan, with the spares counted as netlist cells
set floorplan_report [open [stage_file floorplan rpt]]
set netlist_area ""
set macro_area ""
foreach line [split [read $floorplan_report] "\n"] {
  regexp {^cell_area_um2 (\S+)} $line -> netlist_area
  regexp {^macro_area_um2 (\S+)} $line -> macro_area
}
close $floorplan_report
if {$netlist_area eq "" || $macro_area eq ""} {
  error "the floorplan report gives no cell or macro area"
}
set fit [expr {($netlist_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
if {$fit > $core_utilization_max} {
  error [format "with the spares, cells and macros take %.2f%% of the core, over %.0f%%" \
    [expr {100 * $fit}] [expr {100 * $core_utilization_max}]]
}

set lines [list \
  "clusters [llength $clusters]" \
  "grid ${columns}x${rows}" \
  "grid_points_dropped $dropped" \
  "clusters_by_kind $kinds" \
  "spare_cells $spare_count" \
  [format "spare_area_um2 %.2f" $spare_area] \
  [format "reach_um %.1f" [to_um $worst]] \
  [format "reach_over_macros_um %.1f" [to_um $worst_on_macros]] \
  [format "fit_utilization_pct %.2f" [expr {100 * $fit}]] \
  [format "largest_legalisation_move_um %.2f" $moved]]
dict for {cell count} $counts {
  lappend lines "type $cell $count"
}
write_report spares $lines

save_stage spares
