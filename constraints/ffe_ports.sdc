# Port drive, load and budgets; the mode's entry file sets the budgets

# Board side. The hand-off timing views leave the driver out (timing_view),
# because a view would count it into every arc and the chip supplies its own.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

proc constrain_inputs {reference budget ports args} {
  set_input_delay {*}$reference -max $budget {*}$args $ports
  set_input_delay {*}$reference -min 0 {*}$args $ports
}

proc constrain_outputs {reference budget ports} {
  set_output_delay {*}$reference -max $budget $ports
  set_output_delay {*}$reference -min 0 $ports
}

# Descriptors
constrain_inputs $clk_reference $descriptor_budget [get_ports {desc_valid desc_data[*]}]
constrain_outputs $clk_reference $descriptor_budget [get_ports desc_ready]

# Export
constrain_inputs $clk_reference $export_budget [get_ports exp_ready]
constrain_outputs $clk_reference $export_budget [get_ports {exp_valid exp_data[*]}]

# APB; apb_presetn is an asynchronous input (crossings)
constrain_inputs $pclk_reference $apb_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
constrain_outputs $pclk_reference $apb_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Reset
constrain_inputs $clk_reference $input_budget [get_ports rst_n]

# Scan: chains 0 to 15 on clk, chain 16 on pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
constrain_inputs $clk_reference $input_budget [get_ports $clk_scan_in]
constrain_outputs $clk_reference $output_budget [get_ports $clk_scan_out]
constrain_inputs $pclk_reference $input_budget [get_ports {scan_in[16]}]
constrain_outputs $pclk_reference $output_budget [get_ports {scan_out[16]}]
constrain_inputs $clk_reference $input_budget [get_ports scan_en]
constrain_inputs $pclk_reference $input_budget [get_ports scan_en] -add_delay
