name,figure,value
ffe,bench_cycles,59550
ffe,bench_desc_per_clk,0.8882
ffe,bench_end_latency_clk,7
ffe,bench_workload_end_ns,55674.4
ffe,bench_workload_start_ns,24774.2
ffe,cell_area_um2,7261.54
ffe,core_area_um2,61212.6
ffe,die_area_um2,63721.5
ffe,excepted_endpoints,320
ffe,exceptions,10
ffe,hold_slack_ns,0.011833
ffe,max_delays_ns,0.943
ffe,period_ns,0.943
ffe,power_mw,90.7088
ffe,setup_slack_ns,0.086191
ffe,synth_cells,38383
ffe,timed_endpoints,45638
ffe,wire_length_um,867385
ffe_eco,bench_cycles,59550
ffe_eco,bench_desc_per_clk,0.8882
ffe_eco,bench_end_latency_clk,7
ffe_eco,bench_workload_end_ns,55674.4
ffe_eco,bench_workload_start_ns,24774.2
ffe_eco,cell_area_um2,7261.54
ffe_eco,core_area_um2,61212.6
ffe_eco,die_area_um2,63721.5
ffe_eco,excepted_endpoints,320
ffe_eco,exceptions,10
ffe_eco,hold_slack_ns,0.011833
ffe_eco,max_delays_ns,0.943
ffe_eco,period_ns,0.943
ffe_eco,power_mw,90.7095
ffe_eco,setup_slack_ns,0.086193
ffe_eco,synth_cells,38025
ffe_eco,timed_endpoints,45638
ffe_eco,wire_length_um,867455
