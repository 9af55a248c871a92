name,figure,value
voq_slice,bench_egress_gbps,230.4
voq_slice,bench_grant_to_egress_cycles,8
voq_slice,bench_ingress_gbps,230.4
voq_slice,bench_ingress_to_status_cycles,5
voq_slice,bench_window_end_ns,18903.7
voq_slice,bench_window_start_ns,1127.7
voq_slice,cell_area_um2,6125.28
voq_slice,core_area_um2,34705.9
voq_slice,die_area_um2,69893.3
voq_slice,excepted_endpoints,4
voq_slice,exceptions,4
voq_slice,hold_slack_ns,0.008505
voq_slice,max_delays_ns,1
voq_slice,period_ns,1.111
voq_slice,power_mw,88.4781
voq_slice,setup_slack_ns,0.132965
voq_slice,synth_cells,30546
voq_slice,timed_endpoints,37294
voq_slice,wire_length_um,1.11751e+06
voq_slice_eco,bench_egress_gbps,230.4
voq_slice_eco,bench_grant_to_egress_cycles,8
voq_slice_eco,bench_ingress_gbps,230.4
voq_slice_eco,bench_ingress_to_status_cycles,5
voq_slice_eco,bench_window_end_ns,18903.7
voq_slice_eco,bench_window_start_ns,1127.7
voq_slice_eco,cell_area_um2,6125.28
voq_slice_eco,core_area_um2,34705.9
voq_slice_eco,die_area_um2,69893.3
voq_slice_eco,excepted_endpoints,4
voq_slice_eco,exceptions,4
voq_slice_eco,hold_slack_ns,0.007945
voq_slice_eco,max_delays_ns,1
voq_slice_eco,period_ns,1.111
voq_slice_eco,power_mw,88.4821
voq_slice_eco,setup_slack_ns,0.101046
voq_slice_eco,synth_cells,32021
voq_slice_eco,timed_endpoints,37296
voq_slice_eco,wire_length_um,1.11764e+06
