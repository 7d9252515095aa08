# SLVT cells of a layout by the registers they lead to
# Each SLVT cell off the clock tree is followed forward through logic to the
# first register, macro or output port; the count goes to that end's group
# (its name without bit indices), or to "clock tree" for cells on clock nets.
read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc group_name {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc first_ends {inst limit} {
  set ends {}
  set seen [dict create]
  set frontier [list $inst]
  for {set depth 0} {$depth < $limit && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          lappend ends "port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set target [$load getInst]
          set master [$target getMaster]
          if {[dict exists $seen [$target getName]]} {
            continue
          }
          dict set seen [$target getName] 1
          if {[$master isBlock] || [$master isSequential]} {
            lappend ends [group_name [$target getName]]
          } else {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $ends]
}

set counts [dict create]
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} {
    continue
  }
  incr total
  if {![string match *_SL [$master getName]]} {
    continue
  }
  incr slvt
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match ICG* [$master getName]] || [string match clkbuf* [$inst getName]]} {
    dict incr counts "clock tree"
    continue
  }
  set ends [first_ends $inst 12]
  if {[llength $ends] == 0} {
    dict incr counts "no end within 12 cells"
  } else {
    dict incr counts [lindex $ends 0]
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $group]
}
