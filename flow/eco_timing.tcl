# Timing of the metal-only ECO in one mode, both corners, on extracted wires
#
# The stage stops when setup or hold is negative anywhere. Every path
# through a spare that the patch took is reported with its slack.

source [file join [file dirname [info script]] common.tcl]

set eco_dir [file normalize [setting_from_env ECO_DIR $repo_dir/build/eco/pnr]]
set mode [file rootname [file tail $sdc_file]]
set report [file join $eco_dir eco_timing_$mode.rpt]
file delete $report [file join $eco_dir eco_timing_$mode.stop]

read_db [file join $eco_dir eco_metal.odb]
read_libraries $timing_corners
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
require_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Spares and register pins of the patch, from the ECO's report
set through {}
set endpoints {}
set file [open [file join $eco_dir eco_metal.rpt]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^spare \S+ \S+ (\S+) at} $line -> inst]} {
    lappend through $inst
  } elseif {[regexp {^reconnect (\S+) (\S+)} $line -> inst pin]} {
    lappend endpoints "$inst/$pin"
  }
}
close $file
if {[llength $through] == 0 || [llength $endpoints] == 0} {
  error "the ECO's report names no spare or no reconnected pin"
}

set lines [list "mode $mode"]
set negative {}
foreach corner $timing_corners {
  set scene [string tolower $corner]
  foreach {side name} {max setup min hold} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
    lappend lines [format "%s_%s_worst_slack_ps %.1f" $name $corner $worst]
    if {$worst < 0} {
      lappend negative [format "%s %s %s %.1f ps" $mode $name $corner $worst]
    }
    foreach inst $through {
      set pins [get_pins -of_objects [get_cells [string map {\\ ""} $inst]] -filter "direction == output"]
      foreach path [find_timing_paths -path_delay $side -scenes $scene -through $pins -sort_by_slack \
          -group_path_count 64 -endpoint_path_count 16 -unique_paths_to_endpoint] {
        lappend lines [format "through %s %s %s %.1f ps from %s to %s" $inst $name $corner \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    foreach pin $endpoints {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $pin]] 0]
      if {$path eq ""} {
        error "no $name path to $pin at $corner"
      }
      lappend lines [format "to %s %s %s %.1f ps from %s" $pin $name $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $negative] > 0} {
  set file [open [file join $eco_dir eco_timing_$mode.stop] w]
  puts $file "negative slack: [join $negative {, }]"
  close $file
  error "ECO stopped: negative slack: [join $negative {, }]"
}
