name,figure,value
ffe,bench_cycles,59550
ffe,bench_desc_per_clk,0.8882
ffe,bench_end_latency_clk,7
ffe,bench_workload_end_ns,55674.4
ffe,bench_workload_start_ns,24774.2
ffe,cell_area_um2,6598.66
ffe,core_area_um2,61212.6
ffe,die_area_um2,63721.5
ffe,excepted_endpoints,328
ffe,exceptions,12
ffe,hold_slack_ns,0.010702
ffe,max_delays_ns,0.943
ffe,period_ns,0.943
ffe,power_mw,80.2469
ffe,setup_slack_ns,0.174391
ffe,stdcell_clock_power_mw,5.90744
ffe,stdcell_combinational_power_mw,4.13508
ffe,stdcell_power_mw,15.9856
ffe,stdcell_sequential_power_mw,5.94312
ffe,synth_cells,33781
ffe,timed_endpoints,45650
ffe,wire_length_um,847711
ffe_1g2,bench_cycles,59646
ffe_1g2,bench_desc_per_clk,0.8882
ffe_1g2,bench_end_latency_clk,7
ffe_1g2,bench_workload_end_ns,49209.2
ffe_1g2,bench_workload_start_ns,21913.5
ffe_1g2,cell_area_um2,6598.66
ffe_1g2,core_area_um2,61212.6
ffe_1g2,die_area_um2,63721.5
ffe_1g2,excepted_endpoints,328
ffe_1g2,exceptions,12
ffe_1g2,hold_slack_ns,0.010702
ffe_1g2,max_delays_ns,0.833
ffe_1g2,period_ns,0.833
ffe_1g2,power_mw,90.9205
ffe_1g2,setup_slack_ns,0.064391
ffe_1g2,stdcell_clock_power_mw,6.68086
ffe_1g2,stdcell_combinational_power_mw,4.67679
ffe_1g2,stdcell_power_mw,18.0807
ffe_1g2,stdcell_sequential_power_mw,6.72302
ffe_1g2,synth_cells,33781
ffe_1g2,timed_endpoints,45650
ffe_1g2,wire_length_um,847711
ffe_compact,bench_cycles,59550
ffe_compact,bench_desc_per_clk,0.8882
ffe_compact,bench_end_latency_clk,7
ffe_compact,bench_workload_end_ns,55674.4
ffe_compact,bench_workload_start_ns,24774.2
ffe_compact,cell_area_um2,6648.2
ffe_compact,core_area_um2,52667.2
ffe_compact,die_area_um2,54996.2
ffe_compact,excepted_endpoints,328
ffe_compact,exceptions,12
ffe_compact,hold_slack_ns,0.010364
ffe_compact,max_delays_ns,0.943
ffe_compact,period_ns,0.943
ffe_compact,power_mw,80.1869
ffe_compact,setup_slack_ns,0.153346
ffe_compact,stdcell_clock_power_mw,5.59451
ffe_compact,stdcell_combinational_power_mw,4.30577
ffe_compact,stdcell_power_mw,15.8521
ffe_compact,stdcell_sequential_power_mw,5.95178
ffe_compact,synth_cells,33781
ffe_compact,timed_endpoints,45742
ffe_compact,wire_length_um,886532
ffe_compact_1g2,bench_cycles,59646
ffe_compact_1g2,bench_desc_per_clk,0.8882
ffe_compact_1g2,bench_end_latency_clk,7
ffe_compact_1g2,bench_workload_end_ns,49209.2
ffe_compact_1g2,bench_workload_start_ns,21913.5
ffe_compact_1g2,cell_area_um2,6648.2
ffe_compact_1g2,core_area_um2,52667.2
ffe_compact_1g2,die_area_um2,54996.2
ffe_compact_1g2,excepted_endpoints,328
ffe_compact_1g2,exceptions,12
ffe_compact_1g2,hold_slack_ns,0.010364
ffe_compact_1g2,max_delays_ns,0.833
ffe_compact_1g2,period_ns,0.833
ffe_compact_1g2,power_mw,90.8532
ffe_compact_1g2,setup_slack_ns,0.043346
ffe_compact_1g2,stdcell_clock_power_mw,6.32724
ffe_compact_1g2,stdcell_combinational_power_mw,4.86998
ffe_compact_1g2,stdcell_power_mw,17.9301
ffe_compact_1g2,stdcell_sequential_power_mw,6.73283
ffe_compact_1g2,synth_cells,33781
ffe_compact_1g2,timed_endpoints,45742
ffe_compact_1g2,wire_length_um,886532
ffe_compact_eco,bench_cycles,59646
ffe_compact_eco,bench_desc_per_clk,0.8882
ffe_compact_eco,bench_end_latency_clk,7
ffe_compact_eco,bench_workload_end_ns,49209.2
ffe_compact_eco,bench_workload_start_ns,21913.5
ffe_compact_eco,cell_area_um2,6683.72
ffe_compact_eco,core_area_um2,52667.2
ffe_compact_eco,die_area_um2,54996.2
ffe_compact_eco,excepted_endpoints,320
ffe_compact_eco,exceptions,10
ffe_compact_eco,hold_slack_ns,0.010646
ffe_compact_eco,max_delays_ns,0.833
ffe_compact_eco,period_ns,0.833
ffe_compact_eco,power_mw,91.1501
ffe_compact_eco,setup_slack_ns,0.050423
ffe_compact_eco,stdcell_clock_power_mw,6.53818
ffe_compact_eco,stdcell_combinational_power_mw,4.95792
ffe_compact_eco,stdcell_power_mw,18.2275
ffe_compact_eco,stdcell_sequential_power_mw,6.73143
ffe_compact_eco,synth_cells,33312
ffe_compact_eco,timed_endpoints,45752
ffe_compact_eco,wire_length_um,899949
