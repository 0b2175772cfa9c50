name,figure,value
llc_slice,bench_accept_cycles_for_16,16
llc_slice,bench_hit_latency_cycles,7
llc_slice,bench_return_gbps,25.6
llc_slice,cell_area_um2,8677.45
llc_slice,core_area_um2,262943
llc_slice,die_area_um2,265200
llc_slice,excepted_endpoints,14872
llc_slice,exceptions,14
llc_slice,hold_slack_ns,0.006966
llc_slice,max_delays_ns,1.25
llc_slice,period_ns,1.25
llc_slice,power_mw,416.207
llc_slice,setup_slack_ns,0.011187
llc_slice,synth_cells,36181
llc_slice,timed_endpoints,63990
llc_slice,wire_length_um,1.54172e+06
llc_subbank,bench_accept_cycles_for_16,16
llc_subbank,bench_hit_latency_cycles,7
llc_subbank,bench_return_gbps,25.6
llc_subbank,cell_area_um2,5569.49
llc_subbank,core_area_um2,20950.4
llc_subbank,die_area_um2,21600
llc_subbank,excepted_endpoints,0
llc_subbank,exceptions,1
llc_subbank,hold_slack_ns,0.009458
llc_subbank,period_ns,1.25
llc_subbank,power_mw,49.8576
llc_subbank,setup_slack_ns,0.01353
llc_subbank,synth_cells,31461
llc_subbank,timed_endpoints,43203
llc_subbank,wire_length_um,439797
