name,figure,value
ffe,bench_cycles,59550
ffe,bench_desc_per_clk,0.8882
ffe,bench_end_latency_clk,7
ffe,bench_workload_end_ns,55674.4
ffe,bench_workload_start_ns,24774.2
ffe,cell_area_um2,6339.4
ffe,core_area_um2,61212.6
ffe,die_area_um2,63721.5
ffe,excepted_endpoints,320
ffe,exceptions,10
ffe,hold_slack_ns,0.011021
ffe,max_delays_ns,0.943
ffe,period_ns,0.943
ffe,power_mw,79.889
ffe,setup_slack_ns,0.058913
ffe,stdcell_clock_power_mw,5.58365
ffe,stdcell_combinational_power_mw,4.09669
ffe,stdcell_power_mw,15.6501
ffe,stdcell_sequential_power_mw,5.96972
ffe,synth_cells,33477
ffe,timed_endpoints,45642
ffe,wire_length_um,823786
