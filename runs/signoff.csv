name,figure,value
grouper,bench_bin_latency_cycles,7
grouper,bench_bins_per_cycle,4
grouper,bench_pass_latency_cycles,2
grouper,bench_update_latency_cycles,51
grouper,cell_area_um2,548431
grouper,core_area_um2,5.90524e+06
grouper,die_area_um2,6.11198e+06
grouper,excepted_endpoints,180
grouper,exceptions,20
grouper,hold_slack_ns,0.036948
grouper,max_delays_ns,12.5
grouper,period_ns,12.5
grouper,power_mw,134.403
grouper,setup_slack_ns,1.38979
grouper,synth_cells,56807
grouper,timed_endpoints,20315
grouper,wire_length_um,3.5625e+06
