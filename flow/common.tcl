# Shared reading and checkpoint procedures

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir

proc require_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
}

proc liberty_files {corner} {
  global platform_dir cell_flavors macro_cells views_dir
  set libs {}
  foreach flavor $cell_flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach {group release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release$suffix
    }
  }
  # The macros have one typical view, used at every corner, derived from the
  # kit's without its power groups
  foreach cell $macro_cells {
    lappend libs $views_dir/$cell.lib
  }
  return $libs
}

proc read_libraries {{corners {}}} {
  global timing_corner
  if {$corners eq ""} {
    set corners [list $timing_corner]
  }
  if {[llength $corners] == 1} {
    foreach lib [liberty_files [lindex $corners 0]] {
      require_file $lib
      read_liberty $lib
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      require_file $lib
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  require_file $tech_lef
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Tracks and wire values of the reduced stack, made from the platform's
proc make_stack_tracks {} {
  global stack_dir
  require_file $stack_dir/make_tracks_m7.tcl
  uplevel #0 [list source $stack_dir/make_tracks_m7.tcl]
}

proc set_stack_rc {} {
  global stack_dir
  require_file $stack_dir/setRC_m7.tcl
  uplevel #0 [list source $stack_dir/setRC_m7.tcl]
}

proc stage_file {stage ext} {
  global build_dir
  return [file join $build_dir $stage.$ext]
}

proc load_stage {stage} {
  set path [stage_file $stage odb]
  require_file $path
  read_db $path
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# A name that matches nothing, or an exception left with an empty list, only
# warns, so every message printed while the SDC is read stops the stage.
proc read_constraints {} {
  global sdc_file
  require_file $sdc_file
  set log [stage_file read_sdc log]
  file delete $log
  log_begin $log
  set failed [catch {read_sdc $sdc_file} message]
  log_end
  if {$failed} {
    error "reading $sdc_file: $message"
  }
  require_file $log
  set file [open $log]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $file]]
  close $file
  if {[llength $faults] > 0} {
    error "$sdc_file reads with [llength $faults] messages: [join [lrange $faults 0 4] {; }]"
  }
}

# Gaps in the constraints: unconstrained endpoints, unclocked registers,
# ports without delays, loops; check_setup only warns, so its report is read
# The timer's setup check, where every warning stops the run. An asynchronous
# input (asynchronous_inputs) has no input delay, so it and the pins it reaches
# are listed too: they pass where each such pin has a path from one of those
# inputs under a set_max_delay.
proc check_constraints {stage} {
  global asynchronous_inputs
  set path [stage_file $stage check_setup]
  file delete $path
  check_setup -verbose > $path
  require_file $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set faults {}
  set heading ""
  foreach line $lines {
    if {[string match Warning* $line]} {
      set heading $line
      if {![regexp {input ports? missing set_input_delay|unconstrained endpoints?} $line]} {
        lappend faults $line
      }
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {$heading eq ""} {
        lappend faults "unread line: $line"
      } elseif {[regexp {missing set_input_delay} $heading]} {
        if {$name ni $asynchronous_inputs} {
          lappend faults "$heading $name"
        }
      } elseif {[regexp {unconstrained endpoint} $heading]} {
        if {![bounded_from_asynchronous_input $name]} {
          lappend faults "$heading $name"
        }
      }
    } elseif {[string trim $line] ne ""} {
      lappend faults "unread line: $line"
    }
  }
  if {[llength $faults] > 0} {
    error "constraints incomplete: [join $faults {; }] (see $path)"
  }
}

proc bounded_from_asynchronous_input {pin_name} {
  global asynchronous_inputs
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 4] {
    set start [get_full_name [get_property $path_end startpoint]]
    # An input without a delay launches no clock, so a finite slack from it is a set_max_delay
    set slack [get_property $path_end slack]
    if {$start in $asynchronous_inputs && [get_property $path_end startpoint_clock] in {"" NULL}
        && [string is double -strict $slack] && $slack < 1e29} {
      return 1
    }
  }
  return 0
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Spare cells stand outside scan, clock-gate handling and cleanup, which
# take cells by master
proc is_spare {inst} {
  global spare_pattern
  return [regexp $spare_pattern [$inst getName]]
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slew and load repair with scan_en free
# The timer gives no slew to a net that case analysis holds, so while the
# constraints hold scan_en at 0 its tree is neither repaired nor checked
# for slew. It is freed for the repair and held again after.
proc repair_limits {args} {
  global scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

# Largest number of SE pins on one net; more than the limit means the
# scan_en tree was lost or never built.
proc check_scan_enable_fanout {} {
  global scan_enable_fanout_limit
  set largest 0
  foreach net [[ord::get_db_block] getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr loads
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  if {$largest > $scan_enable_fanout_limit} {
    error "a scan enable net drives $largest SE pins"
  }
  return $largest
}

proc write_report {stage lines} {
  set path [stage_file $stage rpt]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# Macro legality: placed and fixed, N or FN only, inside the core, on the
# manufacturing grid, and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [core_box]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient], not R0 (N) or MY (FN)"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x_lo y_lo x_hi y_hi
      if {[$box xMin] < $x_hi && $x_lo < [$box xMax] && [$box yMin] < $y_hi && $y_lo < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join [lrange $faults 0 9] {; }] ([llength $faults] in all)"
  }
  return [llength $boxes]
}

# Setup and hold slack, negative sums and clock latency at each corner, in ps.
# A session of one corner has one scene, whatever its name; a mode, where
# given, goes into the figures' names.
proc corner_timing_lines {{corners {}} {mode ""}} {
  global timing_corners
  if {$corners eq ""} {
    set corners $timing_corners
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set lines {}
  foreach corner $corners {
    set scene [expr {[llength $scenes] == 1 ? [lindex $scenes 0] : [string tolower $corner]}]
    set label [expr {$mode eq "" ? $corner : "${mode}_$corner"}]
    foreach {side name} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend lines [format "%s_%s_worst_slack_ps %.1f" $name $label [get_property $worst slack]]
      lappend lines [format "%s_%s_tns_ps %.1f" $name $label $total]
      lappend lines [format "%s_%s_failing_endpoints %d" $name $label [llength $failing]]
    }
    with_output_to_variable text [list report_clock_latency -clock clk -scenes $scene -digits 1]
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
      lappend lines "clock_latency_${label}_ps $early $late"
    } else {
      error "no clock latency at corner $corner"
    }
  }
  return $lines
}

# Placed cells without macros, taps and fill, and their area and flavors
proc cell_lines {} {
  set cells 0
  set area 0.0
  set flavors [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  return [list "cells $cells" [format "cell_area_um2 %.1f" $area] \
    [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $flavors SL] / max(1, $cells)}]]]
}
