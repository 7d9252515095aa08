# Last hold misses of the routed layout, as an ECO on sign-off's extraction
# of it. The hold repair times the nets it splits by estimates, and routed,
# a few of its ends came back up to 1.8 ps short. Each such end with setup
# to spare gets one delay cell at its own pin.

source [file join [file dirname [info script]] common.tcl]

load_stage route_eco
# The ends come from a session of the fast corner alone, as sign-off times it:
# with both corners loaded, the fast scene's clock read other figures
set ends_file [setting_from_env TOUCHUP_ENDS ""]
read_libraries [expr {$ends_file eq "" ? $timing_corners : "FF"}]
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

estimate_parasitics -placement
set spef_file [stage_file route_eco spef]
require_file $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_constraints
if {$ends_file eq ""} {
  set timing_before [corner_timing_lines]
}

# Ends under the margin at FF, one mode a session: a session with
# TOUCHUP_ENDS writes its mode's ends and stops
if {$ends_file ne ""} {
  set file [open $ends_file w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    puts $file [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $file
  exit 0
}
set ends [dict create]
foreach name [setting_from_env TOUCHUP_LISTS ""] {
  require_file $name
  set file [open $name]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$name: unread line: $line"
    }
    lassign $line pin slack
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  close $file
}

# A delay cell where setup at SS keeps touchup_setup_floor after it
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added {}
set skipped {}
set index 0

# Ends are taken by the net that drives them. Every load of a net with a few
# takes a delay cell, since a net into two macros (the state column's write
# data) that lost one load became faster to the other.
set nets [dict create]
dict for {pin slack} $ends {
  dict lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
proc worst_setup {pins} {
  set worst Inf
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin]] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
dict for {net_name pins} $nets {
  set loads [lmap pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {get_full_name $pin}]
  set whole [expr {[llength $loads] <= $touchup_net_loads}]
  set setup [worst_setup [expr {$whole ? $loads : $pins}]]
  set line [format "%s: %s, setup %.1f" $net_name [join [lmap pin $pins {format "%s %.1f" $pin [dict get $ends $pin]}] ", "] $setup]
  if {$setup < $touchup_setup_floor} {
    lappend skipped $line
    continue
  }
  # One cell at each load pin: after the driver it would take the net's wire
  # off the driver and speed the path up, and one cell for two macros 40 um
  # apart drove them at 363 ps of slew
  foreach pin [expr {$whole ? $loads : $pins}] {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set name touchup[incr index]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $touchup_cell -buffer_name $name \
      -net_name ${name}_net -location [list [to_um $x] [to_um $y]]
  }
  lappend added "[expr {$whole ? "net" : "pins"}] $line"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach line $added {
  puts "delay cell: $line"
}
foreach line $skipped {
  puts "no delay cell, setup too short: $line"
}

# The nets of the new cells are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match touchup* [$inst getName]]} {
    continue
  }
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
set violations 0
if {[dict size $touched] > 0} {
  global_route -start_incremental
  global_route -end_incremental
  set violations_file [stage_file route_touchup drc]
  file delete $violations_file
  detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
  if {[file exists $violations_file]} {
    set file [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$violations > 0} {
    error "the router leaves $violations violations (see $violations_file)"
  }
}

write_report route_touchup [concat [cell_lines] [list \
  "ends_under_margin [dict size $ends]" \
  "delay_cells_added $index" \
  "nets_given_delay_cells [llength $added]" \
  "ends_without_setup [llength $skipped]" \
  "nets_rerouted [dict size $touched]"] \
  [lmap line $timing_before {string cat "before_" $line}]]

save_stage route_touchup
