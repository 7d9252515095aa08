# Hand-off views of the final layout

source [file join [file dirname [info script]] common.tcl]

set view_kind [setting_from_env VIEW_KIND timing]
set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $repo_dir/build/handoff]]
file mkdir $handoff_dir
read_db [file join $final_dir ffe.odb]

# Liberty of one corner a session, since with several loaded the fast view takes
# the slow corner's clock-to-output. The wire values are set after the libraries, as
# in every stage. Set before them, the extraction cut the wires into 1,121,627 pieces in
# place of the block's 869,975, and the latest clock sink came 10 ps (SS) and 11 ps (FF)
# earlier than in the block's own timing.
set corner [expr {$view_kind eq "timing" ? [setting_from_env VIEW_CORNER SS] : $timing_corner}]
read_libraries [list $corner]
set_stack_rc
set ::clock_tree_built 1

# The model as the tool writes it, which the Makefile corrects at the ports into the
# corner's view, and in the slow session the LEF abstract and the parasitics. The
# board-side driver stays out of the timing view (see the port constraints).
if {$view_kind eq "timing"} {
  set name [string tolower $corner]
  set ::timing_view 1
  read_constraints
  require_file $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  file mkdir [file join $handoff_dir timing]
  write_timing_model -library_name ffe_$name -cell_name ffe [file join $handoff_dir timing ffe_${name}_model.lib]
  if {$corner eq $timing_corner} {
    # The clock ports are marked as clocks in the abstract
    foreach port {clk pclk} {
      set bterm [[ord::get_db_block] findBTerm $port]
      $bterm setSigType CLOCK
      [$bterm getNet] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir ffe.lef]
    write_spef [file join $handoff_dir ffe.spef]
  }
} elseif {$view_kind eq "sdc"} {
  set mode [setting_from_env VIEW_MODE func]
  set sdc_file [file normalize $repo_dir/constraints/ffe_$mode.sdc]
  read_constraints
  write_sdc -map_hpins [file join $handoff_dir ffe_$mode.sdc]
} else {
  error "unknown VIEW_KIND $view_kind"
}
puts "hand-off view $view_kind written to $handoff_dir"
