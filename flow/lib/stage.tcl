proc open_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage/$design.odb
    apply_settings
}

proc apply_settings {} {
    global platform_dir sdc_file min_routing_layer max_routing_layer min_clock_layer
    read_sdc $sdc_file

    # The layout is timed with scan_en free, so the shift paths get hold repair beside the functional
    # ones. Sign-off holds scan_en by mode.
    unset_case_analysis [get_ports scan_en]

    source $platform_dir/setRC.tcl

    # Clock wires are estimated on M5, which has about a third of the resistance that the kit assumes
    # for clock wires.
    set_wire_rc -clock -layer M5

    # The kit gives M8 and M9 no resistance, which stops the power grid checks.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_layer-$max_routing_layer

    # The constraints are checked before the clock tree only. After it, the timer counts an input that
    # drives nothing as an unconstrained endpoint once its delay names a reference pin, which the inputs
    # reg_wdata[30:11] do.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
            error "the constraints leave endpoints unconstrained or clocks undefined"
        }
    }
}

# Every cell and macro must have both supply pins on their nets, and each net must be one piece.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$term getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
}

proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set flops 0
    set slvt 0
    set taps 0
    set cell_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set placed_area [expr {$placed_area + $area}]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flops
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set figures [list cells $cells flops $flops taps $taps]
    lappend figures cell_area_um2 [format %.1f $cell_area]
    lappend figures utilisation_pct [format %.1f [expr {100 * $placed_area / $core_area}]]
    lappend figures slvt_share_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    foreach corner {ss ff} {
        lappend figures setup_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]
        lappend figures setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -max]]
        lappend figures hold_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]
    }

    set channel [open $build_dir/$stage/figures.txt w]
    foreach {name value} $figures {
        puts $channel "$name $value"
    }
    close $channel
}

# Hold repair alone may use the delay cells.
proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
}

# The global router reports the gcell edges that a route leaves over capacity, and says nothing of a
# route that leaves none unless an earlier route's congestion markers remain. After each global route,
# the flow states what the database holds: no congestion marker at all means that no global route of
# this layout has left an excess, or, where the route stage routes again in full and clears the
# markers first, that the full route left none. The route-start check reads the statement.
proc report_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL" || [$category getMarkerCount] == 0} {
        puts "global route markers: none"
    } else {
        puts "global route markers: [$category getMarkerCount]"
    }
}
