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
# Every M7 wire, via and strap of the block must lie within these rectangles. M9 carries only the
# supply straps, which are the abstract's supply pins.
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

# The metal of a via placed at x on one layer, cached by via and layer.
proc via_spans {via x layer} {
    global via_spans
    if {![info exists via_spans($via,$layer)]} {
        set spans {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
        set via_spans($via,$layer) $spans
    }
    lmap span $via_spans($via,$layer) {
        list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]
    }
}

set m9 [[ord::get_db_tech] findLayer M9]
set supplies {VDD VSS}
set exposed {}
set above {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set spans {}
    set supply [expr {[$net getName] in $supplies && [$net isSpecial]}]
    if {[set wire [$net getWire]] ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend spans {*}[via_spans $via [lindex [$shape getViaXY] 0] $m7]
                if {[llength [via_spans $via 0 $m9]]} {
                    lappend above [$net getName]
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend spans [list [$shape xMin] [$shape xMax]]
            } elseif {[$shape getTechLayer] eq $m9} {
                lappend above [$net getName]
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
                if {!$supply && [llength [via_spans $via 0 $m9]]} {
                    lappend above [$net getName]
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend spans [list [$box xMin] [$box xMax]]
            } elseif {!$supply && [$box getTechLayer] eq $m9} {
                lappend above [$net getName]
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
set above [lsort -unique $above]
if {[llength $above]} {
    error "[llength $above] nets other than the supply straps have M9 metal, such as [lrange $above 0 4]"
}
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m9} {
        error "the block has an M9 obstruction at [[$obstruction getBBox] ll]"
    }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m9} {
            error "cell [$master getName] has an M9 obstruction"
        }
    }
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

# The M7 obstruction of the whole die is replaced by the runs, and the M9 obstruction is dropped,
# since the supply pins cover all the block's M9 metal.
set whole $raw_dir/$design.whole.lef
write_abstract_lef -bloat_occupied_layers $whole
set channel [open $whole]
set lines [split [read $channel] \n]
close $channel
set abstract {}
set layer ""
set in_obstruction 0
set replaced 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$in_obstruction && $layer eq "M9"} {
            incr dropped
            continue
        }
        lappend abstract $line
        if {$in_obstruction && $layer eq "M7"} {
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
    if {$in_obstruction && $layer in {M7 M9} && [regexp {^\s*RECT\M} $line]} {
        continue
    }
    lappend abstract $line
}
if {$replaced != 1 || $dropped != 1} {
    error "$whole has $replaced M7 and $dropped M9 obstructions, expected one each"
}
set channel [open $raw_dir/$design.lef w]
puts -nonewline $channel [join $abstract \n]
close $channel
file delete $whole
puts "abstract: [llength $reserved] reserved M7 tracks left open, [llength $runs] M7 obstructions"
