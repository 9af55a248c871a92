name,figure,value
voq_slice,bench_egress_gbps,230.4
voq_slice,bench_grant_to_egress_cycles,8
voq_slice,bench_ingress_gbps,230.4
voq_slice,bench_ingress_to_status_cycles,5
voq_slice,bench_window_end_ns,18903.7
voq_slice,bench_window_start_ns,1127.7
voq_slice,cell_area_um2,6049.48
voq_slice,core_area_um2,34036.6
voq_slice,die_area_um2,69995.6
voq_slice,excepted_endpoints,4
voq_slice,exceptions,4
voq_slice,hold_slack_ns,0.006259
voq_slice,max_delays_ns,1
voq_slice,period_ns,1.111
voq_slice,power_less_macros_mw,18.073
voq_slice,power_mw,82.5031
voq_slice,setup_slack_ns,0.176779
voq_slice,synth_cells,30371
voq_slice,timed_endpoints,37260
voq_slice,wire_length_um,1.14078e+06
voq_slice_1ghz,bench_egress_gbps,256
voq_slice_1ghz,bench_grant_to_egress_cycles,8
voq_slice_1ghz,bench_ingress_gbps,256
voq_slice_1ghz,bench_ingress_to_status_cycles,5
voq_slice_1ghz,bench_window_end_ns,17015
voq_slice_1ghz,bench_window_start_ns,1015
voq_slice_1ghz,cell_area_um2,6049.48
voq_slice_1ghz,core_area_um2,34036.6
voq_slice_1ghz,die_area_um2,69995.6
voq_slice_1ghz,excepted_endpoints,4
voq_slice_1ghz,exceptions,4
voq_slice_1ghz,hold_slack_ns,0.006259
voq_slice_1ghz,max_delays_ns,1
voq_slice_1ghz,period_ns,1
voq_slice_1ghz,power_less_macros_mw,20.0669
voq_slice_1ghz,power_mw,91.6589
voq_slice_1ghz,setup_slack_ns,0.123197
voq_slice_1ghz,synth_cells,30371
voq_slice_1ghz,timed_endpoints,37260
voq_slice_1ghz,wire_length_um,1.14078e+06
voq_slice_d64,bench_egress_gbps,230.4
voq_slice_d64,bench_grant_to_egress_cycles,8
voq_slice_d64,bench_ingress_gbps,230.4
voq_slice_d64,bench_ingress_to_status_cycles,5
voq_slice_d64,bench_window_end_ns,18903.7
voq_slice_d64,bench_window_start_ns,1127.7
voq_slice_d64,cell_area_um2,5158.2
voq_slice_d64,core_area_um2,31768.4
voq_slice_d64,die_area_um2,66940
voq_slice_d64,excepted_endpoints,4
voq_slice_d64,exceptions,4
voq_slice_d64,hold_slack_ns,0.010374
voq_slice_d64,max_delays_ns,1
voq_slice_d64,period_ns,1.111
voq_slice_d64,power_less_macros_mw,17.1823
voq_slice_d64,power_mw,79.7052
voq_slice_d64,setup_slack_ns,0.126175
voq_slice_d64,synth_cells,25797
voq_slice_d64,timed_endpoints,33536
voq_slice_d64,wire_length_um,1.08842e+06
