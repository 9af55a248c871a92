source scripts/bus_plan.tcl

# SLACK RESULTS
# The sessions of the bus plan give each segment's setup slack at each grade and its hold slack. They
# must come from the same layout.
set results_dir $::env(BUS_RESULTS)
set grades $::env(BUS_GRADES)

proc segment_results {name check} {
    global results_dir layout rows
    set path [file join $results_dir $name]
    if {![file exists $path]} {
        error "no $check results in $path: that session of the bus plan has not run"
    }
    set channel [open $path]
    set data [read $channel]
    close $channel
    if {[dict get $data layout_hash] ne [lindex [exec sha256sum $layout] 0]} {
        error "the $check results in $path were measured on another layout than $layout"
    }
    set slacks [dict create]
    foreach result [dict get $data $check] {
        lassign $result bus from to slack
        dict set slacks [list $bus $from $to] $slack
    }
    foreach row $rows {
        if {![dict exists $slacks [list [dict get $row bus] [dict get $row from] [dict get $row to]]]} {
            error "the $check results in $path have no segment [dict get $row from] to [dict get $row to]"
        }
    }
    return $slacks
}

set hold [segment_results hold_ff.tcl hold]
set setup_slacks [dict create]
foreach each_grade $grades {
    dict set setup_slacks $each_grade [segment_results setup_ss_$each_grade.tcl setup]
}

# GROUPS
# The read chain is split where it changes layers: from the macros up to the stations, and from the
# stations along the strip to the cell register.
proc group_of {row} {
    set bus [dict get $row bus]
    if {$bus eq "read_chain"} {
        return [expr {[string match *.u_ram [dict get $row from]] ? "read_macro" : "read_station"}]
    }
    return $bus
}

set group_titles {
    write_bus {Write bus}
    read_macro {Read chain, macro to station}
    read_station {Read chain, station to cell register}
    bank_address {Bank address}
    descriptor_read {Descriptor read}
    file_read_address {Queue-state and link read address}
    file_read_data {Queue-state and link read data}
    file_write {Queue-state and link write}
    other {Other buses}
}

set report {}
proc say {text} {
    global report
    lappend report $text
}

proc layer_name {level} {
    global level_names
    return [dict get $level_names $level]
}

proc mm {value} {
    return [format %.1f [expr {$value / 1000.0}]]
}

# LAYOUT
set layout_hash [lindex [exec sha256sum $layout] 0]
set def_path [file rootname $layout].def
say "layout: [file normalize $layout] (sha256 [string range $layout_hash 0 11])"
if {[file exists $def_path]} {
    set def_hash [lindex [exec sha256sum $def_path] 0]
    say "DEF beside it: [file normalize $def_path] (sha256 [string range $def_hash 0 11])"
} else {
    say "DEF beside it: none"
}
set die [$block getDieArea]
say [format "die: %.1f by %.1f um, macro row top at %.1f um" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] [expr {double($row_top) / $dbu}]]
say ""

# PATH CELLS
# The cells on a bit's worst setup path, each with its master, its distance from the start along the
# routed wires, and whether it is a repeater. The delay is taken from the start's driving pin to the
# end pin.
proc path_cells {path} {
    set points [get_property $path points]
    set length 0.0
    set cells {}
    set nets {}
    set driver ""
    set first_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set is_port [get_property $pin is_port]
        set direction [get_property $pin direction]
        set output [expr {$is_port ? $direction eq "input" : $direction eq "output"}]
        if {$output} {
            set driver $pin
            if {$first_arrival eq ""} {
                set first_arrival [get_property $point arrival]
            }
            continue
        }
        if {$driver eq ""} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        lappend nets $net
        set routes [net_routes $net]
        set length [expr {$length + [lindex [dict get $routes [pin_key $pin]] 0]}]
        set driver ""
        if {!$is_port && $point ne [lindex $points end]} {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            lappend cells [list [get_full_name $cell] $master $length [repeater_master $master]]
        }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - $first_arrival}]
    return [dict create cells $cells nets $nets length $length delay $delay \
        start [get_full_name [get_property [lindex $points 0] pin]] \
        end [get_full_name [get_property [lindex $points end] pin]] slack [get_property $path slack]]
}

# BITS
# Each listed segment of the write bus and the read chain is timed again to follow its bits.
set bits_by_group [dict create]
foreach row $rows {
    set group [group_of $row]
    if {$group ni {write_bus read_macro read_station}} {
        continue
    }
    set paths [segment_paths [dict get $row starts] [dict get $row ends] [dict get $row to] max \
        [expr {[llength [dict get $row ends]] + 1}]]
    foreach path $paths {
        dict lappend bits_by_group $group [path_cells $path]
    }
}

# SEGMENT FIGURES
foreach {group title} $group_titles {
    set group_rows [lmap row $rows {expr {[group_of $row] eq $group ? $row : [continue]}}]
    if {![llength $group_rows]} {
        continue
    }
    set bits 0
    set wire 0.0
    set planned 0.0
    set repeaters 0.0
    set by_layer [dict create]
    set by_area [dict create strip 0.0 channel 0.0 macro 0.0]
    set by_place [dict create]
    set worst_setup [dict create]
    foreach each_grade $grades {
        dict set worst_setup $each_grade {1e30}
    }
    set worst_hold {1e30}
    set longest {0}
    set runs {}
    foreach row $group_rows {
        set count [dict get $row bits]
        incr bits $count
        set planned [expr {$planned + [dict get $row planned] * $count}]
        set repeaters [expr {$repeaters + [dict get $row repeaters_mean] * $count}]
        set ends [list [dict get $row from] [dict get $row to]]
        foreach each_grade $grades {
            set setup_slack [dict get $setup_slacks $each_grade [list [dict get $row bus] {*}$ends]]
            if {$setup_slack < [lindex [dict get $worst_setup $each_grade] 0]} {
                dict set worst_setup $each_grade [list $setup_slack {*}$ends]
            }
        }
        set hold_slack [dict get $hold [list [dict get $row bus] {*}$ends]]
        if {$hold_slack < [lindex $worst_hold 0]} {
            set worst_hold [list $hold_slack {*}$ends]
        }
        if {[dict get $row longest] > [lindex $longest 0]} {
            set longest [list [dict get $row longest] {*}$ends]
        }
        lappend runs [dict get $row run]
        dict for {place value} [dict get $row areas] {
            lassign $place level area
            set value [expr {$value * $count}]
            set wire [expr {$wire + $value}]
            add_to by_layer $level $value
            add_to by_area $area $value
            add_to by_place $place $value
        }
    }

    say "== $title"
    say "segments [llength $group_rows], bits $bits, wire [mm $wire] mm summed over the bits"
    set shares {}
    set by_direction [dict create HORIZONTAL 0.0 VERTICAL 0.0]
    foreach level [lsort -integer [dict keys $by_layer]] {
        set value [dict get $by_layer $level]
        set share [format %.0f [expr {100.0 * $value / $wire}]]
        lappend shares "[layer_name $level] $share% ([mm $value] mm)"
        add_to by_direction [[$tech findRoutingLayer $level] getDirection] $value
    }
    say "by layer: [join $shares {, }]"
    set planned_layers 0.0
    foreach level {4 6} {
        if {[dict exists $by_layer $level]} {
            set planned_layers [expr {$planned_layers + [dict get $by_layer $level]}]
        }
    }
    say "on M4 and M6: [format %.0f [expr {100.0 * $planned_layers / $wire}]]%"
    say "horizontal layers [mm [dict get $by_direction HORIZONTAL]] mm,\
        vertical layers [mm [dict get $by_direction VERTICAL]] mm"
    foreach area {strip channel macro} {
        set parts {}
        foreach level [lsort -integer [dict keys $by_layer]] {
            set key [list $level $area]
            if {[dict exists $by_place $key] && [dict get $by_place $key] >= 50.0} {
                lappend parts "[layer_name $level] [mm [dict get $by_place $key]]"
            }
        }
        say "in the [dict get {strip strip channel channels macro {macro row over the macros}} $area]:\
            [mm [dict get $by_area $area]] mm ([join $parts {, }])"
    }
    lassign $longest value from to
    say "longest bit: [format %.0f $value] um, $from to $to"
    foreach each_grade $grades {
        lassign [dict get $worst_setup $each_grade] value from to
        say "worst setup at SS, $each_grade: [format %.1f $value] ps, $from to $to"
    }
    lassign $worst_hold value from to
    say "worst hold at FF: [format %.1f $value] ps, $from to $to"
    say "repeaters per bit: planned [format %.2f [expr {$planned / $bits}]], other\
        [format %.2f [expr {($repeaters - $planned) / $bits}]]"
    say "longest wire between cells, least and most over the segments:\
        [format %.0f [tcl::mathfunc::min {*}$runs]] and [format %.0f [tcl::mathfunc::max {*}$runs]] um"

    # Repeaters counted once, however many bits pass them.
    if {[dict exists $bits_by_group $group]} {
        set distinct [dict create]
        set masters [dict create]
        set planned_counts [dict create]
        foreach bit [dict get $bits_by_group $group] {
            set planned_here 0
            foreach cell [dict get $bit cells] {
                lassign $cell name master offset repeater
                if {!$repeater} {
                    continue
                }
                if {[string match $planned_repeaters $name]} {
                    incr planned_here
                    continue
                }
                if {![dict exists $distinct $name]} {
                    dict set distinct $name 1
                    dict incr masters $master
                }
            }
            dict incr planned_counts $planned_here
        }
        set parts {}
        foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
            lappend parts "$master $count"
        }
        say "other repeaters, each counted once: [dict size $distinct] ([join $parts {, }])"
        set parts {}
        foreach count [lsort -integer [dict keys $planned_counts]] {
            lappend parts "[dict get $planned_counts $count] bits with $count"
        }
        say "planned repeaters on a bit: [join $parts {, }]"
    }
    say ""
}

# WRITE BITS
# The delay per um of the long write bits, from the write register's output to the macro pin, against
# the plan's 0.64 to 0.75 ps/um. The slowest bit per um and the longest bit are given cell by cell.
proc describe_bit {label bit} {
    global grade
    set length [dict get $bit length]
    set delay [dict get $bit delay]
    say "$label: [dict get $bit start] to [dict get $bit end], [format %.0f $length] um in\
        [format %.0f $delay] ps ([format %.2f [expr {$delay / $length}]] ps/um), setup slack\
        [format %.1f [dict get $bit slack]] ps at $grade"
    set parts {}
    foreach cell [dict get $bit cells] {
        lassign $cell name master offset repeater
        lappend parts "[format %.0f $offset] $master"
    }
    say "  cells from the start (um): [join $parts {, }]"
}

set write_bits [dict get $bits_by_group write_bus]
set long_bits {}
set longest_bit ""
foreach bit $write_bits {
    if {[dict get $bit length] > 300.0} {
        lappend long_bits [list [expr {[dict get $bit delay] / [dict get $bit length]}] $bit]
    }
    if {$longest_bit eq "" || [dict get $bit length] > [dict get $longest_bit length]} {
        set longest_bit $bit
    }
}
say "== Write bits"
if {[llength $long_bits]} {
    set long_bits [lsort -real -index 0 $long_bits]
    set rates [lmap item $long_bits {lindex $item 0}]
    say "delay per um over [llength $rates] bits longer than 300 um: least [format %.2f [lindex $rates 0]],\
        median [format %.2f [median $rates]], most [format %.2f [lindex $rates end]] ps/um"
    set half [expr {[llength $long_bits] / 2}]
    set halves [list faster [lrange $long_bits 0 [expr {$half - 1}]] slower [lrange $long_bits $half end]]
    foreach {label items} $halves {
        set small 0
        set all 0
        foreach item $items {
            foreach cell [dict get [lindex $item 1] cells] {
                if {[lindex $cell 3]} {
                    incr all
                }
                if {[regexp {^INVx[12]_} [lindex $cell 1]]} {
                    incr small
                }
            }
        }
        say [format "%s half of them: %.1f repeaters per bit, %.1f of them INVx1 or INVx2" $label \
            [expr {double($all) / [llength $items]}] [expr {double($small) / [llength $items]}]]
    }
    describe_bit "slowest per um" [lindex $long_bits end 1]
}
describe_bit longest $longest_bit
say ""

# M2 PIECES
# The horizontal hops on M2 of the write bus and the read chain, from the wires of the nets on their
# bits' paths.
set bus_nets [dict create]
foreach group {write_bus read_macro read_station} {
    foreach bit [dict get $bits_by_group $group] {
        foreach net [dict get $bit nets] {
            dict set bus_nets $net 1
        }
    }
}
set bins {2 10 50}
set by_bin [dict create]
set piece_strip 0.0
set piece_total 0.0
set piece_count 0
foreach net_name [dict keys $bus_nets] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set next_x [$point getX]
            set next_y [$point getY]
            set level [[odb::dbWirePathShape_layer_get $shape] getRoutingLevel]
            if {$level == 2 && ![[odb::dbWirePathShape_shape_get $shape] isVia] && $next_x != $x} {
                set piece [expr {double(abs($next_x - $x)) / $dbu}]
                incr piece_count
                set piece_total [expr {$piece_total + $piece}]
                if {$y > $row_top} {
                    set piece_strip [expr {$piece_strip + $piece}]
                }
                set bin [llength $bins]
                foreach limit [lreverse $bins] {
                    if {$piece < $limit} {
                        set bin [lsearch $bins $limit]
                    }
                }
                add_to by_bin $bin $piece
            }
            set x $next_x
            set y $next_y
        }
    }
}
say "== M2 on the nets of the write bus and the read chain"
if {$piece_count} {
    say "[dict size $bus_nets] nets, $piece_count horizontal M2 pieces, [mm $piece_total] mm,\
        [format %.0f [expr {100.0 * $piece_strip / $piece_total}]]% in the strip"
    set parts {}
    set lower 0
    for {set bin 0} {$bin <= [llength $bins]} {incr bin} {
        set upper [expr {$bin < [llength $bins] ? "[lindex $bins $bin] um" : "more"}]
        set value [expr {[dict exists $by_bin $bin] ? [dict get $by_bin $bin] : 0.0}]
        lappend parts "$lower to $upper [format %.0f [expr {100.0 * $value / $piece_total}]]%"
        set lower [lindex $bins $bin]
    }
    say "M2 wire by piece length: [join $parts {, }]"
}
say ""

# STATION CHANNELS
# The gaps in the macro row between two data macros. A vertical track in a gap is free when no power
# wire or obstruction on its layer comes nearer than the layer's spacing anywhere along the row's
# height. The data macros are also counted for their tracks over them and their signal pins.
set data_master fakeram7_256x256
set row_bottom 1e30
set data_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
        if {[[$inst getMaster] getName] eq $data_master} {
            lappend data_macros [list [$box xMin] [$box xMax] $inst]
        }
    }
}
set data_macros [lsort -integer -index 0 $data_macros]
set all_spans [lsort -integer -index 0 $macro_spans]

proc blockers {level} {
    global block
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                if {[[$box getTechLayer] getRoutingLevel] == $level} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $level} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc vertical_tracks {layer from to} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "layer [$layer getName] has no track grid"
    }
    set tracks {}
    foreach x [$grid getGridX] {
        if {$x > $from && $x < $to} {
            lappend tracks $x
        }
    }
    return $tracks
}

proc free_tracks {layer boxes from to low high} {
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set tracks [vertical_tracks $layer $from $to]
    set free 0
    foreach x $tracks {
        set blocked 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x + $reach && $x1 > $x - $reach && $y0 < $high && $y1 > $low} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    return [list [llength $tracks] $free]
}

proc signal_pins {inst} {
    set count 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {SIGNAL CLOCK} && [$term getNet] ne "NULL"} {
            incr count
        }
    }
    return $count
}

set vertical_levels {3 5 7}
set level_boxes [dict create]
foreach level $vertical_levels {
    set boxes {}
    foreach box [blockers $level] {
        lassign $box x0 y0 x1 y1
        if {$y0 < $row_top && $y1 > $row_bottom} {
            lappend boxes $box
        }
    }
    dict set level_boxes $level $boxes
}

say "== Station channels"
for {set index 1} {$index < [llength $data_macros]} {incr index} {
    lassign [lindex $data_macros [expr {$index - 1}]] west_from west_to west
    lassign [lindex $data_macros $index] east_from east_to east
    set between 0
    foreach span $all_spans {
        if {[lindex $span 0] >= $west_to && [lindex $span 1] <= $east_from} {
            set between 1
        }
    }
    if {$between || $east_from <= $west_to} {
        continue
    }
    set parts {}
    set total 0
    foreach level $vertical_levels {
        set layer [$tech findRoutingLayer $level]
        lassign [free_tracks $layer [dict get $level_boxes $level] $west_to $east_from $row_bottom $row_top] \
            tracks free
        lappend parts "[$layer getName] $free of $tracks"
        incr total $free
    }
    set pins [expr {[signal_pins $west] + [signal_pins $east]}]
    say [format "%s and %s: %.2f um wide, free tracks %s, %d in all, against %d signal pins" \
        [$west getName] [$east getName] [expr {double($east_from - $west_to) / $dbu}] [join $parts {, }] \
        $total $pins]
}
set parts {}
foreach level $vertical_levels {
    set layer [$tech findRoutingLayer $level]
    set tracks 0
    set free 0
    foreach macro $data_macros {
        lassign $macro from to
        lassign [free_tracks $layer [dict get $level_boxes $level] $from $to $row_bottom $row_top] \
            macro_tracks macro_free
        incr tracks $macro_tracks
        incr free $macro_free
    }
    lappend parts "[$layer getName] $free of $tracks ([format %.0f [expr {100.0 * $free / $tracks}]]%)"
}
say "free tracks over the [llength $data_macros] data macros: [join $parts {, }]"
say ""

# WIRE RESISTANCE AND CAPACITANCE
# The extraction's totals per um over the single-load nets of the buses that run at least 40 um and
# mostly (over 80%) on one layer. Vias and short jogs on other layers are counted in.
say "== Extracted wire per um, single-load bus nets of 40 um or more, over 80% on one layer"
foreach level {4 6} {
    set capacitance {}
    set resistance {}
    foreach net_name [array names net_route_cache] {
        set routes $net_route_cache($net_name)
        if {[dict size $routes] != 1} {
            continue
        }
        lassign [lindex [dict values $routes] 0] length places
        if {$length < 40.0} {
            continue
        }
        set on_level 0.0
        dict for {place value} $places {
            if {[lindex $place 0] == $level} {
                set on_level [expr {$on_level + $value}]
            }
        }
        if {$on_level <= 0.8 * $length} {
            continue
        }
        set net [$block findNet $net_name]
        lappend capacitance [expr {[$net getTotalCapacitance 0 1] / $length}]
        lappend resistance [expr {[$net getTotalResistance 0] / $length}]
    }
    if {![llength $capacitance]} {
        say "[layer_name $level]: no such net"
        continue
    }
    if {[median $capacitance] <= 0 || [median $resistance] <= 0} {
        error "the layout's nets carry no extracted resistance or capacitance"
    }
    say [format "%s: %d nets, median %.3f fF/um and %.1f ohm/um" [layer_name $level] [llength $capacitance] \
        [median $capacitance] [median $resistance]]
}

set summary [check_output bus_summary.txt]
set channel [open $summary w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "bus summary: $summary"
