# Metal-only ECO on the spare cells of the base layout
#
# The patch list (spare gates by type, their nets, and the registers' new
# inputs) comes from the patch script. Spares are taken where they stand and only
# the nets whose pins change lose their wires; no cell is added, removed or
# moved, and the fill stays.

source [file join [file dirname [info script]] common.tcl]

set base_db [setting_from_env ECO_BASE_DB $final_dir/ffe.odb]
set patch_file [setting_from_env ECO_PATCH ""]
set eco_dir [file normalize [setting_from_env ECO_DIR $repo_dir/build/eco/pnr]]
# The nearest free spare of each type is taken; the stage stops if none lies
# this close to the pins it joins (the pattern's reach and a little more, so
# a second cluster serves once the first is used)
set spare_reach [setting_from_env ECO_SPARE_REACH 60.0]
set route_layers [setting_from_env ECO_ROUTE_LAYERS $signal_layer_min-$signal_layer_max]
file mkdir $eco_dir
proc eco_file {name} {
  global eco_dir
  return [file join $eco_dir $name]
}
proc stop {reason} {
  set file [open [eco_file eco_metal.stop] w]
  puts $file $reason
  close $file
  error "ECO stopped: $reason"
}
file delete [eco_file eco_metal.stop]

require_file $base_db
require_file $patch_file
read_db $base_db
read_libraries $timing_corners
set_stack_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

# Patch list
# One line a spare gate (gate NAME TYPE MASTER OUT_PIN OUT_NET PIN NET ...)
# or a register input (reconnect INSTANCE PIN OLD_NET NEW_NET); any other
# line stops the stage.
set gates {}
set reconnects {}
set file [open $patch_file]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  if {[lindex $words 0] eq "gate" && [llength $words] >= 8 && [llength $words] % 2 == 0} {
    lassign $words -> name type master out_pin out_net
    lappend gates [list $name $type $master [lrange $words 6 end] $out_pin $out_net]
  } elseif {[lindex $words 0] eq "reconnect" && [llength $words] == 5} {
    lappend reconnects [lrange $words 1 end]
  } else {
    stop "unread line in $patch_file: $line"
  }
}
close $file
if {[llength $gates] == 0 || [llength $reconnects] == 0} {
  stop "$patch_file holds no spare gates or no reconnection"
}

# Nets and instances as the netlist names them
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares: every input on the cluster's tie net and the output open
set free [dict create]
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match *_tie [$inst getName]]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set is_free 0
      }
    } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
        set is_free 0
      }
    }
  }
  if {$is_free} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Where each gate goes: the centre of the existing pins it will join,
# else of the whole patch
set known_points {}
foreach gate $gates {
  lassign $gate name type master pins out_pin out_net
  foreach net_name [concat [dict values $pins] [list $out_net]] {
    set net [find_net $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend known_points [iterm_center $iterm]
      }
    }
  }
}
foreach entry $reconnects {
  lassign $entry inst_name pin
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    stop "no instance $inst_name to reconnect"
  }
  lappend known_points [iterm_center [$inst findITerm $pin]]
}
proc centre_of {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set patch_centre [centre_of $known_points]

# Nearest free spare of each gate's type. A gate's target also counts the
# register pins that its output will drive and the spares already taken for
# the gates that drive it: a gate with new nets only went to the patch
# centre, and on the compact layout that detour missed setup from desc_valid
# by 131 ps.
set taken_at [dict create]
set used {}
set mapping {}
foreach gate $gates {
  lassign $gate name type master pins out_pin out_net
  set points {}
  foreach net_name [concat [dict values $pins] [list $out_net]] {
    set net [find_net $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [iterm_center $iterm]
      }
    }
    if {[dict exists $taken_at $net_name]} {
      lappend points [dict get $taken_at $net_name]
    }
  }
  foreach entry $reconnects {
    lassign $entry inst_name pin old_net new_net
    if {$new_net eq $out_net} {
      lappend points [iterm_center [[find_inst $inst_name] findITerm $pin]]
    }
  }
  set target [expr {[llength $points] > 0 ? [centre_of $points] : $patch_centre}]
  set best ""
  set best_distance Inf
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    lassign [iterm_center [lindex [$inst getITerms] 0]] x y
    set distance [to_um [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $spare_reach} {
    stop [format "no free %s spare (%s) within %.1f um of (%.1f, %.1f) for %s%s" $type $master $spare_reach \
      [to_um [lindex $target 0]] [to_um [lindex $target 1]] $name \
      [expr {$best eq "" ? "" : [format ", the nearest is %.1f um away" $best_distance]}]]
  }
  lappend used $best
  lappend mapping [list $name $type $best $best_distance $target]
  dict set taken_at $out_net [iterm_center [lindex [$best getITerms] 0]]
}

# Rewiring
# Tie nets that lose loads, nets that gain or lose a pin, and the new nets
# are the touched nets.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
proc net_for {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      stop "the patch names net $name, which the base does not have"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
foreach gate $gates spare_entry $mapping {
  lassign $gate name type master pins out_pin out_net
  set inst [lindex $spare_entry 2]
  # a combinational spare is dont_touch until it is taken, and stays so after
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [net_for $net_name]
    $iterm connect $net
    touch $net
  }
  set net [net_for $out_net]
  [$inst findITerm $out_pin] connect $net
  touch $net
  $inst setDoNotTouch 1
}
foreach entry $reconnects {
  lassign $entry inst_name pin old_net new_net
  set iterm [[find_inst $inst_name] findITerm $pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne [[find_net $old_net] getName]} {
    stop "$inst_name/$pin is not on $old_net as the patch expects"
  }
  touch $current
  $iterm disconnect
  set net [net_for $new_net]
  $iterm connect $net
  touch $net
}

# One driver on every touched net; a net that lost its last load keeps its
# driver and loses its wire with the others
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 && ![string match spare_*_tie_lo $name]} {
    stop "net $name has $drivers drivers after the patch"
  }
}

# Wires of the touched nets only
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_file [eco_file eco_metal.congestion]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$overflow > 0} {
  stop "global route leaves $overflow gcell edges short of tracks (see $congestion_file)"
}
lassign [split $route_layers -] bottom_layer top_layer
set violations_file [eco_file eco_metal.drc]
file delete $violations_file
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
check_antennas -report_file [eco_file eco_metal.antenna]

# Base layers unchanged
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne $now} {
    incr moved
  }
}
if {$moved > 0 || [dict size $placement_before] != [llength [$block getInsts]]} {
  stop "$moved cells moved or changed, [expr {[llength [$block getInsts]] - [dict size $placement_before]}] added"
}

# Views, then the report's parts that need no timing
write_db [eco_file eco_metal.odb]
write_def [eco_file eco_metal.def]
set lines [list "spares_used [llength $used]" "nets_touched [dict size $touched]" "router_violations $violations"]
foreach gate $gates spare_entry $mapping {
  lassign $spare_entry name type inst distance target
  lassign [$inst getLocation] x y
  lappend lines [format "spare %s %s %s at (%.3f, %.3f), %.1f um from its pins" $name $type [$inst getName] \
    [to_um $x] [to_um $y] $distance]
}
foreach entry $reconnects {
  lappend lines "reconnect [join $entry { }]"
}
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [to_um [$wire getLength]]}]
  lappend lines [format "rerouted %s %.2f um" $name $length]
}
set file [open [eco_file eco_metal.rpt] w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$violations > 0} {
  stop "the router leaves $violations violations (see $violations_file)"
}
