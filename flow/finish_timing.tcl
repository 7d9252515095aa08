# Final timing of one mode at one corner, on the extracted final layout

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env TIMING_CORNER [lindex $timing_corners 0]]
set mode [regsub {^ffe_} [file rootname [file tail $sdc_file]] {}]
set scene [string tolower $corner]

# One corner a session, as in sign-off. With several corners loaded, the
# port budgets take one reference register for all of them, which moved
# the port paths by up to 1.2 ps.
read_libraries $corner
set final_db [file join $final_dir ffe.odb]
require_file $final_db
read_db $final_db

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals at hand when the SDC is
# read. Read after it, they moved the input paths by 0.8 ps.
set spef_file [file join $final_dir ffe.spef]
require_file $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_constraints

# Slew and load limits of Liberty, in the functional mode
# scan_en is freed, as for repair, so that its tree has slews. The stage
# fails on any pin over its limit. The final views stay behind for a look
# but are renamed, so that the next build runs the stage again.
set limit_lines {}
set over_limits 0
if {$mode eq "func"} {
  unset_case_analysis [get_ports $scan_enable_port]
  set path [stage_file finish_limits_$scene rpt]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $path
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
  set_case_analysis 0 [get_ports $scan_enable_port]
}

write_report finish_${mode}_$scene [concat $limit_lines [corner_timing_lines [list $corner] $mode]]

if {$over_limits > 0} {
  foreach ext {odb def v spef} {
    set view [file join $final_dir ffe.$ext]
    file rename -force $view $view.over_limits
  }
  error "$over_limits pins over their slew or load limits (see [stage_file finish_limits_$scene rpt])"
}
