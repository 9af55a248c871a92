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
report_route_markers
estimate_parasitics -global_routing

global_route -start_incremental
repair_hold 5
repair_timing -setup -setup_margin $setup_reserve

# PORT STUBS
# An input's first cell stands beside its pin, so that the port net is a short stub. The timing model
# gives an input pin one lumped load. Where repair had taken out a port's buffer, the seg_dest[4]
# input ran 83 um on M2 to its first gate, whose resistance shields the top's driving cell from most
# of that load, and the model's setup and hold there lay 11 ps from the layout's (runs/20). An input
# whose nearest cell stands farther than the reach gets a buffer at its pin, which later repair keeps.
# Pins with no row within a few um, such as the register port's under the macro row, are left to the
# channel that the floorplan gives them.
set stub_reach [expr {round(15.0 * $dbu)}]
set row_gap [expr {round(3.0 * $dbu)}]
set rows [lmap row [[ord::get_db_block] getRows] {$row getBBox}]
set stubs 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} {
        continue
    }
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_distance inf
    foreach row $rows {
        set dx [expr {max(0, max([$row xMin] - $px, $px - [$row xMax]))}]
        set dy [expr {max(0, max([$row yMin] - $py, $py - [$row yMax]))}]
        set row_distance [expr {min($row_distance, $dx + $dy)}]
    }
    if {$row_distance > $row_gap} {
        continue
    }
    set nearest inf
    foreach term [$net getITerms] {
        lassign [[$term getInst] getLocation] x y
        set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
    }
    if {$nearest <= $stub_reach} {
        continue
    }
    set stub [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name port_stub -net_name port_stub_net]
    set_dont_touch $stub
    puts [format "port stub at %s: its nearest cell stood %.1f um from the pin" [$port getName] \
        [expr {double($nearest) / $dbu}]]
    incr stubs
}
puts "port stubs: $stubs inputs"

detailed_placement
global_route -end_incremental
report_route_markers

# The incremental update reroutes the nets that the repair touched and those around any congestion
# they leave. At the outline of release 4.0 it left one gcell edge one track over its adjusted
# capacity at the mouth of bank 2's station channel, where a full route of the same netlist, as at
# the start of this stage, left none (runs/33). Where the update leaves an excess, the route is
# therefore done again in full, from the congestion markers of this route alone.
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    puts "the incremental route left [$category getMarkerCount] congestion markers: routing again in full"
    odb::dbMarkerCategory_destroy $category
    global_route -congestion_report_file $build_dir/route/congestion_full.rpt -allow_congestion -verbose \
        -critical_nets_percentage 0
    report_route_markers
}
save_stage groute_cts

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_supplies
save_stage route

# The figures come from the extracted wires, after the database is written.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
