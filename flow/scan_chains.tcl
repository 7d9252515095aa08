# Scan chain procedures shared by the stitch after global placement and the
# re-stitch after the clock tree

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync {inst} {
  global sync_pattern
  return [regexp $sync_pattern [$inst getName]]
}

# A synchronizer flop must not end a chain: the first non-synchronizer flop
# from that end takes its place.
proc keep_sync_inside {order} {
  set last [expr {[llength $order] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    if {![is_sync [lindex $order $end]]} {
      continue
    }
    for {set index [expr {$end + $step}]} {$index >= 0 && $index <= $last} {incr index $step} {
      if {![is_sync [lindex $order $index]]} {
        set swap [lindex $order $index]
        lset order $index [lindex $order $end]
        lset order $end $swap
        break
      }
    }
    if {[is_sync [lindex $order $end]]} {
      error "chain has only synchronizer flops"
    }
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}
# A tie, buffer or inverter left driving nothing is removed, and so in turn
# is the cell that fed it.
proc remove_if_dead {inst} {
  if {[is_spare $inst] || ![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  set removed 1
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      incr removed [remove_if_dead $driver]
    }
  }
  return $removed
}

# Instance names as the netlist spells them, without the escapes of odb
proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

# Chain record for the shift simulation, from a list of {index clock order}
# Each SDFH inverts (QN), so a chain of odd length gives scan_out the
# complement of the bit that entered at scan_in. Returns a report line for
# each chain.
proc write_chain_record {chains path} {
  set file [open $path w]
  puts $file "\{\n  \"chains\": \["
  set records {}
  set lines {}
  foreach entry $chains {
    lassign $entry index clock order
    set length [llength $order]
    set inverting [expr {$length % 2 == 1 ? "true" : "false"}]
    set names {}
    foreach inst $order {
      lappend names "\"[plain_name $inst]\""
    }
    lappend records [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inversions\": %d, \"out_inverted\": %s, \"cells\": \[%s\]\}" \
      $index $clock $index $index $length $length $inverting [join $names ", "]]
    lappend lines "chain $index $clock length $length out_inverted $inverting first [plain_name [lindex $order 0]] last [plain_name [lindex $order end]]"
  }
  puts $file [join $records ",\n"]
  puts $file "  \]\n\}"
  close $file
  return $lines
}
