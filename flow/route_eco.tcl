# Hold repair on the routed layout, as an ECO

source [file join [file dirname [info script]] common.tcl]

load_stage route_detail
read_libraries $timing_corners
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

# Timing on the extracted wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
require_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
set hold_before [corner_timing_lines]

# Every placed cell is locked, so that only the new delay cells are legalized
set existing [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A delay cell on a heavy load can break a slew or load limit (5 pins in one
# trial), so the limits are repaired after it. A second hold repair found no
# violation and only padded 268 more endpoints, so there is none.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_limits -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the new cells lose their wires and are routed again
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_file [stage_file route_eco congestion]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$overflow > 0} {
  error "the ECO's global route leaves $overflow gcell edges short of tracks (see $congestion_file)"
}

set violations_file [stage_file route_eco drc]
file delete $violations_file
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set violations 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
check_antennas -report_file [stage_file route_eco antenna]

# Report on the new wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_report route_eco [concat [cell_lines] [list \
  "hold_cells_added $added" \
  "nets_rerouted [dict size $touched]" \
  "router_violations $violations"] \
  [lmap line $hold_before {string cat "before_eco_" $line}] \
  [corner_timing_lines]]

save_stage route_eco
