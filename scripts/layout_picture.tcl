# Picture of a layout, drawn from its DEF, with the spare cells marked

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env DEF_FILE $build_dir/spares.def]
set image_file [setting_from_env IMAGE_FILE [file rootname $def_file].png]
set image_resolution [setting_from_env IMAGE_RESOLUTION 0.18]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Spare cells by cluster
set clusters [dict create]
set spare_count 0
set tie_count 0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    if {[string match *_tie [$inst getName]]} {
      incr tie_count
    } else {
      incr spare_count
    }
  } elseif {[[$inst getMaster] isBlock]} {
    incr macro_count
  } elseif {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cell_count
  }
}

proc draw {} {
  global block clusters spare_count tie_count cell_count macro_count image_file image_resolution def_file

  # Cells, macros and pins; supply wires and names are left out so the
  # placement stays readable.
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Spares highlighted red, which shows only at finer resolutions, and a red
  # dot and number per cluster. Labels are sized in pixels, not microns, so
  # the dot is scaled with the resolution to stay about 4 um across.
  set dot_size [expr {max(8, round(3.0 / $image_resolution))}]
  set number_size [expr {max(7, round($dot_size / 1.6))}]
  set centres [dict create]
  dict for {cluster insts} $clusters {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
      gui::highlight_inst [$inst getName] 4
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set centres $cluster [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
      [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
  }

  # Number to the upper right, or to the upper left where another cluster
  # stands within 10 um to the right
  dict for {cluster centre} $centres {
    lassign $centre x y
    add_label -position [list $x $y] -anchor center -color red -size $dot_size "\u25cf"
    set side right
    dict for {other point} $centres {
      lassign $point ox oy
      if {$other ne $cluster && $ox >= $x && $ox - $x < 10.0 && abs($oy - $y) < 10.0} {
        set side left
      }
    }
    if {$side eq "left"} {
      add_label -position [list [expr {$x - 2.0}] [expr {$y + 1.5}]] -anchor "bottom right" \
        -color yellow -size $number_size $cluster
    } else {
      add_label -position [list [expr {$x + 2.0}] [expr {$y + 1.5}]] -anchor "bottom left" \
        -color yellow -size $number_size $cluster
    }
  }

  # Legend under the die
  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set text_size [expr {max(10, round(2.6 / $image_resolution))}]
  set line [expr {1.6 * $text_size * $image_resolution}]
  add_label -position [list $left [expr {$bottom - 2.0 * $line}]] -anchor "left center" -color white -size $text_size \
    [format "%s, die %.1f x %.1f um: %d standard cells without taps (grey), %d macros (green), pins on the die edge" \
      [file tail $def_file] [expr {$right - $left}] [expr {$top - $bottom}] \
      $cell_count $macro_count]
  add_label -position [list $left [expr {$bottom - 3.2 * $line}]] -anchor "left center" -color red -size $text_size \
    [format "%d spare clusters (red dots, cluster number in yellow) of %d spare cells and %d tie cells" \
      [dict size $clusters] $spare_count $tie_count]

  save_image -resolution $image_resolution \
    -area [list [expr {$left - 6}] [expr {$bottom - 4.0 * $line}] [expr {$right + 6}] [expr {$top + 6}]] \
    $image_file
}

# Highlights and labels need the GUI, which runs offscreen here. A failed
# save_image is only a warning, so the file is checked afterwards.
file delete $image_file
gui::show draw false
if {![file exists $image_file]} {
  error "no picture written to $image_file"
}
puts "wrote $image_file"
