name,figure,value
eq_slice,bench_sample_latency_cycles,266
eq_slice,bench_seed_latency_cycles,232
eq_slice,bench_symbols_per_cycle,16
eq_slice,bench_update_latency_cycles,8
eq_slice,cell_area_um2,3182.81
eq_slice,core_area_um2,11922.1
eq_slice,die_area_um2,12400.3
eq_slice,excepted_endpoints,0
eq_slice,exceptions,4
eq_slice,hold_slack_ns,0.012596
eq_slice,period_ns,0.8889
eq_slice,power_mw,26.1737
eq_slice,setup_slack_ns,0.027532
eq_slice,synth_cells,19006
eq_slice,timed_endpoints,13852
eq_slice,wire_length_um,159416
kokako_eq,bench_sample_latency_cycles,266
kokako_eq,bench_seed_latency_cycles,232
kokako_eq,bench_symbols_per_cycle,16
kokako_eq,bench_update_latency_cycles,8
kokako_eq,cell_area_um2,16744.4
kokako_eq,core_area_um2,167370
kokako_eq,die_area_um2,169192
kokako_eq,excepted_endpoints,672
kokako_eq,exceptions,17
kokako_eq,hold_slack_ns,0.006694
kokako_eq,max_delays_ns,13.3889
kokako_eq,period_ns,0.8889
kokako_eq,power_mw,260.279
kokako_eq,setup_slack_ns,0.05798
kokako_eq,synth_cells,92049
kokako_eq,timed_endpoints,85930
kokako_eq,wire_length_um,1.35428e+06
