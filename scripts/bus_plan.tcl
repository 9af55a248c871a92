source scripts/bus_session.tcl
open_bus_session SS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layout $::env(CHECK_LAYOUT)
set min_length_um 100.0

# MACRO ROW
# Wire is counted in the strip above the macro row, in the channels between the macros, or over the
# macros. The row's macros are those in the south half of the core.
set core [$block getCoreArea]
set row_top 0
set macro_spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set row_top [expr {max($row_top, [$box yMax])}]
        lappend macro_spans [list [$box xMin] [$box xMax]]
    }
}
if {![llength $macro_spans]} {
    error "the layout has no macro row"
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

proc distance {pin_a pin_b} {
    global pin_places
    foreach pin [list $pin_a $pin_b] {
        set name [get_full_name $pin]
        if {![info exists pin_places($name)]} {
            set pin_places($name) [pin_location $pin]
        }
    }
    lassign $pin_places([get_full_name $pin_a]) x0 y0
    lassign $pin_places([get_full_name $pin_b]) x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Pins are named as the layout names them.
proc pin_key {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return $name
    }
    set term [[ord::get_db_block] findITerm $name]
    if {$term eq "NULL"} {
        error "pin $name is not in the layout"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# A pin driven by a tie cell holds a constant and carries no bit of a bus.
proc tied_pin {pin} {
    set term [[ord::get_db_block] findITerm [get_full_name $pin]]
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ROUTED WIRES
# A net's routed wire is read as a graph of its centre lines, with a node at every end, bend and via
# and wherever a wire ends on another. Each pin joins the graph at the lowest node inside its shapes.
# The route from the driver to each load then gives the length on each layer.
proc node_key {x y level} {
    return "$x,$y,$level"
}

# Returns the length of a wire piece in each area, as a list of area and length.
proc piece_areas {x0 y0 x1 y1} {
    global row_top macro_spans
    if {$x0 == $x1} {
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        set strip [expr {max(0, $high - max($low, $row_top))}]
        set row [expr {$high - $low - $strip}]
        set over 0
        foreach span $macro_spans {
            if {$x0 > [lindex $span 0] && $x0 < [lindex $span 1]} {
                set over 1
            }
        }
        return [list strip $strip [expr {$over ? "macro" : "channel"}] $row]
    }
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    if {$y0 > $row_top} {
        return [list strip [expr {$high - $low}]]
    }
    set covered {}
    foreach span $macro_spans {
        lassign $span from to
        if {$to > $low && $from < $high} {
            lappend covered [list [expr {max($from, $low)}] [expr {min($to, $high)}]]
        }
    }
    set macro 0
    set reach $low
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        set from [expr {max($from, $reach)}]
        if {$to > $from} {
            incr macro [expr {$to - $from}]
            set reach $to
        }
    }
    return [list macro $macro channel [expr {$high - $low - $macro}]]
}

proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments [dict create]
    set vias {}
    set nodes [dict create]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        set level [[odb::dbWirePath_layer_get $path] getRoutingLevel]
        dict set nodes [node_key $x $y $level] [list $x $y $level]
        while {[$iterator getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set next_x [$point getX]
            set next_y [$point getY]
            set next_level [[odb::dbWirePathShape_layer_get $shape] getRoutingLevel]
            dict set nodes [node_key $next_x $next_y $next_level] [list $next_x $next_y $next_level]
            if {[[odb::dbWirePathShape_shape_get $shape] isVia]} {
                lappend vias [list [node_key $x $y $level] [node_key $next_x $next_y $next_level]]
            } elseif {$next_x != $x || $next_y != $y} {
                dict lappend segments $next_level [list $x $y $next_x $next_y]
            }
            set x $next_x
            set y $next_y
            set level $next_level
        }
    }

    # Wires that end on another wire split it there.
    set edges [dict create]
    dict for {key node} $nodes {
        dict set edges $key {}
    }
    dict for {level list} $segments {
        set on_level {}
        dict for {key node} $nodes {
            if {[lindex $node 2] == $level} {
                lappend on_level $node
            }
        }
        foreach segment $list {
            lassign $segment x0 y0 x1 y1
            set stops [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
            foreach node $on_level {
                lassign $node x y
                if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                    lappend stops [list [expr {abs($y - $y0)}] $x $y]
                } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                    lappend stops [list [expr {abs($x - $x0)}] $x $y]
                }
            }
            set stops [lsort -integer -index 0 -unique $stops]
            for {set i 1} {$i < [llength $stops]} {incr i} {
                lassign [lindex $stops [expr {$i - 1}]] from_offset from_x from_y
                lassign [lindex $stops $i] to_offset to_x to_y
                set from [node_key $from_x $from_y $level]
                set to [node_key $to_x $to_y $level]
                set length [expr {$to_offset - $from_offset}]
                set areas [piece_areas $from_x $from_y $to_x $to_y]
                dict lappend edges $from [list $to $length $level $areas]
                dict lappend edges $to [list $from $length $level $areas]
            }
        }
    }
    foreach via $vias {
        lassign $via from to
        dict lappend edges $from [list $to 0 0 {}]
        dict lappend edges $to [list $from 0 0 {}]
    }
    return [dict create nodes $nodes edges $edges]
}

proc term_node {graph box} {
    set best ""
    set best_level 1000
    dict for {key node} [dict get $graph nodes] {
        lassign $node x y level
        set inside [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
        if {$inside && $level < $best_level} {
            set best $key
            set best_level $level
        }
    }
    return $best
}

# Returns, for each load pin of the net, its routed length in um and the length on each layer in
# each area, keyed by layer and area.
proc net_routes {net_name} {
    global net_route_cache block dbu
    if {[info exists net_route_cache($net_name)]} {
        return $net_route_cache($net_name)
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name is not in the layout"
    }
    set graph [wire_graph $net]
    if {$graph eq ""} {
        error "net $net_name has no routed wire"
    }

    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        if {[$term isOutputSignal]} {
            set driver [list $name [$term getBBox]]
        } elseif {[$term isInputSignal]} {
            lappend loads [list $name [$term getBBox]]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set driver [list [$term getName] [$term getBBox]]
        } else {
            lappend loads [list [$term getName] [$term getBBox]]
        }
    }
    if {$driver eq ""} {
        error "net $net_name has no driver"
    }
    set source [term_node $graph [lindex $driver 1]]
    if {$source eq ""} {
        error "the wire of net $net_name does not reach its driver [lindex $driver 0]"
    }

    # The routes are found from the driver outwards, the shortest way where a wire closes a loop.
    set edges [dict get $graph edges]
    set reached [dict create $source [list 0 {}]]
    set queue [list $source]
    while {[llength $queue]} {
        set queue [lassign $queue key]
        lassign [dict get $reached $key] length places
        foreach edge [dict get $edges $key] {
            lassign $edge next step level areas
            set next_length [expr {$length + $step}]
            if {[dict exists $reached $next] && [lindex [dict get $reached $next] 0] <= $next_length} {
                continue
            }
            set next_places $places
            foreach {area value} $areas {
                if {$value > 0} {
                    dict incr next_places [list $level $area] $value
                }
            }
            dict set reached $next [list $next_length $next_places]
            lappend queue $next
        }
    }

    set routes [dict create]
    foreach load $loads {
        lassign $load name box
        set key [term_node $graph $box]
        if {$key eq "" || ![dict exists $reached $key]} {
            error "the wire of net $net_name does not reach its load $name"
        }
        lassign [dict get $reached $key] length places
        set places_um [dict create]
        dict for {place value} $places {
            dict set places_um $place [expr {double($value) / $dbu}]
        }
        dict set routes $name [list [expr {double($length) / $dbu}] $places_um]
    }
    set net_route_cache($net_name) $routes
    return $routes
}

# BIT FIGURES
# A bit is measured along its worst setup path: each net from the driver to the next cell on the
# path, the buffers and inverters on it (the repeaters) and the other cells.
proc repeater_master {master} {
    return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}

# The layout flow names the write bus repeaters that it places.
set planned_repeaters bus_repeater_*

proc add_to {name key value} {
    upvar $name sums
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc bit_figures {path} {
    global planned_repeaters
    set points [get_property $path points]
    set length 0.0
    set places [dict create]
    set repeaters {}
    set planned 0
    set logic 0
    set longest_run 0.0
    set driver ""
    foreach point $points {
        set pin [get_property $point pin]
        set is_port [get_property $pin is_port]
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set output [expr {$is_port ? $direction eq "input" : $direction eq "output"}]
        if {$output} {
            set driver $pin
            continue
        }
        if {$driver eq ""} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        set routes [net_routes $net]
        set key [pin_key $pin]
        if {![dict exists $routes $key]} {
            error "the route of net $net does not list the pin $name"
        }
        lassign [dict get $routes $key] hop hop_places
        set length [expr {$length + $hop}]
        set longest_run [expr {max($longest_run, $hop)}]
        dict for {place value} $hop_places {
            add_to places $place $value
        }
        set driver ""
        if {!$is_port && $point ne [lindex $points end]} {
            set cell [get_cells -of_objects $pin]
            if {[repeater_master [get_property $cell ref_name]]} {
                lappend repeaters $length
                if {[string match $planned_repeaters [get_full_name $cell]]} {
                    incr planned
                }
            } else {
                incr logic
            }
        }
    }
    return [dict create length $length places $places repeaters $repeaters planned $planned logic $logic \
        run $longest_run slack [get_property $path slack]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A segment is summed up from its bits: mean lengths by layer and area, the spread of repeater
# counts, the repeater places of its median bit by length, its longest unbuffered wire and its worst
# setup slack.
proc segment_figures {paths} {
    set bits {}
    foreach path $paths {
        lappend bits [bit_figures $path]
    }
    set count [llength $bits]
    set lengths {}
    set counts {}
    set logic {}
    set areas [dict create]
    set layers [dict create]
    set planned 0
    set slack 1e30
    set run 0.0
    foreach bit $bits {
        lappend lengths [dict get $bit length]
        lappend counts [llength [dict get $bit repeaters]]
        lappend logic [dict get $bit logic]
        incr planned [dict get $bit planned]
        dict for {place value} [dict get $bit places] {
            set share [expr {double($value) / $count}]
            add_to areas $place $share
            add_to layers [lindex $place 0] $share
        }
        set slack [expr {min($slack, [dict get $bit slack])}]
        set run [expr {max($run, [dict get $bit run])}]
    }
    set total 0.0
    foreach length $lengths {
        set total [expr {$total + $length}]
    }
    set by_length [lsort -real -index 1 [lmap bit $bits {list $bit [dict get $bit length]}]]
    set middle [lindex $by_length [expr {$count / 2}] 0]
    set counts [lsort -integer $counts]
    return [dict create bits $count mean [expr {$total / $count}] longest [tcl::mathfunc::max {*}$lengths] \
        layers $layers areas $areas planned [expr {double($planned) / $count}] \
        repeaters_mean [expr {double([tcl::mathop::+ {*}$counts]) / $count}] \
        repeaters [list [lindex $counts 0] [median $counts] [lindex $counts end]] \
        logic [median $logic] places [dict get $middle repeaters] place_length [dict get $middle length] \
        run $run setup $slack]
}

# SEGMENTS
# A segment joins the bits of one start station to the pins of one end station. A start bit is a bit
# of a register or an input port, or an output pin of a macro. A start bit that reaches more than two
# pins of the end station steers them, as a select, an enable or a compare does, and carries no bit
# of the bus.
set min_bits 8
set max_data_fanout 2

proc add_pair {segments_name bus object station end} {
    upvar $segments_name segments
    dict set segments [list $bus $station [station_name $end]] $object [get_full_name $end] 1
}

proc macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [[$inst getMaster] isBlock]
}

# Registers and ports are found from the end pin. Macro outputs are traced from the macro.
proc fanin_starts {pin} {
    set starts {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            lappend starts [list [list port [get_full_name $start]] [station_name $start] $start]
        } elseif {[get_property $start is_register_clock] && ![macro_pin $start]} {
            lappend starts [list [list pin [get_full_name $start]] [station_name $start] $start]
        }
    }
    return $starts
}

proc data_segments {segments} {
    global min_bits max_data_fanout
    set kept [dict create]
    dict for {key bits} $segments {
        set starts {}
        set ends [dict create]
        dict for {object pins} $bits {
            if {[dict size $pins] <= $max_data_fanout} {
                lappend starts $object
                foreach pin [dict keys $pins] {
                    dict set ends $pin 1
                }
            }
        }
        set needed [expr {[lindex $key 0] eq "other" ? $min_bits : 1}]
        if {[llength $starts] >= $needed && [dict size $ends] >= $needed} {
            dict set kept $key [dict create starts $starts ends [dict keys $ends]]
        }
    }
    return $kept
}

# NAMED BUSES
# The planned buses are found by their end pins, or by the macro outputs that they start from, and
# every station that reaches those pins is traced.
set buses {
    write_bus {Write bus} {
        {pins u_bank*.u_data_*.u_ram/wd_in*}
        {pins u_bank*.u_check.u_ram/wd_in*}
        {pins u_bank*.u_desc.u_ram/wd_in*}
    }
    read_chain {Read chain} {
        {registers u_bank*.station_data*}
        {registers u_bank*.station_check*}
        {registers u_egress.stored_data*}
        {registers u_egress.stored_check*}
    }
    bank_address {Bank address} {
        {pins u_bank*.u_*.u_ram/addr_in*}
    }
    descriptor_read {Descriptor read} {
        {outputs u_bank*.u_desc.u_ram/rd_out*}
    }
    file_read_address {Queue-state and link read address} {
        {pins u_qstate*.u_ram/raddr_in*}
        {pins u_link*.u_ram/raddr_in*}
    }
    file_read_data {Queue-state and link read data} {
        {outputs u_qstate*.u_ram/rdata_out*}
        {outputs u_link*.u_ram/rdata_out*}
    }
    file_write {Queue-state and link write} {
        {pins u_qstate*.u_ram/waddr_in*}
        {pins u_qstate*.u_ram/wdata_in*}
        {pins u_qstate*.u_ram/wmask_in*}
        {pins u_link*.u_ram/waddr_in*}
        {pins u_link*.u_ram/wdata_in*}
        {pins u_link*.u_ram/wmask_in*}
    }
}
set titles [dict create]

# The patterns name the slice's instances, which carry the level's prefix.
proc query_pins {kind pattern} {
    set pattern $::slice_prefix$pattern
    if {$kind in {pins outputs}} {
        return [get_pins -quiet $pattern]
    }
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
    return $pins
}

set covered [dict create]
set named_outputs [dict create]
set tied [dict create]
set segments [dict create]
foreach {bus title queries} $buses {
    dict set titles $bus $title
    foreach query $queries {
        set pins [query_pins {*}$query]
        if {![llength $pins]} {
            error "$title: no pins match '[lindex $query 1]', so the bus cannot be traced"
        }
        if {[lindex $query 0] eq "outputs"} {
            foreach pin $pins {
                dict set named_outputs [get_full_name $pin] $bus
            }
            continue
        }
        foreach pin $pins {
            if {[tied_pin $pin]} {
                dict incr tied $bus
                continue
            }
            dict set covered [get_full_name $pin] $bus
            foreach start [fanin_starts $pin] {
                lassign $start object station
                add_pair segments $bus $object $station $pin
            }
        }
    }
}

# OTHER BUSES
# Every other end of the timed paths, scan inputs aside, is paired with each start that reaches it.
# A pair whose pins lie more than half the minimum length apart is kept, and the pairs of two
# stations are listed as a bus when at least a byte of data runs between them.
dict set titles other "Other buses"
proc other_end {pin} {
    global covered
    set name [get_full_name $pin]
    if {[dict exists $covered $name] || [regexp {/(SI|SE)$} $name]} {
        return 0
    }
    return 1
}

foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {![other_end $pin]} {
        continue
    }
    foreach start [fanin_starts $pin] {
        lassign $start object station start_pin
        if {[distance $start_pin $pin] > $min_length_um / 2} {
            add_pair segments other $object $station $pin
        }
    }
}

set macro_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [$inst getName]]
        lappend macro_outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
}
foreach output $macro_outputs {
    set object [list through [get_full_name $output]]
    set station [station_name $output]
    set start_bus other
    if {[dict exists $named_outputs [get_full_name $output]]} {
        set start_bus [dict get $named_outputs [get_full_name $output]]
    }
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $covered $name]} {
            add_pair segments [dict get $covered $name] $object $station $pin
        } elseif {[regexp {/(SI|SE)$} $name]} {
            continue
        } elseif {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
            # A cell's output that drives nothing ends the fanout, but no timed path: synthesis may
            # use a full adder for its carry alone and leave its sum open.
            continue
        } elseif {$start_bus ne "other" || [distance $output $pin] > $min_length_um / 2} {
            add_pair segments $start_bus $object $station $pin
        }
    }
}

# Every pin of a planned bus must have been reached.
set reached [dict create]
dict for {key bits} $segments {
    dict for {object pins} $bits {
        foreach pin [dict keys $pins] {
            dict set reached $pin 1
        }
    }
}
dict for {pin bus} $covered {
    if {![dict exists $reached $pin]} {
        error "[dict get $titles $bus]: $pin cannot be traced to a register, macro or port"
    }
}
set segments [data_segments $segments]
foreach {bus title queries} $buses {
    if {![llength [dict filter $segments key [list $bus *]]]} {
        error "$title: no data reaches the bus's pins, so the bus cannot be traced"
    }
}

# PARASITICS
# The routed wires are extracted with the kit's rules, and the timer reads them back. The kit has one
# set of rules, so the hold session reads the same file.
set spef [check_output $design.spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# MEASUREMENT
# A planned bus must be timed on every bit. A pair of other stations may hold bits that only the
# scan mode times, and these bits are left out.
set rows {}
set short {}
dict for {key segment} $segments {
    lassign $key bus from to
    set starts [dict get $segment starts]
    set ends [dict get $segment ends]
    set paths [segment_paths $starts $ends $to max [expr {[llength $ends] + 1}]]
    if {$bus ne "other" && [llength $paths] < [llength $ends]} {
        error "[dict get $titles $bus]: segment $from to $to has [llength $ends] bits but\
            [llength $paths] timed paths, so it cannot be traced"
    }
    if {[llength $paths] < ($bus eq "other" ? $min_bits : 1)} {
        continue
    }
    set ends [lmap path $paths {get_full_name [get_property $path endpoint]}]
    set figures [segment_figures $paths]
    set record [dict merge [dict create bus $bus from $from to $to starts $starts ends $ends] $figures]
    if {[dict get $figures longest] > $min_length_um} {
        lappend rows $record
    } else {
        lappend short $record
    }
}

# RESULT
# The segments go to a file that the other sessions and the table read, and their setup slacks at this
# session's grade to a file of their own, as the other grade's session writes them.
set level_names [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        dict set level_names [$layer getRoutingLevel] [$layer getName]
    }
}
set channel [open [check_output segments_ss.tcl] w]
set layout_hash [lindex [exec sha256sum $layout] 0]
puts $channel [list layout [file normalize $layout]]
puts $channel [list layout_hash $layout_hash]
puts $channel [list grade $grade]
puts $channel [list spef [file normalize $spef]]
puts $channel [list min_length_um $min_length_um]
puts $channel [list min_bits $min_bits]
puts $channel [list titles $titles]
puts $channel [list tied $tied]
puts $channel [list layers $level_names]
puts $channel [list rows $rows]
puts $channel [list short $short]
close $channel

set channel [open [check_output setup_ss_$grade.tcl] w]
puts $channel [list layout [file normalize $layout]]
puts $channel [list layout_hash $layout_hash]
puts $channel [list grade $grade]
puts $channel [list setup [lmap record $rows {dict with record {list $bus $from $to $setup}}]]
close $channel

foreach record $rows {
    dict with record {
        puts [format "%-18s %-32s %-32s %4d bits %6.1f um %6.1f um longest, repeaters %s, setup %7.1f ps at %s" \
            $bus $from $to $bits $mean $longest $repeaters $setup $grade]
    }
}
puts "segments: [llength $rows] over $min_length_um um, [llength $short] shorter"
