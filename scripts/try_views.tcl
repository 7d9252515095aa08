# Boundary slacks of the hand-off views in a wrapper, or of the block on its final layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set trial $::env(VIEW_TRIAL)
set corner $::env(VIEW_CORNER)
set mode [setting_from_env VIEW_MODE func]
set sdc_file [file normalize $repo_dir/constraints/ffe_$mode.sdc]
set trial_dir [file normalize $::env(TRIAL_DIR)]
file mkdir $trial_dir

# Port budgets counted from each clock's mean arrival at the block's registers, as the
# integration notes give them to the chip: the SDC's reference register is dropped and
# each port delay moves by the mean
proc count_budgets_from_mean {means} {
  set ::budget_means $means
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} { sdc_set_input_delay {*}[budget_from_mean 1 $args] }
  proc set_output_delay {args} { sdc_set_output_delay {*}[budget_from_mean -1 $args] }
}

proc budget_from_mean {sign arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    set arguments [lreplace $arguments $index [expr {$index + 1}]]
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set shift [expr {$sign * [dict get $::budget_means $clock]}]
  foreach option {-max -min} {
    set index [lsearch -exact $arguments $option]
    if {$index >= 0} {
      lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] + $shift}]
    }
  }
  return $arguments
}

# Worst setup and hold slack of every signal port in ps, as lines "setup PORT SLACK"
# and "hold PORT SLACK", with none where nothing is timed. With an instance its pins
# stand in for the ports: inputs are timed up to the pin, outputs through it.
proc port_slack_lines {{instance ""}} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  if {$instance eq ""} {
    set objects [get_ports *]
  } else {
    set objects [get_pins -of_objects [get_cells $instance]]
  }
  set lines {}
  foreach object $objects {
    set name [get_full_name $object]
    if {$instance ne ""} {
      set name [string range $name [string length $instance/] end]
    }
    if {$name in $clock_ports} {
      continue
    }
    if {$instance eq ""} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
    }
    set input [expr {[get_property $object direction] eq "input"}]
    if {$instance eq ""} {
      set selection [list [expr {$input ? "-from" : "-to"}] $object]
    } else {
      set selection [list [expr {$input ? "-to" : "-through"}] $object]
    }
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend lines "$check $name none"
      } else {
        lappend lines [format "%s %s %.2f" $check $name [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return [lsort -dictionary $lines]
}

if {$trial in {wrapper budgets budgets_mean}} {
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
  read_lef $::env(TECH_LEF)
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $handoff_dir/ffe.lef
  read_liberty [setting_from_env VIEW_LIBERTY $handoff_dir/ffe_[string tolower $corner].lib]
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_verilog [file normalize $::env(WRAPPER)]
} elseif {$trial in {block block_view}} {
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
  create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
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
  read_sdc $sdc_file
}

# The same as a chip with its tree built sees it: each budget counted from the block's mean
# clock arrival, as the integration notes give it. A wrapper has no registers of the block,
# so the SDC's reference falls back to the clock edge at the pin, and each port delay is
# moved by the mean that the block_view trial measured.
if {$trial eq "budgets_mean"} {
  link_design ffe_through
  set ::timing_view 1
  set means [dict create]
  set report [file join $trial_dir block_view_${mode}_[string tolower $corner].txt]
  require_file $report
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mean_arrival (\S+) (\S+)$} $line -> clock mean]} {
      dict set means $clock $mean
    }
  }
  close $file
  if {[dict size $means] != 2} {
    error "no mean clock arrivals in $report"
  }
  count_budgets_from_mean $means
  read_sdc $sdc_file
  # The clock reaches the block's pin at the edge, and the view's clock-tree arcs carry
  # the insertion from there, as at a chip whose tree is built. The SDC's cell derate
  # scales the view's clock-to-output arcs, which the tool writes without it, as the
  # chip's own derate will.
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

set lines [list "# Written by scripts/try_views.tcl, trial $trial in $mode mode at $corner"]
if {$trial in {block block_view}} {
  foreach clock {clk pclk} {
    lappend lines [format "mean_arrival %s %.2f" $clock [mean_clock_arrival $clock]]
  }
}
set lines [concat $lines [port_slack_lines [expr {$trial eq "wrapper" ? "u_ffe" : ""}]]]

set path [file join $trial_dir ${trial}_${mode}_[string tolower $corner].txt]
set file [open $path w]
puts $file [join $lines "\n"]
close $file
puts "[llength $lines] lines written to $path"
