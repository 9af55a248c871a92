source flow/voq_slice/setup.tcl
set ::clock_tree_built 1
open_stage cts

# GLOBAL ROUTE AND REPAIR
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
global_route -end_incremental
save_stage groute_cts

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_supplies
save_stage route
report_stage route
