source flow/voq_slice/config.tcl

# Three corners may run side by side.
set_thread_count 4

set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
    error "VIEWS_CORNER is '$corner', expected SS, TT or FF"
}

# The timing models are written at the layout's grade, and the constraints for integration at every
# grade.
set grade $::env(VIEWS_GRADE)
set hand_off_grades $::env(VIEWS_SDC_GRADES)
set views_dir $::env(VIEWS_DIR)
set raw_dir $views_dir/raw
file mkdir $raw_dir

# LIBRARIES
# Each corner's views are written in a session of their own. With several corners loaded, every
# timing model would get the slow corner's clock-to-output. The kit's file names differ by corner only.
foreach file $liberty_files(SS) {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# A test case may change the layout, to show that the abstract's checks then stop the views.
if {[info exists ::env(VIEWS_CASE)] && $::env(VIEWS_CASE) ne ""} {
    puts "test case: $::env(VIEWS_CASE)"
    source $::env(VIEWS_CASE)
}

# PARASITICS
# The kit has one set of extraction rules, so the three SPEF files differ only in their name. Shorts
# and opens are judged by sign-off, so here they only warn, and views can be written of a layout that
# is not yet clean.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# CONSTRAINTS
# The timing model counts the driving cell of the clock port into every arc, so the views are made
# from the functional constraints without their set_driving_cell lines. The port delays count from
# the built tree, which the parasitics above already load.
set channel [open constraints/voq_slice.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $raw_dir/${design}_$corner.input.sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
    }
}
close $channel

set ::env(VOQ_MODE) func
set ::env(VOQ_GRADE) $grade
set ::clock_tree_built 1
read_sdc $raw_dir/${design}_$corner.input.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $raw_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# The slow corner's session also writes the abstract.
if {$corner eq "SS"} {
    source flow/voq_slice/abstract.tcl
}

# CONSTRAINTS FOR INTEGRATION
# Each corner's session writes them for each grade. They name the driving cells, and the port budgets
# count from the register whose clock arrives nearest the mean at this corner, as in sign-off's session
# of the corner. So the functional constraints are read again in full and written with every name
# resolved. Each read replaces the clock and the port delays of the one before.
foreach hand_off_grade $hand_off_grades {
    set ::env(VOQ_GRADE) $hand_off_grade
    read_sdc constraints/voq_slice.sdc
    write_sdc $raw_dir/${design}_${hand_off_grade}_$corner.sdc
}
