# MACRO ROW AND CHANNELS
# The bank macros stand in one row on the core's south edge, the check macros on the descriptor
# macros. A macro's pins face the channel on its west side in R0 and on its east side in MY.
proc row_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $middle} {
            lappend macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    lmap item [lsort -integer -index 0 $macros] {lindex $item 1}
}

# Each channel is named by its west edge and holds its east edge. A channel ends at the nearest macro
# edge on the pin side of a macro; the macros of a stack share their channel.
proc macro_channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [row_macros]
    set channels [dict create]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set west [$box xMax]
            set east [$core xMax]
            foreach other $macros {
                if {[[$other getBBox] xMin] >= $west} {
                    set east [expr {min($east, [[$other getBBox] xMin])}]
                }
            }
        } else {
            set east [$box xMin]
            set west [$core xMin]
            foreach other $macros {
                if {[[$other getBBox] xMax] <= $east} {
                    set west [expr {max($west, [[$other getBBox] xMax])}]
                }
            }
        }
        dict set channels $inst [list $west $east]
    }
    return $channels
}

# ROW GUARD
# Global routing gets no capacity on the horizontal layers over the back of each row macro, so that no
# wire runs along the row from one channel to the next. The guard starts at the die's edge, because the
# margin under the macros would otherwise carry such wires on M2 and M4. Over the pins on the south
# edge it starts the given height above it instead, so that their M5 wires may step aside on M6 to a
# track that the macros' grid leaves free. Obstructions would do the same for both routers, but the
# supply straps on M6 run through them.
proc guard_macro_row {layers reach pin_height} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set pins_west [$die xMax]
    set pins_east [$die xMin]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            if {[$box yMin] == [$die yMin]} {
                set pins_west [expr {min($pins_west, [$box xMin] - $dbu)}]
                set pins_east [expr {max($pins_east, [$box xMax] + $dbu)}]
            }
        }
    }

    set boxes {}
    foreach inst [row_macros] {
        set box [$inst getBBox]
        if {[$box dx] <= $reach} {
            continue
        }
        if {[$inst getOrient] eq "MY"} {
            set x0 [$box xMin]
            set x1 [expr {[$box xMax] - $reach}]
        } else {
            set x0 [expr {[$box xMin] + $reach}]
            set x1 [$box xMax]
        }
        set y0 [$die yMin]
        set y1 [$box yMax]
        if {$pins_west >= $x1 || $pins_east <= $x0} {
            lappend boxes [list $x0 $y0 $x1 $y1]
            continue
        }
        if {$pins_west > $x0} {
            lappend boxes [list $x0 $y0 $pins_west $y1]
        }
        lappend boxes [list [expr {max($x0, $pins_west)}] [expr {$y0 + $pin_height}] [expr {min($x1, $pins_east)}] $y1]
        if {$pins_east < $x1} {
            lappend boxes [list $pins_east $y0 $x1 $y1]
        }
    }

    foreach box $boxes {
        set region [lmap value $box {expr {double($value) / $dbu}}]
        foreach layer $layers {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
    return [llength $boxes]
}

# BUS BLOCKS
# The cells of the two buses at a channel fill a block over its mouth that reaches halfway over the
# macros on both sides. A bit has the same place in every block, so its trunk runs straight along the
# strip, and every wire drops into or rises from its channel once, away from the others.
proc block_spans {} {
    set spans [dict create]
    dict for {inst span} [macro_channels] {
        lassign $span west east
        set box [$inst getBBox]
        lassign [expr {[dict exists $spans $west] ? [dict get $spans $west] : [list $west $east]}] x0 x1
        if {[$box xMax] <= $west} {
            set x0 [expr {min($x0, $west - [$box dx] / 2)}]
        } else {
            set x1 [expr {max($x1, $east + [$box dx] / 2)}]
        }
        dict set spans $west [list $x0 $x1]
    }
    return $spans
}

# Each member is {x y {channel inst ...}}, with the same channels in every member. Members go in
# columns a pitch apart, from west to east by x and within a column from south to north by y. Their
# rows are spread over the strip, shifted by the share offset of one row pitch, so that the rows of
# other buses in the same blocks fall between them. A band {y0 y1 density} takes rows at that density
# against the rest of the strip.
proc place_in_blocks {members bottom top column_pitch offset {band {}}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set spans [block_spans]

    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    set keys [dict keys [lindex $members 0 2]]
    set columns $total
    foreach key $keys {
        lassign [dict get $spans $key] x0 x1
        set columns [expr {min($columns, ($x1 - $x0) / $column_pitch)}]
    }
    set rows [expr {($total + $columns - 1) / $columns}]

    # Rows are spaced evenly in a measure of height that counts the band at its density.
    if {[llength $band]} {
        lassign $band band_bottom band_top density
        set band_bottom [expr {max($band_bottom, $bottom)}]
        set band_top [expr {min($band_top, $top)}]
    } else {
        lassign [list $bottom $bottom 1.0] band_bottom band_top density
    }
    set below [expr {$band_bottom - $bottom}]
    set inside [expr {$density * ($band_top - $band_bottom)}]
    set measure [expr {$below + $inside + $top - $band_top}]
    set pitch [expr {double($measure) / $rows}]

    set slot 0
    foreach member $members {
        set column [expr {$slot / $rows}]
        set row [expr {$slot % $rows}]
        set height [expr {($row + $offset) * $pitch}]
        if {$height > $below + $inside} {
            set height [expr {$height - $inside + $band_top - $band_bottom}]
        } elseif {$height > $below} {
            set height [expr {$below + ($height - $below) / $density}]
        }
        set y [expr {$bottom + round($height / $row_height) * $row_height}]
        dict for {key inst} [lindex $member 2] {
            lassign [dict get $spans $key] x0 x1
            set width [[$inst getMaster] getWidth]
            set x [expr {$x0 + round((($column + 0.5) * ($x1 - $x0) / $columns - $width / 2) / $site_width) * $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
        incr slot
    }
    return [list $columns $rows]
}

# WRITE BUS GATES
# Each bank's write pins are driven by gates that pass the write bus only to the bank being written.
# The gates of one bit, one a channel, stand together as a member of a group: the bit's trunk is the
# gates' input net that reaches gates in more than one channel with the fewest gates, since the other
# input, the bank's select, reaches every gate of its bank. Without them placed in the blocks, the router runs the trunks along the foot of the strip,
# where every bank's wires meet. Returns the groups of gates, one for each set of channels.
proc write_gate_groups {pin_pattern} {
    set channels [macro_channels]

    set channel_of [dict create]
    set sink_of [dict create]
    dict for {macro span} $channels {
        foreach term [$macro getITerms] {
            if {![regexp $pin_pattern [[$term getMTerm] getName]]} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL"} {
                error "write pin [$macro getName]/[[$term getMTerm] getName] is on no net"
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                error "write pin [$macro getName]/[[$term getMTerm] getName] has no gate"
            }
            if {[dict exists $channel_of $driver]} {
                error "gate [$driver getName] drives more than one write pin"
            }
            dict set channel_of $driver [lindex $span 0]
            dict set sink_of $driver [$term getBBox]
        }
    }

    set members [dict create]
    dict for {gate key} $channel_of {
        set trunk ""
        set fewest 0
        foreach term [$gate getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set reached [dict create]
            set gates 0
            foreach load [[$term getNet] getITerms] {
                set inst [$load getInst]
                if {[dict exists $channel_of $inst]} {
                    dict set reached [dict get $channel_of $inst] 1
                    incr gates
                }
            }
            if {[dict size $reached] > 1 && ($trunk eq "" || $gates < $fewest)} {
                set trunk [[$term getNet] getName]
                set fewest $gates
            }
        }
        if {$trunk eq ""} {
            error "gate [$gate getName] has no input that reaches another channel"
        }
        dict lappend members $trunk [list $key $gate]
    }

    # Where two banks share a channel, their gates of one bit are two members of the group there.
    set groups [dict create]
    dict for {trunk gates} $members {
        set keys [lsort -integer -unique [lmap pair $gates {lindex $pair 0}]]
        set first [dict get $sink_of [lindex [lsort -integer -index 0 $gates] 0 1]]
        set rounds {}
        foreach pair [lsort -integer -index 0 $gates] {
            lassign $pair key gate
            set round 0
            while {$round < [llength $rounds] && [dict exists [lindex $rounds $round] $key]} {
                incr round
            }
            if {$round == [llength $rounds]} {
                lappend rounds [dict create]
            }
            lset rounds $round [dict merge [lindex $rounds $round] [dict create $key $gate]]
        }
        foreach round $rounds {
            dict lappend groups $keys [list [$first xMin] [$first yMin] $round]
        }
    }
    return [dict values $groups]
}

# READ STATIONS
# The station registers of a bank stand in the blocks of the channels that their macros face, one
# register of each bank at the same place, so that the read chain of a bit runs straight along the
# strip. The check stations of two banks share a channel, and are two members of the group there.
proc station_groups {pattern} {
    set block [ord::get_db_block]
    set channels [macro_channels]
    set macro_of [dict create]
    dict for {inst span} $channels {
        dict set macro_of [$inst getName] $inst
    }

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]] || [$inst getMaster] eq "NULL"} {
            continue
        }
        if {![regexp {u_bank(\d)\W+station_(data|check)\W+(\d+)\W} [$inst getName] -> bank kind bit]} {
            error "station register [$inst getName] has no bank and bit"
        }
        if {$kind eq "data"} {
            set role [expr {$bit < 256 ? "data_a" : "data_b"}]
            set pin [expr {$bit % 256}]
        } else {
            set role check
            set pin $bit
        }
        set macro ""
        dict for {name candidate} $macro_of {
            if {[regexp "^${::slice_prefix}u_bank$bank\\W+u_${role}\\W+u_ram\$" $name]} {
                set macro $candidate
            }
        }
        if {$macro eq ""} {
            error "no macro for station register [$inst getName]"
        }
        set key [lindex [dict get $channels $macro] 0]
        set term [$macro findITerm "rd_out\[$pin\]"]
        set box [$term getBBox]
        set member "$kind $bit"
        set index 0
        while {[dict exists $groups $kind $member $key]} {
            set member "$kind $bit [incr index]"
        }
        dict set groups $kind $member $key $inst
        dict set sort_keys $kind $member [list [expr {[$box xMin] - $key}] [$box yMin]]
    }

    set result {}
    dict for {kind members} $groups {
        set list {}
        dict for {member places} $members {
            lappend list [list {*}[dict get $sort_keys $kind $member] $places]
        }
        lappend result $list
    }
    return $result
}
