source scripts/check_layout.tcl
set_thread_count 4

set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    error "CHECK_CORNER is '$corner', expected SS or FF"
}

# LIBRARIES
# One corner a session, so that min and max delays in the SDF both belong to it.
foreach file $liberty_files($corner) {
    read_liberty $file
}

set layout $::env(CHECK_LAYOUT)
open_layout $layout
if {![layout_routed]} {
    error "the layout $layout has no routed wires, so no delays can be written from it"
}
if {![clock_tree_built]} {
    error "the layout $layout has no clock tree, so its clock delays would be ideal"
}

# PARASITICS AND CONSTRAINTS
# Delays come from the extracted wires and the functional constraints of the grade whose period the
# run takes. The slews at the inputs depend on the constraints' driving cells, and the clock is
# propagated through the built tree.
puts "parasitics: [load_parasitics $layout]"
set ::env(VOQ_MODE) func
set ::env(VOQ_GRADE) $::env(CHECK_GRADE)
set ::clock_tree_built 1
read_sdc constraints/voq_slice.sdc
set_propagated_clock [all_clocks]

# A test case may change the delays before they are written, to show that the run then fails.
apply_case

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DELAYS
set sdf [check_output ${design}_$corner.sdf]
write_sdf -digits 4 -no_timestamp $sdf
puts "sdf: $sdf"
