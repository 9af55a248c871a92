# HAND-OFF CONSTRAINTS
# The constraints are written as read here, with names resolved and without the driving cells, so
# they match the timing models.
write_sdc $views_dir/$design.sdc

# ABSTRACT
# The abstract blocks each layer that the block uses over the whole die. On M7 that would close the
# tracks that the top level keeps for its own buses. The M7 obstruction is therefore replaced by one
# rectangle for each run of the block's tracks between two reserved ones. A rectangle ends where the
# block's wire on the track beside a reserved one ends, so a top-level wire on the reserved track keeps
# the M7 spacing to it.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] == 0} {
    error "the final database has no reserved M7 tracks"
}
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set reach [expr {$pitch - [$m7 getWidth] / 2}]

set die [$block getDieArea]
set runs {}
set left [$die xMin]
foreach x $reserved {
    if {$x - $reach > $left} {
        lappend runs [list $left [expr {$x - $reach}]]
    }
    set left [expr {$x + $reach}]
}
if {$left < [$die xMax]} {
    lappend runs [list $left [$die xMax]]
}

# CHECK
# Every M7 wire, via and strap of the block must lie within these rectangles.
proc outside_runs {low high} {
    global runs
    set first 0
    set last [expr {[llength $runs] - 1}]
    while {$first < $last} {
        set middle [expr {($first + $last + 1) / 2}]
        if {[lindex $runs $middle 0] <= $low} {
            set first $middle
        } else {
            set last [expr {$middle - 1}]
        }
    }
    lassign [lindex $runs $first] run_low run_high
    expr {$low < $run_low || $high > $run_high}
}

# The M7 metal of a via placed at x, cached by via.
proc via_spans {via x layer} {
    global via_spans
    if {![info exists via_spans($via)]} {
        set spans {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
        set via_spans($via) $spans
    }
    lmap span $via_spans($via) {
        list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]
    }
}

set exposed {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set spans {}
    if {[set wire [$net getWire]] ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend spans {*}[via_spans $via [lindex [$shape getViaXY] 0] $m7]
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend spans [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend spans {*}[via_spans $via [lindex [$box getViaXY] 0] $m7]
            } elseif {[$box getTechLayer] eq $m7} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach span $spans {
        if {[outside_runs {*}$span]} {
            lappend exposed [$net getName]
            break
        }
    }
}
if {[llength $exposed]} {
    error "[llength $exposed] nets have M7 metal over a reserved track, such as [lrange $exposed 0 4]"
}

# LEF
set dbu [$block getDbUnitsPerMicron]
set height [format %.3f [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
set bottom [format %.3f [expr {double([$die yMin]) / $dbu}]]
set rectangles {}
foreach run $runs {
    lassign $run low high
    lappend rectangles [format "     RECT  %.3f %s %.3f %s ;" [expr {double($low) / $dbu}] $bottom \
        [expr {double($high) / $dbu}] [expr {$bottom + $height}]]
}

set whole $views_dir/$design.whole.lef
write_abstract_lef -bloat_occupied_layers $whole
set channel [open $whole]
set lines [split [read $channel] \n]
close $channel
set abstract {}
set layer ""
set in_obstruction 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend abstract $line
        if {$layer eq "M7" && $in_obstruction} {
            lappend abstract {*}$rectangles
            incr replaced
        }
        continue
    }
    if {[regexp {^\s*OBS\M} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*END\M} $line]} {
        set in_obstruction 0
        set layer ""
    }
    if {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT\M} $line]} {
        continue
    }
    lappend abstract $line
}
if {$replaced != 1} {
    error "$whole has $replaced M7 obstructions, expected one"
}
set channel [open $views_dir/$design.lef w]
puts -nonewline $channel [join $abstract \n]
close $channel
file delete $whole
puts "abstract: [llength $reserved] reserved M7 tracks left open, [llength $runs] M7 obstructions"
