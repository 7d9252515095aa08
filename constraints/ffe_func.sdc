# Functional mode
set constraints_dir [file dirname [file normalize [info script]]]

# The clk period is the speed grade's, in ps: CLK_PERIOD_PS from sign-off's mode
# variables or from the flow's environment (943 for the 1.06 GHz grade, 833 for
# the 1.2 GHz grade). There is no default, so a run without it stops here.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
  error "ffe_func.sdc: CLK_PERIOD_PS (the clk period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
source [file join $constraints_dir ffe_clocks.sdc]

# Scan enable is low in normal operation, so the scan muxes pass the
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set descriptor_budget 425
set export_budget 470
set apb_budget 4000
set input_budget 425
set output_budget 470
source [file join $constraints_dir ffe_ports.sdc]

source [file join $constraints_dir ffe_crossings.sdc]
