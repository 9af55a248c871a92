source flow/lib/stage.tcl
source scripts/check_layout.tcl
set_thread_count 4

# SESSION
# Each corner is timed in a session of its own with its own libraries, as sign-off times them. The
# buses are timed in the functional mode of one grade with scan_en held at 0, and the port delays
# count from the built tree.
set grade $::env(CHECK_GRADE)

proc open_bus_session {corner} {
    global liberty_files design sdc_file grade
    foreach file $liberty_files($corner) {
        read_liberty $file
    }
    set layout $::env(CHECK_LAYOUT)
    open_layout $layout
    apply_case
    if {![layout_routed]} {
        error "the layout $layout has no routed wires, so the buses cannot be measured"
    }
    if {![clock_tree_built]} {
        error "the layout $layout has no clock tree, so the buses cannot be timed after routing"
    }

    set ::env(VOQ_MODE) func
    set ::env(VOQ_GRADE) $grade
    set sdc_file constraints/voq_slice.sdc
    set ::clock_tree_built 1
    apply_settings
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# SEGMENT PATHS
# A segment's starts are register clock pins and input ports, or the output pins of a macro, which
# its paths pass through.
proc segment_paths {starts ends to delay count} {
    set from {}
    set through {}
    foreach start $starts {
        lassign $start kind name
        switch -- $kind {
            port {
                lappend from [get_ports $name]
            }
            pin {
                lappend from [get_pins $name]
            }
            through {
                lappend through [get_pins $name]
            }
            default {
                error "unknown start $start"
            }
        }
    }
    set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max 1e30]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $through]} {
        lappend options -through $through
    }
    if {[string match "port *" $to]} {
        lappend options -to [get_ports $ends]
    } else {
        lappend options -to [get_pins $ends]
    }
    return [find_timing_paths {*}$options]
}
