# Routing congestion of a placed layout: the DEF routed globally again in OpenROAD,
# whose heat map is drawn over the layout and written out per gcell

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env DEF_FILE $build_dir/route_global.def]
set image_file [setting_from_env IMAGE_FILE [file rootname $def_file]_congestion.png]
set table_file [setting_from_env TABLE_FILE [file rootname $def_file]_congestion.csv]
set image_resolution [setting_from_env IMAGE_RESOLUTION 0.18]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set_thread_count $thread_count
source $stack_dir/make_tracks_m7.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -allow_congestion

# Heat map of usage against capacity, all layers
proc draw {} {
  global image_file table_file image_resolution def_file
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_heatmap Routing Layer "All"
  gui::set_heatmap Routing ShowNumbers 0
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $table_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  save_image -resolution $image_resolution -area [list [expr {$left - 6}] [expr {$bottom - 6}] \
    [expr {$right + 6}] [expr {$top + 6}]] $image_file
}

file delete $image_file $table_file
gui::show draw false
foreach file [list $image_file $table_file] {
  if {![file exists $file]} {
    error "no output written to $file"
  }
}
puts "wrote $image_file and $table_file"
