# Global routing and timing repair on the routes

source [file join [file dirname [info script]] common.tcl]

load_stage cts
read_libraries $timing_corners
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# First estimate before the constraints, as in the tree stage
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# The router writes the congestion report only where there is overflow
set congestion_file [stage_file route_global congestion]
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose

# Repair on the routes
# Only the nets that the repair and legalization touch are routed again; a
# full second route moved the gather wires and lost 110 ps on one of them.
# Hold waits for the routed layout (route_eco): the estimates on the global
# routes put a 64 ps gate delay where extraction finds 20, and hold repair on
# them put in some 430 cells on register paths that the routed design did
# not need.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_limits -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose
estimate_parasitics -global_routing

# Overflow of the last route: each gcell edge short of tracks is one entry
# of the congestion report. The router only warns, so the stage stops here.
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges short of tracks (see $congestion_file)"
}

write_guides [stage_file route_global guide]
write_report route_global [concat [cell_lines] [list "overflow_gcell_edges $overflow"] [corner_timing_lines]]

save_stage route_global
