source flow/voq_slice/setup.tcl
source flow/lib/bus.tcl
set ::clock_tree_built 1
open_stage route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

# ROUNDS
# Each round extracts the routed wires with the kit's rules, so the repair sees the parasitics that
# sign-off will see, not the estimates of global routing; repairs slew and capacitance, then hold,
# then setup; legalises the new and resized cells; and routes again every net that changed. Hold cells
# added in a round are timed on estimated wires until they are routed, and in the release run of
# a31486b four of them drove their wires to 325 to 334 ps against a limit of 320 ps at sign-off. A
# second round repairs those on their routed wires. Sign-off read slews up to 4% above the flow's
# extraction there, so slew and capacitance are repaired to 10% inside their limits.
proc eco_round {round {repairs {design hold setup}} {design_margin 10}} {
    global block dbu platform_dir routing_adjustments build_dir min_routing_layer max_routing_layer setup_reserve
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    puts "eco round $round"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Each cell's master and place, and each net's pins, so that only what the repair changed is
    # placed and routed again.
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }

    # The incremental global route keeps to the capacities and the row guard of the first.
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    guard_macro_row {M2 M4 M6} [expr {round(27.0 * $dbu)}] [expr {round(10.0 * $dbu)}]
    global_route -start_incremental
    if {"design" in $repairs} {
        repair_design -slew_margin $design_margin -cap_margin $design_margin
    }
    if {"hold" in $repairs} {
        repair_hold 2
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $setup_reserve
    }

    # Cells that the repair left alone stay where they are while the new and resized ones are
    # legalised.
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # The wires of every net whose pins changed, or whose cells moved, are routed again.
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]
            || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
        foreach term [$net getITerms] {
            if {[dict exists $moved [[$term getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "round $round: cells changed or moved: [dict size $moved], nets routed again: $rerouted"
    global_route -end_incremental
    report_route_markers
    detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    global_connect
}

# A third round repairs slew and capacitance alone, to 20% inside their limits, and a fourth runs
# only while violations remain on the routed wires. In the first trial of release 2.0, a hold cell of
# the second round drove its routed wire to 412 ps against the limit of 320 ps. In run 31 a hold cell
# drove the 87 um wire to the output reg_rdata[27] at 285 ps in this extraction,
# and sign-off's own extraction gave the wire 30% more capacitance and read 342 ps. New hold cells
# are not added here, since they would again be timed on estimated wires until routed.
eco_round 1
eco_round 2
eco_round 3 design 20
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    eco_round 4 design 20
}
check_supplies
save_stage eco

# RESULT
# The stage fails on any slew, capacitance or fanout violation left on the extracted wires.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$violations} {
    error "$violations slew, capacitance or fanout violations remain after the ECO"
}
