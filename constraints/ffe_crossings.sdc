# Crossings between clk and pclk

# Each crossing lands on the first stage of a synchronizer, or is held data
# (configuration copy, counter select and snapshot) that a synchronized
# handshake qualifies.
proc crossing_cells {clock pattern} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc synchronizer_inputs {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*u_sync_*stage1*/D} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One clk period of the speed grade in every mode (CLK_PERIOD_PS, as in the
# functional constraints)
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
  error "ffe_crossings.sdc: CLK_PERIOD_PS (the clk period in ps) is not set"
}
set crossing_bound $::env(CLK_PERIOD_PS)

# pclk to clk
set clk_synchronizers [synchronizer_inputs clk]
set pclk_held [concat [crossing_cells pclk {*u_cdc?cfg_hold*}] [crossing_cells pclk {*u_apb?cnt_sel*}]]

# apb_presetn is captured by a synchronizer in each domain (the pclk side's
# reset capture, and the clk side's copy that holds off both handshakes), so
# it is an asynchronous input with the crossings' bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_presetn]
# Asynchronous, so no hold check; the bound above stands in
set_false_path -hold -from [get_ports apb_presetn]

# Requests into clk synchronizers: one clk period at most
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $clk_synchronizers
# Asynchronous, so no hold check; the bound above stands in
set_false_path -hold -from [get_clocks pclk] -to $clk_synchronizers
# Configuration copy and counter select, held while the request is up
set_max_delay $crossing_bound -ignore_clock_latency -from $pclk_held -to [get_clocks clk]
# Held data has no hold relation to clk; the bound above stands in
set_false_path -hold -from $pclk_held -to [get_clocks clk]

# clk to pclk
set pclk_synchronizers [synchronizer_inputs pclk]
set clk_held [crossing_cells clk {*u_cdc?cnt_snapshot*}]
# Acknowledges into pclk synchronizers: one clk period at most
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $pclk_synchronizers
# Asynchronous, so no hold check; the bound above stands in
set_false_path -hold -from [get_clocks clk] -to $pclk_synchronizers
# Counter snapshot, held while the acknowledge is up
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_held -to [get_clocks pclk]
# Held data has no hold relation to pclk; the bound above stands in
set_false_path -hold -from $clk_held -to [get_clocks pclk]
