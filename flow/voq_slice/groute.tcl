source flow/voq_slice/setup.tcl
open_stage place

# GLOBAL ROUTE
# The stock quarter of capacity is held back on every signal layer for the detailed router. Before the
# clock tree, the clock nets are single nets of up to 2,000 pins, so nets of over 100 pins are left to
# the tree. After repair no other net has more than 75.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion -verbose \
    -skip_large_fanout_nets 100

estimate_parasitics -global_routing
save_stage groute
report_stage groute
