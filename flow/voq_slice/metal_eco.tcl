source flow/voq_slice/setup.tcl
source flow/lib/bus.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1

# BASE
# The change starts from the final database of the base layout, fill included, and keeps every cell
# where it stands.
read_db $::env(ECO_BASE)
apply_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
}

# CHANGE
# The spare clusters leave every point of the logic strip within the reach of a cluster centre that
# the plan gives for each part, and a cluster's cells lie within 3.5 um of it. A spare is taken only
# within 56 um of the point where the change needs it, measured east-west plus north-south (plan,
# Spare cells).
set eco_reach 56.0
set eco_touched {}
set eco_taken {}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
guard_macro_row {M2 M4 M6} [expr {round(27.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
global_route -start_incremental
source $::env(ECO_CHANGE)

# Nothing may be added, removed, resized or moved.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "the change added cell $name"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "the change resized or moved cell $name"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    error "the change removed [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells"
}

# ROUTING
# Only the nets that the change touched lose their wires and are routed again.
set rerouted 0
foreach net $eco_touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental
report_route_markers
detailed_route -output_drc $build_dir/metal_eco/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_supplies
save_stage metal_eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage metal_eco
report_checks -through [get_pins -of_objects [get_nets eco_*]] -path_delay max -format end
