# Boundary slacks of the hand-off views in a wrapper, or of the block on its final layout

set trial $::env(VIEW_TRIAL)
set corner $::env(VIEW_CORNER)
set script_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $script_dir]
set trial_dir [file normalize $::env(TRIAL_DIR)]
file mkdir $trial_dir

# Interface groups: name, direction, ports
set groups {
  desc_in input {desc_valid desc_data[*]}
  desc_ready output {desc_ready}
  exp_out output {exp_valid exp_data[*]}
  exp_ready input {exp_ready}
  apb_in input {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out output {apb_prdata[*] apb_pready apb_pslverr}
  reset input {rst_n}
  scan_in input {scan_en scan_in[*]}
  scan_out output {scan_out[*]}
}

if {$trial in {wrapper budgets budgets_mean}} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
  read_lef $::env(TECH_LEF)
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $handoff_dir/ffe.lef
  read_liberty $handoff_dir/ffe_[string tolower $corner].lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_verilog [file normalize $::env(WRAPPER)]
} elseif {$trial in {block block_view}} {
  source $repo_dir/flow/common.tcl
  read_db [file join $final_dir ffe.odb]
  read_libraries [list $corner]
  set_stack_rc
  set ::clock_tree_built 1
} else {
  error "unknown VIEW_TRIAL $trial"
}

# Wrapper with a flop on every port, on ideal clocks of the functional mode
if {$trial eq "wrapper"} {
  link_design ffe_wrapper
  create_clock -name clk -period 943 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
}

# Ports straight through, with the block's own budgets; the view was written without the
# board-side driver, so it stays out here too
if {$trial eq "budgets"} {
  link_design ffe_through
  set ::timing_view 1
  read_sdc $repo_dir/constraints/ffe_func.sdc
}

# The same as a chip with its tree built sees it: each budget counted from the block's mean
# clock arrival, as the integration notes give it. A wrapper has no registers of the block,
# so the SDC's reference falls back to the clock edge at the pin, and each port delay is
# moved by the mean here.
if {$trial eq "budgets_mean"} {
  link_design ffe_through
  set ::timing_view 1
  set means [dict create]
  set file [open [file join $trial_dir block_view_[string tolower $corner].txt]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mean_arrival (\S+) (\S+)$} $line -> clock mean]} {
      dict set means $clock $mean
    }
  }
  close $file
  if {[dict size $means] != 2} {
    error "no mean clock arrivals in the block_view report at $corner"
  }
  proc shifted {sign arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set shift [expr {$sign * [dict get $::means $clock]}]
    foreach option {-max -min} {
      set index [lsearch -exact $arguments $option]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] + $shift}]
      }
    }
    return $arguments
  }
  rename set_input_delay block_set_input_delay
  rename set_output_delay block_set_output_delay
  proc set_input_delay {args} { block_set_input_delay {*}[shifted 1 $args] }
  proc set_output_delay {args} { block_set_output_delay {*}[shifted -1 $args] }
  read_sdc $repo_dir/constraints/ffe_func.sdc
  # The clock reaches the block's pin at the edge, and the view's clock-tree arcs carry
  # the insertion from there, as at a chip whose tree is built
  set_propagated_clock [all_clocks]
}

# The block as signed off, or as its views were written
if {$trial in {block block_view}} {
  if {$trial eq "block_view"} {
    set ::timing_view 1
  }
  read_constraints
  require_file $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# Worst slack of each group
proc worst_slack {side selection} {
  set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set lines [list "# Written by scripts/try_views.tcl, trial $trial at $corner"]
foreach {name direction patterns} $groups {
  if {$trial eq "wrapper"} {
    set pins [get_pins [lmap pattern $patterns { string cat u_ffe/ $pattern }]]
    set selection [expr {$direction eq "input" ? [list -to $pins] : [list -through $pins]}]
  } else {
    set ports [get_ports $patterns]
    set selection [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
  }
  foreach side {max min} check {setup hold} {
    lappend lines "$check $name [worst_slack $side $selection]"
  }
}
if {$trial in {block block_view}} {
  foreach clock {clk pclk} {
    lappend lines [format "mean_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
  }
}

set path [file join $trial_dir ${trial}_[string tolower $corner].txt]
set file [open $path w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
