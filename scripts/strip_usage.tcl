read_db $::env(USAGE_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STRIP AND PAIRS
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_bottom [$core yMin]
set files {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    } else {
        lappend files $inst
    }
}
if {[llength $files] == 0} {
    error "no register files above the macro row"
}

# The files stand in pairs, back to back.
set pairs {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $files] {
    set box [$inst getBBox]
    if {[llength $pairs] && [lindex $pairs end 2] == [$box xMin]} {
        lset pairs end 2 [$box xMax]
        lset pairs end 4 "[lindex $pairs end 4] [$inst getName]"
    } else {
        lappend pairs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}

# GRID
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
proc cell_index {edges value} {
    set low 0
    set high [expr {[llength $edges] - 1}]
    while {$low < $high} {
        set mid [expr {($low + $high + 1) / 2}]
        if {[lindex $edges $mid] <= $value} {
            set low $mid
        } else {
            set high [expr {$mid - 1}]
        }
    }
    return $low
}

# USAGE
# A horizontal guide uses one track in every cell that it spans.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
        && [$layer getRoutingLevel] <= 7 && [$layer getRoutingLevel] >= 2} {
        lappend layers [$layer getName]
    }
}
array set usage {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set c0 [cell_index $columns [$box xMin]]
        set c1 [cell_index $columns [expr {[$box xMax] - 1}]]
        set r [cell_index $rows [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set c $c0} {$c <= $c1} {incr c} {
            if {[info exists usage($layer,$c,$r)]} {
                incr usage($layer,$c,$r)
            } else {
                set usage($layer,$c,$r) 1
            }
        }
    }
}
if {$guides == 0} {
    error "$::env(USAGE_DATABASE) has no routing guides on the east-west layers"
}

# Tracks of a layer in a cell row, from the track grid.
proc tracks_in {layer y0 y1} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $y0 && $y < $y1} {
            incr count
        }
    }
    return $count
}

proc summarise {layer x0 y0 x1 y1} {
    global usage columns rows
    set c0 [cell_index $columns $x0]
    set c1 [cell_index $columns [expr {$x1 - 1}]]
    set r0 [cell_index $rows $y0]
    set r1 [cell_index $rows [expr {$y1 - 1}]]
    set total 0
    set most 0
    set cells 0
    for {set r $r0} {$r <= $r1} {incr r} {
        for {set c $c0} {$c <= $c1} {incr c} {
            set value [expr {[info exists usage($layer,$c,$r)] ? $usage($layer,$c,$r) : 0}]
            incr total $value
            set most [expr {max($most, $value)}]
            incr cells
        }
    }
    set tracks [tracks_in $layer [lindex $rows $r0] [lindex $rows [expr {$r0 + 1}]]]
    list $tracks [format %.2f [expr {double($total) / $cells}]] $most
}

set channel [open $::env(USAGE_OUT) w]
puts $channel [format "strip: x %.1f to %.1f um, y %.1f to %.1f um, global-routing cell %.2f um" \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
    [expr {double($strip_bottom) / $dbu}] [expr {double([$core yMax]) / $dbu}] \
    [expr {double([lindex $rows 1] - [lindex $rows 0]) / $dbu}]]
puts $channel [format "%-28s %-6s %7s %10s %9s" area layer tracks "mean nets" "max nets"]
foreach layer $layers {
    lassign [summarise $layer [$core xMin] $strip_bottom [$core xMax] [$core yMax]] tracks mean most
    puts $channel [format "%-28s %-6s %7d %10s %9d" strip $layer $tracks $mean $most]
}
foreach pair $pairs {
    lassign $pair x0 y0 x1 y1 names
    regexp {u_([a-z]+)\d} [lindex $names 0] -> name
    lassign [summarise M6 $x0 $y0 $x1 $y1] tracks mean most
    puts $channel [format "%-28s %-6s %7d %10s %9d" "over the $name pair" M6 $tracks $mean $most]
}
close $channel
puts [exec cat $::env(USAGE_OUT)]
