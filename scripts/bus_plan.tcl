source flow/voq_slice/setup.tcl
source scripts/check_layout.tcl
set_thread_count 3

set layout $::env(CHECK_LAYOUT)
open_layout $layout
apply_settings
apply_case

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_length_um 100.0

# PARASITICS AND CLOCKS
set parasitics [load_parasitics $layout]
set layer_note "Layers are those of the routed wires."
if {![layout_routed]} {
    set layer_note "The layout has no routes yet, so no layers are given."
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set layer_note "Layers are those of the global route guides."
            break
        }
    }
}

if {[clock_tree_built]} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through the tree"
} else {
    set clocks "ideal, since the layout has no clock tree yet"
}

# NAMES AND PLACES
# A station is named by its instance with bit indices and the suffixes of synthesis taken off, so
# the bits of one register group share a name. Ports are named the same way.
proc station_name {pin} {
    if {[get_property $pin is_port]} {
        regsub -all {\[\d+\]} [get_full_name $pin] "" name
        return "port $name"
    }
    regsub {\$_.*$} [get_full_name [get_cells -of_objects $pin]] "" name
    regsub -all {\\?\[\d+\\?\]} $name "" name
    return $name
}

proc pin_location {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set term [$block findBTerm $name]
        lassign [$term getFirstPinLocation] found x y
    } else {
        set term [$block findITerm $name]
        lassign [$term getAvgXY] found x y
    }
    if {!$found} {
        error "pin $name has no place in the layout"
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc net_layers {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return {}
    }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path [odb::dbWirePath]
        while {[$iterator getNextPath $path]} {
            lappend layers [[odb::dbWirePath_layer_get $path] getName]
            set shape [odb::dbWirePathShape]
            while {[$iterator getNextShape $shape]} {
                lappend layers [[odb::dbWirePathShape_layer_get $shape] getName]
            }
        }
    } else {
        foreach guide [$net getGuides] {
            lappend layers [[$guide getLayer] getName]
        }
    }
    return $layers
}

# SEGMENT FIGURES
# A segment joins one station to the next. For each of its bits the worst setup path at the slow
# corner gives the slack, the repeaters (buffers and inverters) and the nets, whose wires or
# routing guides give the layers.
proc segment_figures {paths} {
    set figures [dict create bits 0 slack 1e30 length 0.0 layers {} repeaters {} logic {}]
    foreach path $paths {
        dict incr figures bits
        dict set figures slack [expr {min([dict get $figures slack], [get_property $path slack])}]
        set points [get_property $path points]
        lassign [pin_location [get_property [lindex $points 0] pin]] x0 y0
        lassign [pin_location [get_property [lindex $points end] pin]] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict set figures length [expr {max([dict get $figures length], $length)}]
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                dict lappend figures nets [get_full_name [get_nets -of_objects $pin]]
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                    dict lappend figures repeaters [get_full_name $cell]
                } elseif {$point ne [lindex $points 0]} {
                    dict lappend figures logic [get_full_name $cell]
                }
            }
        }
    }
    set layers {}
    if {[dict exists $figures nets]} {
        foreach net [lsort -unique [dict get $figures nets]] {
            lappend layers {*}[net_layers $net]
        }
    }
    dict set figures layers [lsort -dictionary -unique $layers]
    dict set figures repeaters [lsort -unique [dict get $figures repeaters]]
    dict set figures logic [lsort -unique [dict get $figures logic]]
    return $figures
}

proc repeater_places {names} {
    global block dbu
    if {![llength $names]} {
        return "none"
    }
    set xs {}
    set ys {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [format "x %.0f to %.0f, y %.0f to %.0f" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] \
        [lindex $ys end]]
}

# NAMED BUSES
# Each bus is found by its end pins. Its segments come from the registers and ports that reach
# those pins, so a bus with several source stations gets one segment for each.
set buses {
    write_bus {Write bus} {
        {pins u_bank*.u_data_*.u_ram/wd_in*}
        {pins u_bank*.u_check.u_ram/wd_in*}
        {pins u_bank*.u_desc.u_ram/wd_in*}
    }
    read_chain {Read chain} {
        {registers u_egress.stored_data*}
        {registers u_egress.stored_check*}
    }
    grant_address {Grant and queue-state read address} {
        {pins u_qstate*.u_ram/raddr_in*}
    }
    state_write_address {Queue-state write address} {
        {pins u_qstate*.u_ram/waddr_in*}
    }
}

proc end_pins {kind pattern} {
    if {$kind eq "pins"} {
        return [get_pins -quiet $pattern]
    }
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
    return $pins
}

set covered [dict create]
set results {}
foreach {key title queries} $buses {
    set segments [dict create]
    foreach query $queries {
        set pins [end_pins {*}$query]
        if {![llength $pins]} {
            error "$title: no end pins match '[lindex $query 1]', so the bus cannot be traced"
        }
        foreach pin $pins {
            dict set covered [get_full_name $pin] 1
            set end [station_name $pin]
            set starts [get_fanin -to $pin -startpoints_only -flat]
            set count 0
            foreach start $starts {
                if {[get_property $start is_port]} {
                    set source $start
                } else {
                    set cell [get_cells -of_objects $start]
                    if {![get_property $cell is_sequential]} {
                        continue
                    }
                    set source $cell
                }
                incr count
                dict lappend segments [list [station_name $start] $end] [list $source $pin]
            }
            if {$count == 0} {
                error "$title: [get_full_name $pin] cannot be traced to a register or port"
            }
        }
    }

    set rows {}
    dict for {segment members} $segments {
        lassign $segment from to
        set sources {}
        set ends {}
        foreach member $members {
            lappend sources [lindex $member 0]
            lappend ends [lindex $member 1]
        }
        set ends [lsort -unique $ends]
        set paths [find_timing_paths -from [lsort -unique $sources] -to $ends -path_delay max -corner ss \
            -group_path_count [expr {[llength $ends] + 1}] -endpoint_path_count 1 -slack_max 1e30]
        if {[llength $paths] < [llength $ends]} {
            error "$title: segment $from to $to has [llength $ends] bits but [llength $paths] timed paths,\
                so it cannot be traced"
        }
        lappend rows [list $from $to [segment_figures $paths]]
    }
    lappend results [list $title $rows]
}

# OTHER BUSES
# Every other endpoint is taken with its worst path. Where start and end lie more than the minimum
# length apart, the pair of stations forms a group. Groups of at least a byte are listed as buses,
# and narrower ones are only counted.
set min_bits 8
set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e30] {
    set end_pin [get_property $path endpoint]
    if {[dict exists $covered [get_full_name $end_pin]]} {
        continue
    }
    set start_pin [get_property $path startpoint]
    lassign [pin_location $start_pin] x0 y0
    lassign [pin_location $end_pin] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $min_length_um} {
        continue
    }
    dict lappend groups [list [station_name $start_pin] [station_name $end_pin]] $path
}
set other_rows {}
set narrow_groups 0
set narrow_bits 0
dict for {group paths} $groups {
    if {[llength $paths] < $min_bits} {
        incr narrow_groups
        incr narrow_bits [llength $paths]
        continue
    }
    lassign $group from to
    set figures [segment_figures $paths]
    lappend other_rows [list [dict get $figures length] [list $from $to $figures]]
}
set sorted {}
foreach row [lsort -real -decreasing -index 0 $other_rows] {
    lappend sorted [lindex $row 1]
}
lappend results [list "Other buses over [format %.0f $min_length_um] um" $sorted]

# TABLE
proc table_rows {channel rows} {
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    set header {From To Bits {Length (um)} Layers Repeaters {Repeater places (um)} {Other cells} \
        {Worst slack at SS (ps)}}
    puts $channel "   * - [lindex $header 0]"
    foreach title [lrange $header 1 end] {
        puts $channel "     - $title"
    }
    foreach row $rows {
        lassign $row from to figures
        set layers [join [dict get $figures layers] ", "]
        if {$layers eq ""} {
            set layers "not routed"
        }
        puts $channel "   * - ``$from``"
        puts $channel "     - ``$to``"
        puts $channel "     - [dict get $figures bits]"
        puts $channel "     - [format %.0f [dict get $figures length]]"
        puts $channel "     - $layers"
        puts $channel "     - [llength [dict get $figures repeaters]]"
        puts $channel "     - [repeater_places [dict get $figures repeaters]]"
        puts $channel "     - [llength [dict get $figures logic]]"
        puts $channel "     - [format %.1f [dict get $figures slack]]"
    }
    puts $channel ""
}

set stage [file tail [file dirname $layout]]
set channel [open [check_output bus_plan.rst] w]
puts $channel "Bus plan table"
puts $channel "=============="
puts $channel ""
puts $channel "This file is generated by ``make bus-plan`` from the layout of the $stage stage, and is not edited"
puts $channel "by hand."
puts $channel "Parasitics are $parasitics. Clocks are $clocks. $layer_note"
puts $channel "Lengths are the Manhattan distance between the pins at the two ends of a segment."
puts $channel ""
puts $channel "Besides the buses below, $narrow_groups groups narrower than $min_bits bits ($narrow_bits bits in all)"
puts $channel "join stations more than [format %.0f $min_length_um] um apart."
puts $channel ""
foreach result $results {
    lassign $result title rows
    puts $channel $title
    puts $channel [string repeat - [string length $title]]
    puts $channel ""
    if {[llength $rows]} {
        table_rows $channel $rows
    } else {
        puts $channel "None."
        puts $channel ""
    }
}
close $channel

foreach result $results {
    lassign $result title rows
    puts "$title"
    foreach row $rows {
        lassign $row from to figures
        puts [format "  %-36s %-36s %5d bits %6.0f um %4d repeaters, slack %7.1f ps" $from $to \
            [dict get $figures bits] [dict get $figures length] [llength [dict get $figures repeaters]] \
            [dict get $figures slack]]
    }
}
