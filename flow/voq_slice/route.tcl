source flow/voq_slice/setup.tcl
source flow/lib/bus.tcl
set ::clock_tree_built 1
open_stage cts

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# GLOBAL ROUTE AND REPAIR
# Capacities and the row guard are those of the global route stage. The route is not driven by timing.
# Driven by it, the incremental route after the repair took three passes and left one gcell edge
# beside the centre logic over capacity where detailed routing starts; without timing it took up to 50
# and cleared it (run record Room over the queue-state pair). The repair here and the ECO rounds time
# the wires as routed.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
guard_macro_row {M2 M4 M6} [expr {round(27.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
global_route -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion -verbose \
    -critical_nets_percentage 0
estimate_parasitics -global_routing

global_route -start_incremental
repair_hold 5
repair_timing -setup
detailed_placement
global_route -end_incremental
save_stage groute_cts

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_supplies
save_stage route

# The figures come from the extracted wires, after the database is written.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
