name,figure,value
eq_slice,bench_sample_latency_cycles,266
eq_slice,bench_seed_latency_cycles,232
eq_slice,bench_symbols_per_cycle,16
eq_slice,bench_update_latency_cycles,8
eq_slice,cell_area_um2,3168.2
eq_slice,core_area_um2,11976
eq_slice,die_area_um2,12455.4
eq_slice,excepted_endpoints,0
eq_slice,exceptions,4
eq_slice,hold_slack_ns,0.007403
eq_slice,period_ns,0.8889
eq_slice,power_mw,26.3668
eq_slice,setup_slack_ns,0.031738
eq_slice,synth_cells,19006
eq_slice,timed_endpoints,13852
eq_slice,wire_length_um,169529
