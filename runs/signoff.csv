name,figure,value
lauter,bench_cycles,89515
lauter,bench_latency_cycles,16
lauter,bench_subcarrier_cycles,12
lauter,bench_sustained_end_ns,35953.8
lauter,bench_sustained_start_ns,984.3
lauter,bench_symbol_cycles,39380
lauter,cell_area_um2,8931.34
lauter,core_area_um2,23003.7
lauter,die_area_um2,24361.4
lauter,excepted_endpoints,4
lauter,exceptions,3
lauter,hold_slack_ns,0.007201
lauter,max_delays_ns,0.8888
lauter,period_ns,0.8888
lauter,power_mw,65.2094
lauter,setup_slack_ns,0.026074
lauter,synth_cells,59856
lauter,timed_endpoints,38636
lauter,wire_length_um,403571
lauter-eco,bench_cycles,89515
lauter-eco,bench_latency_cycles,16
lauter-eco,bench_subcarrier_cycles,12
lauter-eco,bench_sustained_end_ns,35953.8
lauter-eco,bench_sustained_start_ns,984.3
lauter-eco,bench_symbol_cycles,39380
lauter-eco,cell_area_um2,8903.15
lauter-eco,core_area_um2,23003.7
lauter-eco,die_area_um2,24361.4
lauter-eco,excepted_endpoints,4
lauter-eco,exceptions,4
lauter-eco,hold_slack_ns,0.005707
lauter-eco,max_delays_ns,0.8888
lauter-eco,period_ns,0.8888
lauter-eco,power_mw,64.9862
lauter-eco,setup_slack_ns,0.016194
lauter-eco,synth_cells,59617
lauter-eco,timed_endpoints,31024
lauter-eco,wire_length_um,401354
