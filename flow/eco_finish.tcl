# Final views of the metal-only ECO, once its timing has passed in both modes

source [file join [file dirname [info script]] common.tcl]

set eco_dir [file normalize [setting_from_env ECO_DIR $repo_dir/build/eco/pnr]]
foreach mode {ffe_func ffe_shift} {
  require_file [file join $eco_dir eco_timing_$mode.rpt]
  if {[file exists [file join $eco_dir eco_timing_$mode.stop]]} {
    error "the ECO's timing in $mode stopped it"
  }
}
read_db [file join $eco_dir eco_metal.odb]
file mkdir $final_dir
write_db [file join $final_dir ffe.odb]
write_def [file join $final_dir ffe.def]
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] [file join $final_dir ffe.v]
