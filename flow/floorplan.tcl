# Floorplan of ffe

source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
require_file $netlist_file
read_verilog $netlist_file
link_design $design_top
set block [ord::get_db_block]

# Netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die, fixed at RTL freeze (settings)
if {abs($core_height / $core_height_step - round($core_height / $core_height_step)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and row pairs"
}
set core_area [expr {$core_width * $core_height}]
set fixed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "netlist cells %.1f um2, macros %.1f um2: %.2f%% of the fixed core" \
  $cell_area $macro_area [expr {100 * $fixed_utilization}]]
if {$fixed_utilization > $core_utilization_max} {
  error [format "the netlist no longer fits the fixed core: cells and macros take %.2f%% of %.1f um2, over %.0f%%" \
    [expr {100 * $fixed_utilization}] $core_area [expr {100 * $core_utilization_max}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site $site_name
make_stack_tracks

# Macros by kind, bank and half
# Bank macros are found by the bank index in their hierarchical name
# (g_bank[0].u_bank...); those of the upper half of a bank's rows are under
# g_upper.
set state_macros [dict create]
set vector_macros [dict create]
set buffer_macros {}
foreach inst $macros {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {$cell eq "fakeregfile_64x64"} {
    lappend buffer_macros $inst
    continue
  }
  if {![regexp {bank\D{0,3}(\d+)} $name -> bank]} {
    error "macro $name ($cell) has no bank index in its name"
  }
  set half [expr {[regexp {g_upper} $name] ? "upper" : "lower"}]
  switch $cell {
    fakeram_256x64 { dict set state_macros $bank $half $inst }
    fakeram_256x128 { dict lappend vector_macros "$bank $half" $inst }
    default { error "unexpected macro $name ($cell)" }
  }
}
proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set banks [lsort -integer [dict keys $state_macros]]
if {$banks ne {0 1}} {
  error "expected banks 0 and 1, found state macros of banks {$banks}"
}
foreach bank $banks {
  foreach half {lower upper} {
    if {![dict exists $state_macros $bank $half] || ![dict exists $vector_macros "$bank $half"]
        || [llength [dict get $vector_macros "$bank $half"]] != 4} {
      error "bank $bank, $half half: expected one fakeram_256x64 and four fakeram_256x128"
    }
    dict set vector_macros "$bank $half" [by_name [dict get $vector_macros "$bank $half"]]
    puts "bank $bank $half: state [[dict get $state_macros $bank $half] getName]"
    foreach inst [dict get $vector_macros "$bank $half"] {
      puts "bank $bank $half: vector [$inst getName]"
    }
  }
}
if {[llength $buffer_macros] != 4} {
  error "expected four fakeregfile_64x64, found [llength $buffer_macros]"
}
set buffer_macros [by_name $buffer_macros]
foreach inst $buffer_macros {
  puts "export buffer: [$inst getName]"
}

# Band geometry
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [master_size [lindex [dict get $vector_macros "0 lower"] 0]] vector_width vector_height
lassign [master_size [dict get $state_macros 0 lower]] state_width state_height
lassign [master_size [lindex $buffer_macros 0]] buffer_width buffer_height
if {$state_width != $vector_width || 2 * $state_height != $vector_height} {
  error "two state macros do not stack to the size of a vector macro"
}
set group_width [expr {4 * $vector_width + 2 * $pin_channel}]
set band_width [expr {2 * $group_width + $state_width}]
set stack_x [expr {$x1 - $buffer_width}]
set stack_y [expr {$y0 + $stack_offset}]
set stack_top [expr {$stack_y + 3 * $buffer_pitch + $buffer_height}]

# North band, bank 0, around the descriptor gap at the core's middle, or
# desc_gap_shift east of it
set north_x [expr {($x0 + $x1) / 2 - $desc_gap / 2 - $group_width + $desc_gap_shift}]
set north_x [expr {$x0 + round(($north_x - $x0) / $site_width) * $site_width}]
set desc_span [list [expr {$north_x + $group_width}] [expr {$north_x + $group_width + $desc_gap}]]
set north_end [expr {$north_x + $band_width + $desc_gap}]
# The lower group may stand further west, widening the gap; the pins keep
# desc_span
set north_lower_x [expr {$north_x - round($north_lower_shift / $site_width) * $site_width}]

# South band, bank 1, east of the clock gap
set south_x [expr {$x0 + $clock_gap}]
set apb_span [list [expr {$south_x + $group_width}] [expr {$south_x + $group_width + $apb_gap}]]
set south_end [expr {$south_x + $band_width + $apb_gap}]

# Each band must leave room for logic at its ends, counted with the halos; at
# the east end, up to the buffer stack where it stands beside the band
proc beside_stack {band_lo band_hi} {
  global stack_y stack_top macro_halo
  return [expr {$stack_y < $band_hi + $macro_halo && $stack_top > $band_lo - $macro_halo}]
}
set north_east_room [expr {$x1 - $north_end}]
if {[beside_stack [expr {$y1 - $vector_height}] $y1]} {
  set north_east_room [expr {$stack_x - $north_end - 2 * $macro_halo}]
}
set south_east_room [expr {$x1 - $south_end - $macro_halo}]
if {[beside_stack $y0 [expr {$y0 + $vector_height}]]} {
  set south_east_room [expr {$stack_x - $south_end - 2 * $macro_halo}]
}
set rooms [dict create \
  "north band, west end" [expr {$north_lower_x - $x0}] \
  "north band, east end" $north_east_room \
  "south band, east end" $south_east_room]
dict for {place room} $rooms {
  if {$room < $band_room_min} {
    error "$place keeps [format %.2f $room] um, under $band_room_min (core $core_width x $core_height)"
  }
}

# FN (MY) turns the west-edge pins of a fakeram to the east, so each pair
# faces its pins across a channel.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
proc put_group {vectors x y} {
  global vector_width pin_channel
  foreach pair {{0 1} {2 3}} {
    put_macro [lindex $vectors [lindex $pair 0]] $x $y MY
    set x [expr {$x + $vector_width + $pin_channel}]
    put_macro [lindex $vectors [lindex $pair 1]] $x $y R0
    set x [expr {$x + $vector_width}]
  }
}
# From the west: lower group, gap, state column (lower rows at the bottom,
# pins facing the gap), upper group. The column's gap between its macros
# takes it past the band's inner edge, so the macro at the core edge keeps
# the band's place.
foreach bank {0 1} x [list $north_x $south_x] gap [list $desc_gap $apb_gap] \
    lower_x [list $north_lower_x $south_x] {
  set y [expr {$bank == 0 ? $y1 - $vector_height : $y0}]
  put_group [dict get $vector_macros "$bank lower"] $lower_x $y
  set x [expr {$x + $group_width + $gap}]
  set state_y [expr {$bank == 0 ? $y - $state_gap : $y}]
  put_macro [dict get $state_macros $bank lower] $x $state_y R0
  put_macro [dict get $state_macros $bank upper] $x [expr {$state_y + $state_height + $state_gap}] R0
  put_group [dict get $vector_macros "$bank upper"] [expr {$x + $state_width}] $y
}

# Export buffer stack on the east edge, pins facing west
set index 0
foreach inst $buffer_macros {
  put_macro $inst $stack_x [expr {$stack_y + $index * $buffer_pitch}] R0
  incr index
}
check_macros

# Keep-outs
foreach inst $macros {
  set halo [to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages along pin edges keep global placement out of room for
# hold buffers; repair and legalization may still use it.
proc soft_blockage {block x_lo y_lo x_hi y_hi} {
  set blockage [odb::dbBlockage_create $block [to_dbu $x_lo] [to_dbu $y_lo] [to_dbu $x_hi] [to_dbu $y_hi]]
  $blockage setSoft
}
foreach inst $macros {
  set box [$inst getBBox]
  set lo [to_um [$box yMin]]
  set hi [to_um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [to_um [$box xMax]]
    soft_blockage $block [expr {$edge + $macro_halo}] $lo [expr {$edge + $macro_halo + $pin_keep}] $hi
  } else {
    set edge [to_um [$box xMin]]
    soft_blockage $block [expr {$edge - $macro_halo - $pin_keep}] $lo [expr {$edge - $macro_halo}] $hi
  }
}

# Pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc edge_span {lo hi} {
  global pin_margin macro_halo
  return [format "%.3f-%.3f" [expr {$lo + $macro_halo + $pin_margin}] [expr {$hi - $macro_halo - $pin_margin}]]
}
# The exp_* pins take the east edge above the stack, or below it when raised
if {$stack_offset == 0} {
  set export_span [list $stack_top $y1]
} else {
  set export_span [list $y0 $stack_y]
}
# Each gap must hold its pins two tracks apart
set pin_regions [list \
  top $desc_span {desc_*} \
  bottom [list $x0 $south_x] {clk rst_n} \
  bottom $apb_span {pclk apb_* scan_*} \
  right $export_span {exp_*}]
set tech [[ord::get_db] getTech]
foreach {edge span patterns} $pin_regions {
  set layer [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set pin_pitch [expr {2 * [to_um [[$tech findLayer $layer] getPitch]]}]
  set width [expr {[lindex $span 1] - [lindex $span 0] - 2 * ($macro_halo + $pin_margin)}]
  set count [llength [port_names $patterns]]
  if {$count == 0} {
    error "no ports match $patterns"
  }
  if {$width < $count * $pin_pitch} {
    error "$edge gap $span holds no $count pins of $patterns (core $core_width x $core_height)"
  }
  set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:[edge_span {*}$span]
}
if {$pin_reference eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  set pin_count 0
  foreach line [split [exec python3 $repo_dir/scripts/check_interface.py pins \
      --reference [file join $repo_dir $pin_reference]] "\n"] {
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pin_reference is not a port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr pin_count
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $pin_reference"
    }
  }
  puts "pins: $pin_count placed from $pin_reference"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows that tapcell left without a tap get one at their middle
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped {
    lassign $tap x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set site [to_dbu $site_width]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}

# Report
set core [core_box]
set used [expr {($cell_area + $macro_area) / ([to_um [$core dx]] * [to_um [$core dy]])}]
write_report floorplan [list \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "core_um %.3f %.3f %.3f %.3f" [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "utilization %.4f" $used] \
  [format "north_band_um %.3f %.3f" $north_lower_x $north_end] \
  [format "desc_gap_um %.3f %.3f" {*}$desc_span] \
  [format "south_band_um %.3f %.3f" $south_x $south_end] \
  [format "apb_gap_um %.3f %.3f" {*}$apb_span] \
  [format "buffer_stack_um %.3f %.3f %.3f %.3f" $stack_x $stack_y $x1 $stack_top] \
  [format "room_um north_west %.3f north_east %.3f south_east %.3f" {*}[dict values $rooms]] \
  "rows_tapped_by_hand $added"]

save_stage floorplan
