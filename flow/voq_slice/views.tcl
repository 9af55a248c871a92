source flow/voq_slice/config.tcl

# Three corners may run side by side.
set_thread_count 4

set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
    error "VIEWS_CORNER is '$corner', expected SS, TT or FF"
}
set views_dir $build_dir/views
file mkdir $views_dir

# LIBRARIES
# Each corner's views are written in a session of their own. With several corners loaded, every
# timing model would get the slow corner's clock-to-output. The kit's file names differ by corner only.
foreach file $liberty_files(SS) {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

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
set channel [open constraints/$design.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $views_dir/${design}_$corner.input.sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
    }
}
close $channel

set ::env(VOQ_MODE) func
set ::clock_tree_built 1
read_sdc $views_dir/${design}_$corner.input.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# The slow corner's session also writes the constraints and the abstract.
if {$corner eq "SS"} {
    source flow/voq_slice/abstract.tcl
}
