# Hold paths through the delay cells of a layout, for scripts/hold_breakdown.py
#
# Reads LAYOUT (a database) with SDC_FILE (one mode), with its extraction
# (LAYOUT's name with .spef) where there is one, and writes into HOLD_DIR:
#   hold_cells.txt        one line per delay cell that hold repair inserted: cell, master, then each
#                         endpoint it feeds (through buffers, inverters and
#                         further delay cells) as kind:name
#   MODE_CORNER.json      the worst hold path to each of those endpoints at
#                         the corner, in the timer's JSON report format
#   MODE_CORNER_through.json and through_pins.txt
#                         the worst hold path through each pin of logic that
#                         a delay cell feeds, one document a pin
# MODE is the SDC file's name without ffe_ and .sdc.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {LAYOUT HOLD_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set layout $::env(LAYOUT)
set hold_dir $::env(HOLD_DIR)
set mode [regsub {^ffe_} [file rootname [file tail $sdc_file]] {}]
file mkdir $hold_dir

require_file $layout
read_db $layout
read_libraries $timing_corners
set_stack_rc
set block [ord::get_db_block]
# The final layout's own extraction, as sign-off's, is read where it lies
# beside the database, ahead of the constraints as in the flow's final timing
# A first estimate keeps the library's one-time messages out of the
# constraints' log.
estimate_parasitics -placement
set spef_file [file rootname $layout].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  set ::clock_tree_built 1
  read_constraints
} else {
  set ::clock_tree_built 1
  read_constraints
  require_file $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# Delay cells: what hold repair inserted, by the names it gives (hold1,
# hold2, ...). Setup repair may also take a delay-cell master as a buffer
# (rebuffer*); those are counted apart.
proc is_hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# Endpoints that a cell's output reaches through cells of one input. A
# register or macro pin, a clock gate input, an output port or the input of
# a cell with several inputs ends the walk.
proc endpoints_of {inst depth} {
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port_out:[$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      set inputs 0
      foreach other [$load getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {[$master isBlock]} {
        lappend found "macro:$pin"
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        lappend found "register:$pin"
      } elseif {$inputs == 1 && $depth < 12} {
        lappend found {*}[endpoints_of $load [expr {$depth + 1}]]
      } else {
        lappend found "logic:$pin"
      }
    }
  }
  return $found
}

set lines {}
set endpoints [dict create]
set count 0
set hold_insts {}
set other_delay_masters 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_hold_cell $inst]} {
    if {[string match HB* $master]} {
      incr other_delay_masters
    }
    continue
  }
  incr count
  lappend hold_insts $inst
  set found [lsort -unique [endpoints_of $inst 0]]
  if {[llength $found] == 0} {
    error "delay cell [$inst getName] reaches no endpoint"
  }
  lappend lines [join [concat [list [$inst getName] $master] $found] " "]
  foreach item $found {
    dict set endpoints $item 1
  }
}
set file [open [file join $hold_dir hold_cells.txt] w]
puts $file [join $lines "\n"]
close $file
puts "delay cells $count, endpoints [dict size $endpoints], other cells on delay-cell masters $other_delay_masters"

# Worst hold path to each endpoint, one report a corner; a pin inside
# combinational logic is reached with -through and ends where timing ends.
set pins {}
set ports {}
set throughs {}
foreach item [dict keys $endpoints] {
  regexp {^([a-z_]+):(.*)$} $item -> kind name
  switch $kind {
    port_out { lappend ports $name }
    logic { lappend throughs $name }
    default { lappend pins $name }
  }
}
set file [open [file join $hold_dir through_pins.txt] w]
puts -nonewline $file [join [lmap pin $throughs {string cat $pin "\n"}] ""]
close $file
foreach corner $timing_corners {
  set scene [string tolower $corner]
  # One JSON document for each report, one after the other
  set path [file join $hold_dir ${mode}_$scene.json]
  file delete $path
  if {[llength $pins] > 0} {
    report_checks -path_delay min -scenes $scene -to [get_pins $pins] -group_path_count 1000000 \
      -endpoint_path_count 1 -format json >> $path
  }
  if {[llength $ports] > 0} {
    report_checks -path_delay min -scenes $scene -to [get_ports $ports] -group_path_count 1000000 \
      -endpoint_path_count 1 -format json >> $path
  }
  # Paths through pins of logic go to a file of their own, one document
  # for each pin of through_pins.txt, in its order
  set through_path [file join $hold_dir ${mode}_${scene}_through.json]
  file delete $through_path
  foreach pin $throughs {
    report_checks -path_delay min -scenes $scene -through [get_pins $pin] -group_path_count 1 \
      -endpoint_path_count 1 -format json >> $through_path
  }
  require_file $path
  puts "wrote $path"

  # The worst hold path through each delay cell's output, and the delay of
  # all the repair's delay cells on it: slack less that delay is what the
  # path would have without them
  set cells_path [file join $hold_dir ${mode}_${scene}_cells.txt]
  set file [open $cells_path w]
  foreach inst $hold_insts {
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "$name/[[$iterm getMTerm] getName]"
      }
    }
    set ends [find_timing_paths -path_delay min -scenes $scene -through [get_pins $output]]
    if {[llength $ends] == 0} {
      puts $file "$name untimed"
      continue
    }
    set path_end [lindex $ends 0]
    set delay 0.0
    set previous_inst ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set owner [get_name [get_property $pin instance]]
      if {[regexp {^hold\d+$} $owner] && $owner eq $previous_inst} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
      }
      set previous_inst $owner
      set previous_arrival $arrival
    }
    puts $file [format "%s %.2f %.2f %s %s" $name [get_property $path_end slack] $delay \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $file
  puts "wrote $cells_path"
}

# Worst endpoints of the mode: setup at the slow corner, hold at each corner
set worst_path [file join $hold_dir ${mode}_worst.txt]
set file [open $worst_path w]
foreach {side corner} [list max [lindex $timing_corners 0] min [lindex $timing_corners 0] min [lindex $timing_corners end]] {
  set scene [string tolower $corner]
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
    -group_path_count 5 -endpoint_path_count 1]
  foreach path_end [lrange [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 4] {
    puts $file [format "%s %s %7.1f ps  %s <- %s" $kind $corner [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $file
puts "wrote $worst_path"
