name,figure,value
voq_slice,bench_egress_gbps,230.4
voq_slice,bench_grant_to_egress_cycles,8
voq_slice,bench_ingress_gbps,230.4
voq_slice,bench_ingress_to_status_cycles,5
voq_slice,bench_window_end_ns,18903.7
voq_slice,bench_window_start_ns,1127.7
voq_slice,cell_area_um2,6063.21
voq_slice,core_area_um2,34036.6
voq_slice,die_area_um2,69995.6
voq_slice,excepted_endpoints,4
voq_slice,exceptions,4
voq_slice,hold_slack_ns,0.009109
voq_slice,max_delays_ns,1
voq_slice,period_ns,1.111
voq_slice,power_less_macros_mw,18.215
voq_slice,power_mw,82.6332
voq_slice,setup_slack_ns,0.172214
voq_slice,synth_cells,30501
voq_slice,timed_endpoints,37264
voq_slice,wire_length_um,1.11529e+06
voq_slice_1ghz,bench_egress_gbps,256
voq_slice_1ghz,bench_grant_to_egress_cycles,8
voq_slice_1ghz,bench_ingress_gbps,256
voq_slice_1ghz,bench_ingress_to_status_cycles,5
voq_slice_1ghz,bench_window_end_ns,17015
voq_slice_1ghz,bench_window_start_ns,1015
voq_slice_1ghz,cell_area_um2,6063.21
voq_slice_1ghz,core_area_um2,34036.6
voq_slice_1ghz,die_area_um2,69995.6
voq_slice_1ghz,excepted_endpoints,4
voq_slice_1ghz,exceptions,4
voq_slice_1ghz,hold_slack_ns,0.009109
voq_slice_1ghz,max_delays_ns,1
voq_slice_1ghz,period_ns,1
voq_slice_1ghz,power_less_macros_mw,20.225
voq_slice_1ghz,power_mw,91.8039
voq_slice_1ghz,setup_slack_ns,0.121214
voq_slice_1ghz,synth_cells,30501
voq_slice_1ghz,timed_endpoints,37264
voq_slice_1ghz,wire_length_um,1.11529e+06
voq_slice_d64,bench_egress_gbps,230.4
voq_slice_d64,bench_grant_to_egress_cycles,8
voq_slice_d64,bench_ingress_gbps,230.4
voq_slice_d64,bench_ingress_to_status_cycles,5
voq_slice_d64,bench_window_end_ns,18903.7
voq_slice_d64,bench_window_start_ns,1127.7
voq_slice_d64,cell_area_um2,5162.15
voq_slice_d64,core_area_um2,31768.4
voq_slice_d64,die_area_um2,66940
voq_slice_d64,excepted_endpoints,4
voq_slice_d64,exceptions,4
voq_slice_d64,hold_slack_ns,0.001479
voq_slice_d64,max_delays_ns,1
voq_slice_d64,period_ns,1.111
voq_slice_d64,power_less_macros_mw,17.2505
voq_slice_d64,power_mw,79.7668
voq_slice_d64,setup_slack_ns,0.154055
voq_slice_d64,synth_cells,25824
voq_slice_d64,timed_endpoints,33540
voq_slice_d64,wire_length_um,1.0907e+06
