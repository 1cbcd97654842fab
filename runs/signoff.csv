name,figure,value
grouper,bench_bin_latency_cycles,7
grouper,bench_bins_per_cycle,4
grouper,bench_pass_latency_cycles,2
grouper,bench_update_latency_cycles,51
grouper,cell_area_um2,576580
grouper,core_area_um2,5.90524e+06
grouper,die_area_um2,6.11198e+06
grouper,excepted_endpoints,180
grouper,exceptions,20
grouper,hold_slack_ns,0.00891
grouper,max_delays_ns,12.5
grouper,period_ns,12.5
grouper,power_mw,137.79
grouper,setup_slack_ns,0.685958
grouper,synth_cells,58321
grouper,timed_endpoints,20395
grouper,wire_length_um,3.70916e+06
grouper-eco,bench_bin_latency_cycles,7
grouper-eco,bench_bins_per_cycle,4
grouper-eco,bench_pass_latency_cycles,2
grouper-eco,bench_update_latency_cycles,51
grouper-eco,cell_area_um2,580343
grouper-eco,core_area_um2,5.90524e+06
grouper-eco,die_area_um2,6.11198e+06
grouper-eco,excepted_endpoints,180
grouper-eco,exceptions,20
grouper-eco,hold_slack_ns,-0.067796
grouper-eco,max_delays_ns,12.5
grouper-eco,period_ns,12.5
grouper-eco,power_mw,139.274
grouper-eco,setup_slack_ns,-0.19867
grouper-eco,synth_cells,58395
grouper-eco,timed_endpoints,20395
grouper-eco,wire_length_um,3.7049e+06
