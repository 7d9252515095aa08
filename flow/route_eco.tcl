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

# Timing on sign-off's extraction of the routed layout (flow/extract.tcl)
# The layout tool's own extraction read hold at FF a median 2.6 ps better at
# the macro inputs, and the repair then left sign-off short of its margin.
# The first estimate keeps the library's one-time messages out of the
# constraints' log, and the parasitics come before the constraints, whose
# port budgets take their reference register from the clock arrivals.
estimate_parasitics -placement
set spef_file [stage_file route_detail spef]
require_file $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_constraints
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
# Only ends under the margin are padded. Options of the tool's own that keep
# it so come from the make include of the tools (HOLD_REPAIR_ARGS).
set hold_repair_args [setting_from_env HOLD_REPAIR_ARGS ""]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_repair_setup_margin {*}$hold_repair_args
repair_limits -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# As the repair sees them, with estimates on the new nets; the routed
# figures come from the final extraction
set hold_after [corner_timing_lines]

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
# A gcell edge or two short of tracks around new delay cells is left to the
# detailed router (one edge over by one track with the store gates); the stage
# stops on any violation that it leaves.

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
if {$violations > 0} {
  error "the router leaves $violations violations (see $violations_file), after $overflow gcell edges short of tracks at the ECO's global route"
}
check_antennas -report_file [stage_file route_eco antenna]

write_report route_eco [concat [cell_lines] [list \
  "hold_cells_added $added" \
  "nets_rerouted [dict size $touched]" \
  "global_route_overflow $overflow" \
  "router_violations $violations"] \
  [lmap line $hold_before {string cat "before_eco_" $line}] \
  [lmap line $hold_after {string cat "repaired_" $line}]]

save_stage route_eco
