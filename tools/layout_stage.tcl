set script $::env(STAGE_SCRIPT)
set stage [file rootname [file tail $script]]

# CHECKS AT THE END OF THE RUN
# Before the clock tree, setup, hold and limits are not judged. Each stage must leave every endpoint
# clocked and timed, and from the grid on, a connected grid. A metal-only ECO on the final layout has
# the checks of the routing stages.
set checks {
    floorplan {clocked timed}
    pdn {clocked timed power_grid}
    scan {clocked timed power_grid}
    place {clocked timed power_grid placement}
    groute {clocked timed power_grid placement}
    cts {power_grid placement}
    route {power_grid placement routed route_violations}
    eco {power_grid placement routed route_violations}
    metal_eco {power_grid placement routed route_violations}
}

# After the tree, the timer's check of the constraints counts the inputs that drive nothing as
# unconstrained (STA-9764), since their delays then name a reference pin. The constraints are checked
# before the tree.
if {$stage in {cts route eco metal_eco}} {
    check_run -allow STA-9764 [dict get $checks $stage]
} else {
    check_run [dict get $checks $stage]
}

# OPTIONS OF THE LAYOUT TOOL'S OWN
# The stage scripts keep to OpenROAD's options and add these. The tree builder spends skew on timing
# unless a limit bounds it, and the port budgets count from the mean arrival at the registers.
set tool_options {
    clock_tree_synthesis {-max_skew 30}
}

source $script
