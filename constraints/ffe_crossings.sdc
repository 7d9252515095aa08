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

# The clk side also synchronizes the apb_presetn pin. The pin's input delay is the chip's
# budget on pclk and no part of the crossing, so the crossing starts at the buffer behind the
# pin: its arc is cut and its output is launched by pclk at no delay, which gives it the
# bound of the registers' requests below.
set presetn_pin_buffer {}
foreach cell [get_cells -hierarchical *u_pin_buffer] {
  if {[string match *u_sync_presetn_clk* [get_full_name $cell]]} {
    lappend presetn_pin_buffer $cell
  }
}
if {[llength $presetn_pin_buffer] != 1} {
  error "ffe_crossings.sdc: expected one buffer behind apb_presetn (u_sync_presetn_clk), found [llength $presetn_pin_buffer]"
}
set_disable_timing -from A -to Y $presetn_pin_buffer
# Launch of the pin's crossing at the buffer (the arc above is cut)
set_input_delay 0 -clock pclk [get_pins -of_objects $presetn_pin_buffer -filter "direction == output"]
set pclk_held [concat [crossing_cells pclk {*u_cdc?cfg_hold*}] [crossing_cells pclk {*u_apb?cnt_sel*}]]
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
