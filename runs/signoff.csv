name,figure,value
ffe,bench_cycles,59550
ffe,bench_desc_per_clk,0.8882
ffe,bench_end_latency_clk,7
ffe,bench_workload_end_ns,55674.4
ffe,bench_workload_start_ns,24774.2
ffe,cell_area_um2,7191.56
ffe,core_area_um2,61212.6
ffe,die_area_um2,63721.5
ffe,excepted_endpoints,320
ffe,exceptions,10
ffe,hold_slack_ns,0.010471
ffe,max_delays_ns,0.943
ffe,period_ns,0.943
ffe,power_mw,90.7112
ffe,setup_slack_ns,0.051088
ffe,synth_cells,38383
ffe,timed_endpoints,45638
ffe,wire_length_um,865818
