# Fill, final views and sign-off figures

source [file join [file dirname [info script]] common.tcl]

load_stage route_eco
read_libraries $limit_corners
set_stack_rc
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

# Timing on extracted wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
require_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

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

# Slew and load limits of Liberty at each corner
# scan_en is freed, as for repair, so that its tree has slews. The stage
# fails on any pin over its limit. The final views stay behind for a look
# but are renamed, so that the next build runs this stage again.
set limit_lines {}
set over_limits 0
unset_case_analysis [get_ports $scan_enable_port]
foreach corner $limit_corners {
  set scene [string tolower $corner]
  set path [stage_file finish_limits_$scene rpt]
  report_check_types -max_slew -max_capacitance -violators -corner $scene -no_line_splits > $path
  require_file $path
  set counts [dict create slew 0 capacitance 0]
  set kind ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance)\s*$} $line -> heading]} {
      set kind $heading
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$kind eq ""} {
        error "unread line in $path: $line"
      }
      dict incr counts $kind
    }
  }
  close $file
  dict for {kind count} $counts {
    lappend limit_lines "${kind}_${corner}_pins_over $count"
    incr over_limits $count
  }
}
set_case_analysis 0 [get_ports $scan_enable_port]

write_report finish [concat [cell_lines] [list \
  [format "utilization_pct %.1f" $utilization] \
  "router_violations $violations" \
  "parasitics extracted"] \
  $limit_lines \
  [corner_timing_lines]]

if {$over_limits > 0} {
  foreach ext {odb def v} {
    set view [file join $final_dir ffe.$ext]
    file rename -force $view $view.over_limits
  }
  error "$over_limits pins over their slew or load limits (see [stage_file finish_limits_* rpt])"
}
