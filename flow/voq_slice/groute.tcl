source flow/voq_slice/setup.tcl
source flow/lib/bus.tcl
open_stage place

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# GLOBAL ROUTE
# Before the clock tree, the clock nets are single nets of up to 2,000 pins, so nets of over 100 pins
# are left to the tree. After repair no other net has more than 75.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROW GUARD
# Only M6 runs east-west over the macros, and wires along the row crowd the pin escapes at every
# channel. M6 stays open for 27 um from each macro's pin edge, which the escapes need, and the back of
# each data macro is closed, so every bank's wires leave the strip once, at its own channels.
guard_macro_row {M2 M4 M6} [expr {round(27.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion -verbose \
    -skip_large_fanout_nets 100
report_route_markers

estimate_parasitics -global_routing
save_stage groute
report_stage groute
