# Fill and final views; extraction and timing follow in sessions of their own
# (flow/extract.tcl, flow/finish_timing.tcl)

source [file join [file dirname [info script]] common.tcl]

load_stage [setting_from_env FINISH_FROM route_eco]
set block [ord::get_db_block]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final views, written before extraction, which drops the router's patches
# Taps and fillers carry no logic and stay out of the netlist.
file mkdir $final_dir
write_db [file join $final_dir ffe.odb]
write_def [file join $final_dir ffe.def]
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $final_dir ffe.v]

# Router violations and core use
set violations 0
set file [open [stage_file route_eco drc]]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set used 0.0
set core [core_box]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([to_um [$core dx]] * [to_um [$core dy]])}]

write_report finish [concat [cell_lines] [list \
  [format "utilization_pct %.1f" $utilization] \
  "router_violations $violations"]]
