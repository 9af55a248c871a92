name,figure,value
voq_slice,bench_egress_gbps,230.4
voq_slice,bench_grant_to_egress_cycles,8
voq_slice,bench_ingress_gbps,230.4
voq_slice,bench_ingress_to_status_cycles,5
voq_slice,bench_window_end_ns,18903.7
voq_slice,bench_window_start_ns,1127.7
voq_slice,cell_area_um2,5863.13
voq_slice,core_area_um2,34705.9
voq_slice,die_area_um2,69893.3
voq_slice,excepted_endpoints,4
voq_slice,exceptions,4
voq_slice,hold_slack_ns,0.009919
voq_slice,max_delays_ns,1
voq_slice,period_ns,1.111
voq_slice,power_less_macros_mw,17.5273
voq_slice,power_mw,81.9708
voq_slice,setup_slack_ns,0.087753
voq_slice,synth_cells,30123
voq_slice,timed_endpoints,37260
voq_slice,wire_length_um,1.12982e+06
