name,figure,value
prach_analyzer,bench_interval_cycles,2107
prach_analyzer,bench_lane_cycles,6321
prach_analyzer,bench_latency_max_cycles,6330
prach_analyzer,bench_latency_spread_cycles,0
prach_analyzer,bench_traffic_end_ns,155066
prach_analyzer,bench_traffic_start_ns,33063
prach_analyzer,cell_area_um2,9235.12
prach_analyzer,core_area_um2,42830.2
prach_analyzer,die_area_um2,44836.4
prach_analyzer,excepted_endpoints,672
prach_analyzer,exceptions,13
prach_analyzer,hold_slack_ns,0.00604
prach_analyzer,max_delays_ns,11
prach_analyzer,period_ns,1
prach_analyzer,power_mw,100.554
prach_analyzer,setup_slack_ns,0.159023
prach_analyzer,synth_cells,52459
prach_analyzer,timed_endpoints,59919
prach_analyzer,wire_length_um,502197
prach_analyzer_1100,bench_interval_cycles,2107
prach_analyzer_1100,bench_lane_cycles,6321
prach_analyzer_1100,bench_latency_max_cycles,6330
prach_analyzer_1100,bench_latency_spread_cycles,0
prach_analyzer_1100,bench_traffic_end_ns,141583
prach_analyzer_1100,bench_traffic_start_ns,30663
prach_analyzer_1100,cell_area_um2,9235.12
prach_analyzer_1100,core_area_um2,42830.2
prach_analyzer_1100,die_area_um2,44836.4
prach_analyzer_1100,excepted_endpoints,672
prach_analyzer_1100,exceptions,13
prach_analyzer_1100,hold_slack_ns,0.00604
prach_analyzer_1100,max_delays_ns,10.909
prach_analyzer_1100,period_ns,0.909
prach_analyzer_1100,power_mw,104.069
prach_analyzer_1100,setup_slack_ns,0.068023
prach_analyzer_1100,synth_cells,52459
prach_analyzer_1100,timed_endpoints,59919
prach_analyzer_1100,wire_length_um,502197
prach_analyzer_eco,bench_interval_cycles,2107
prach_analyzer_eco,bench_lane_cycles,6321
prach_analyzer_eco,bench_latency_max_cycles,6330
prach_analyzer_eco,bench_latency_spread_cycles,0
prach_analyzer_eco,bench_traffic_end_ns,155066
prach_analyzer_eco,bench_traffic_start_ns,33063
prach_analyzer_eco,cell_area_um2,8965.07
prach_analyzer_eco,core_area_um2,42830.2
prach_analyzer_eco,die_area_um2,44836.4
prach_analyzer_eco,excepted_endpoints,672
prach_analyzer_eco,exceptions,13
prach_analyzer_eco,hold_slack_ns,0.005177
prach_analyzer_eco,max_delays_ns,11
prach_analyzer_eco,period_ns,1
prach_analyzer_eco,power_mw,143.945
prach_analyzer_eco,setup_slack_ns,0.030614
prach_analyzer_eco,synth_cells,51498
prach_analyzer_eco,timed_endpoints,59760
prach_analyzer_eco,wire_length_um,463699
