# Hand-off views of the final layout

source [file join [file dirname [info script]] common.tcl]

set view_kind [setting_from_env VIEW_KIND timing]
set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $repo_dir/build/handoff]]
file mkdir $handoff_dir
read_db [file join $final_dir ffe.odb]
set_stack_rc
set ::clock_tree_built 1

# Liberty of one corner a session, since with several loaded the fast view takes
# the slow corner's clock-to-output; the slow session also writes the LEF abstract
# and the parasitics
if {$view_kind eq "timing"} {
  set corner [setting_from_env VIEW_CORNER SS]
  read_libraries [list $corner]

  # The board-side driver stays out of the timing view (see the port constraints)
  set ::timing_view 1
  read_constraints
  require_file $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_timing_model -library_name ffe_[string tolower $corner] -cell_name ffe \
    [file join $handoff_dir ffe_[string tolower $corner].lib]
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
  read_libraries
  read_constraints
  write_sdc -map_hpins [file join $handoff_dir ffe_$mode.sdc]
} else {
  error "unknown VIEW_KIND $view_kind"
}
puts "hand-off view $view_kind written to $handoff_dir"
