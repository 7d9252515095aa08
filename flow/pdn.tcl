# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set core [core_box]
set x0 [to_um [$core xMin]]
set y0 [to_um [$core yMin]]
set x1 [to_um [$core xMax]]
set y1 [to_um [$core yMax]]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset 0.513

# M7 straps on the feed grid; an offset places the strap's centre line from
# the core's west edge.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch -nets VDD -offset $feed_offset_vdd
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch -nets VSS -offset $feed_offset_vss
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Bank macros: the core's M5 straps cross their M4 supply stripes
define_pdn_grid -name bank_macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid bank_macros -layers {M4 M5}

# Export buffer stack: the densest load, so more M7 straps run over it
# They alternate between the nets every m7_stack_step, in line with the VDD
# feed strap nearest the stack, and skip places that a feed strap takes.
set stack_lo Inf
set stack_hi -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set stack_lo [expr {min($stack_lo, [to_um [$box xMin]])}]
    set stack_hi [expr {max($stack_hi, [to_um [$box xMax]])}]
  }
}
set feed_straps {}
for {set x [expr {$x0 + $feed_offset_vdd}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
  lappend feed_straps [list $x VDD]
}
for {set x [expr {$x0 + $feed_offset_vss}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
  lappend feed_straps [list $x VSS]
}
# The anchor is the VDD feed column nearest the stack's centre
set vdd_phase [expr {fmod($feed_offset_vdd, $feed_pitch)}]
set anchor [expr {$x0 + $vdd_phase + $feed_pitch * round((($stack_lo + $stack_hi) / 2 - $x0 - $vdd_phase) / $feed_pitch)}]
set clearance [expr {$m7_stack_width + 2 * [to_um [[[[ord::get_db] getTech] findLayer M7] getSpacing]]}]
set first [expr {int(ceil(($stack_lo + $m7_stack_width / 2 - $anchor) / $m7_stack_step))}]
set last [expr {int(floor(($stack_hi - $m7_stack_width / 2 - $anchor) / $m7_stack_step))}]
set stack_straps {}
for {set step $first} {$step <= $last} {incr step} {
  set x [expr {$anchor + $step * $m7_stack_step}]
  set free 1
  foreach feed $feed_straps {
    if {abs([lindex $feed 0] - $x) < $clearance} {
      set free 0
    }
  }
  if {$free} {
    set net [expr {$step % 2 == 0 ? "VDD" : "VSS"}]
    add_pdn_stripe -grid core -layer M7 -width $m7_stack_width -pitch $feed_pitch -nets $net \
      -offset [expr {$x - $x0}] -number_of_straps 1
    lappend stack_straps [format "%s %.3f" $net $x]
  }
}
define_pdn_grid -name buffer_macros -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid buffer_macros -layers {M4 M5}

pdngen
check_supplies -floorplanning

# Track share of straps on M6 and M7
# A strap takes every track whose wire would come closer than the minimum
# spacing; the share is weighted by strap length.
set tech [[ord::get_db] getTech]
set share_lines {}
set used_total 0.0
set free_total 0.0
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pitch [to_um [$layer getPitch]]
  set reach [expr {[to_um [$layer getSpacing]] + [to_um [$layer getWidth]] / 2}]
  set span [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
  set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
  set used 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set width [to_um [$box getDY]]
          set run [to_um [$box getDX]]
        } else {
          set width [to_um [$box getDX]]
          set run [to_um [$box getDY]]
        }
        set tracks [expr {ceil(($width + 2 * $reach) / $pitch)}]
        set used [expr {$used + $tracks * $run}]
      }
    }
  }
  set available [expr {$span / $pitch * $length}]
  set used_total [expr {$used_total + $used}]
  set free_total [expr {$free_total + $available}]
  lappend share_lines [format "track_share_%s %.4f" $name [expr {$used / $available}]]
}
set share [expr {$used_total / $free_total}]
lappend share_lines [format "track_share_M6_M7 %.4f" $share]
if {$share > $strap_track_limit} {
  error "straps take [format %.1f [expr {100 * $share}]]% of M6 and M7 tracks"
}

# Feed points: the chip's feed grid, each point on an M7 strap of its net
proc strap_boxes {block net_name layer_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $boxes
}
set feeds [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} start [list $feed_offset_vdd $feed_offset_vss] {
  set straps [strap_boxes $block $net_name M7]
  for {set x [expr {$x0 + $start}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + $feed_pitch}]} {
      set landed 0
      foreach strap $straps {
        lassign $strap x_lo x_hi y_lo y_hi
        if {($x_lo + $x_hi) / 2 == [to_dbu $x] && [to_dbu $y] >= $y_lo && [to_dbu $y] <= $y_hi} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        error "no $net_name M7 strap under the feed point at ($x, $y) um"
      }
      dict lappend feeds $net_name [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
}
set file [open [file join $build_dir feed_points.json] w]
puts $file "\{"
puts $file "  \"VDD\": \[[join [dict get $feeds VDD] {, }]\],"
puts $file "  \"VSS\": \[[join [dict get $feeds VSS] {, }]\]"
puts $file "\}"
close $file

write_report pdn [concat $share_lines [list \
  "stack_straps [join $stack_straps {, }]" \
  "feed_points_VDD [llength [dict get $feeds VDD]]" \
  "feed_points_VSS [llength [dict get $feeds VSS]]"]]

save_stage pdn
