source scripts/bus_session.tcl

# Setup is timed at SS, once for each grade, and hold at FF.
set corner $::env(CHECK_CORNER)
if {$corner eq "SS"} {
    set check setup
    set delay max
} elseif {$corner eq "FF"} {
    set check hold
    set delay min
} else {
    error "CHECK_CORNER is '$corner', expected SS or FF"
}
open_bus_session $corner

# SEGMENTS
# The segments and the parasitics come from the setup session at SS.
set path [file join $::env(CHECK_OUT) segments_ss.tcl]
if {![file exists $path]} {
    error "no segments in $path: the setup session has not run"
}
set channel [open $path]
set segments [read $channel]
close $channel
set layout $::env(CHECK_LAYOUT)
if {[dict get $segments layout] ne [file normalize $layout]
        || [dict get $segments layout_hash] ne [lindex [exec sha256sum $layout] 0]} {
    error "the segments in $path were measured on another layout than $layout"
}
read_spef [dict get $segments spef]

# SLACK
set results {}
foreach row [dict get $segments rows] {
    dict with row {
        set paths [segment_paths $starts $ends $to $delay [expr {[llength $ends] + 1}]]
        if {![llength $paths]} {
            error "segment $from to $to has no timed $check path at $corner"
        }
        set slack 1e30
        foreach timed $paths {
            set slack [expr {min($slack, [get_property $timed slack])}]
        }
        lappend results [list $bus $from $to $slack]
        puts [format "%-18s %-32s %-32s %s %7.1f ps" $bus $from $to $check $slack]
    }
}

set name [expr {$check eq "setup" ? "setup_ss_$grade.tcl" : "hold_ff.tcl"}]
set channel [open [check_output $name] w]
puts $channel [list layout [dict get $segments layout]]
puts $channel [list layout_hash [dict get $segments layout_hash]]
puts $channel [list grade $grade]
puts $channel [list $check $results]
close $channel
