proc term_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        return NULL
    }
    $term getNet
}

proc connect_pin {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "the design has no port $name"
    }
    $term getNet
}

# A net that nothing reads any more goes, with the tie cells and buffers that drove it.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
        lappend drivers [$term getInst]
    }
    foreach driver $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# Each DFFHQN flop becomes the SDFH flop of the same size and threshold, with SE on the scan enable and
# SI on its own output until the chains are stitched. Flops whose names match the skip pattern stay.
proc swap_scan_flops {scan_enable skip_pattern} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $scan_enable]
    set swapped 0
    set skipped 0
    set other {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            if {[regexp {^(DFF|DHL|DLL)} $master]} {
                lappend other [$inst getName]
            }
            continue
        }
        set name [$inst getName]
        if {[regexp $skip_pattern $name]} {
            incr skipped
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master"
        }
        set clock [term_net $inst CLK]
        set data [term_net $inst D]
        set output [term_net $inst QN]
        if {$output eq "NULL"} {
            error "flop $name drives nothing"
        }
        set group [$inst getGroup]
        set scan [odb::dbInst_create $block $scan_master ${name}_scan]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        connect_pin $scan CLK $clock
        connect_pin $scan D $data
        connect_pin $scan QN $output
        connect_pin $scan SE $enable_net
        connect_pin $scan SI $output
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan flops swapped: $swapped, kept out: $skipped"
    if {[llength $other]} {
        error "sequential cells without a scan twin: [lrange $other 0 9]"
    }
    return $swapped
}

# The scan flops are cut into bands of equal count from west to east, one chain a band. A chain goes
# north through the western half of its band and comes back south through the eastern half, so it starts
# and ends near the scan ports on the south edge. Chain i runs from scan_in[i] to scan_out[i].
proc stitch_scan_chains {count scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan flop [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $count} {
        error "$total scan flops for $count chains"
    }

    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set last [expr {($chain + 1) * $total / $count}]
        set band [lrange $flops $first [expr {$last - 1}]]
        set first $last
        set half [expr {[llength $band] / 2}]
        set north [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $band $half end]]

        set previous [port_net "$scan_in\[$chain\]"]
        foreach flop [concat $north $south] {
            set inst [lindex $flop 2]
            connect_pin $inst SI $previous
            set previous [term_net $inst QN]
        }

        # The output port leaves the constant that the RTL gave it for the last flop of the chain.
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unloaded $constant
        puts "scan chain $chain: [llength $band] flops"
    }
}

# The net behind the input port and its buffers that feeds the first scan input of a chain.
proc chain_head_net {port} {
    set net [port_net $port]
    while {1} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        foreach term $loads {
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return $net
            }
        }
        if {[llength $loads] != 1} {
            error "port $port reaches no scan input through buffers"
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "port $port reaches no scan input through buffers"
        }
        set net [term_net $inst Y]
    }
}

# The pin that takes the end of a chain: the output port, or the input of the buffers in front of it.
proc chain_tail_term {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} {
        error "the design has no port $port"
    }
    set net [$term getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "port $port is driven by no scan flop"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $term
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "port $port is driven by [$inst getName], not by a scan flop"
        }
        if {$loads > 1} {
            return $term
        }
        set term [$inst findITerm A]
        set net [$term getNet]
    }
}

# The leaf nets of the clock tree in depth-first order from the root, the branches of each net taken in
# rising order of the mean key of the flops below them. Keys maps each leaf net to the keys of its
# flops, and only branches that lead to these leaves are taken.
proc clock_tree_leaf_order {root parents keys} {
    set sums [dict create]
    set counts [dict create]
    set children [dict create]
    dict for {leaf values} $keys {
        set sum [tcl::mathop::+ {*}$values]
        set net $leaf
        while {1} {
            dict incr counts $net [llength $values]
            if {[dict exists $sums $net]} {
                dict set sums $net [expr {[dict get $sums $net] + $sum}]
            } else {
                dict set sums $net $sum
            }
            if {$net eq $root} {
                break
            }
            set parent [dict get $parents $net]
            if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
                dict lappend children $parent $net
            }
            set net $parent
        }
    }

    set order {}
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        if {[dict exists $keys $net]} {
            lappend order $net
        }
        if {![dict exists $children $net]} {
            continue
        }
        set branches {}
        foreach child [dict get $children $net] {
            lappend branches [list [expr {double([dict get $sums $child]) / [dict get $counts $child]}] $child]
        }
        foreach branch [lsort -real -decreasing -index 0 $branches] {
            lappend stack [lindex $branch 1]
        }
    }
    return $order
}

# The chains are stitched again once the clock tree stands. A shift path from one clock leaf to another
# can capture later than it launches, and hold repair then pads the scan input. The wider the part of
# the tree that the two flops do not share, the larger the miss, since the derates act on that part.
# The chains therefore follow the clock tree: the leaves are cut, in depth-first order of the tree from
# west to east, into runs of equal flop count, one chain a run. Each chain then takes its own leaves
# again in the order of the tree, going north through the western half of its area and coming south
# through the eastern half, so it starts and ends near the scan ports on the south edge. Within a leaf
# the flops follow in falling order of clock arrival: each next flop is the nearest of those that
# arrive within the margin (in ps) of the latest one left. The reset synchroniser has no scan flops, so
# it stays out of the chains.
proc restitch_scan_chains_by_leaf {count scan_in scan_out {margin 2.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # SCAN FLOPS AND THEIR CLOCK TREE
    set flops {}
    set parents [dict create]
    set root {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [term_net $inst CLK]
        if {$clock eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        lappend flops [list $x $y $arrival $inst [$clock getName]]

        set net $clock
        while {![dict exists $parents [$net getName]] && [$net getName] ne $root} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                if {$root ne "" && $root ne [$net getName]} {
                    error "the scan flops hang on two clock roots, $root and [$net getName]"
                }
                set root [$net getName]
                break
            }
            set cell [$driver getInst]
            set input [$cell findITerm CLK]
            if {$input eq "NULL"} {
                set input [$cell findITerm A]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "clock cell [$cell getName] has no clock input"
            }
            dict set parents [$net getName] [[$input getNet] getName]
            set net [$input getNet]
        }
    }
    set total [llength $flops]
    if {$total < $count} {
        error "$total scan flops for $count chains"
    }

    # CHAIN ENDS
    # The ports keep their buffers, so the ends are found before any scan input moves.
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend heads [chain_head_net "$scan_in\[$chain\]"]
        lappend tails [chain_tail_term "$scan_out\[$chain\]"]
    }

    # RUNS OF THE TREE
    # A leaf on the edge of two runs is split by x.
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [lindex $flop 4] $flop
    }
    set keys [dict create]
    dict for {leaf members} $leaves {
        dict set keys $leaf [lmap flop $members {lindex $flop 0}]
    }
    set sequence {}
    foreach leaf [clock_tree_leaf_order $root $parents $keys] {
        lappend sequence {*}[lsort -integer -index 0 [dict get $leaves $leaf]]
    }

    set old_nets {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set last [expr {($chain + 1) * $total / $count}]
        set run [lrange $sequence $first [expr {$last - 1}]]
        set first $last

        # Leaves of the chain, north through the western half and south through the eastern half
        set parts [dict create]
        foreach flop $run {
            dict lappend parts [lindex $flop 4] $flop
        }
        set middle [lindex [lsort -integer [lmap flop $run {lindex $flop 0}]] [expr {[llength $run] / 2}]]
        set heights [lsort -integer [lmap flop $run {lindex $flop 1}]]
        set bottom [lindex $heights 0]
        set top [lindex $heights end]
        set keys [dict create]
        dict for {leaf members} $parts {
            foreach flop $members {
                lassign $flop x y
                dict lappend keys $leaf [expr {$x < $middle ? $y - $bottom : 2 * $top - $bottom - $y}]
            }
        }
        set route [clock_tree_leaf_order $root $parents $keys]

        # Flops of each leaf by falling clock arrival, the nearest first within the margin
        set order {}
        set head [lindex $heads $chain]
        set driver [$head getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] here_x here_y
        } else {
            lassign [lindex $run 0] here_x here_y
        }
        foreach leaf $route {
            set left [lsort -real -decreasing -index 2 [dict get $parts $leaf]]
            while {[llength $left]} {
                set latest [lindex $left 0 2]
                set best 0
                set best_distance {}
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [lindex $left $index] x y arrival
                    if {$arrival < $latest - $margin} {
                        break
                    }
                    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set flop [lindex $left $best]
                set left [lreplace $left $best $best]
                lassign $flop here_x here_y
                lappend order $flop
            }
        }

        # STITCH
        set previous $head
        set previous_leaf {}
        set previous_x {}
        set leaf_changes 0
        set length 0
        foreach flop $order {
            lassign $flop x y arrival inst leaf
            set term [$inst findITerm SI]
            set old [$term getNet]
            if {$old ne "NULL"} {
                lappend old_nets [$old getName]
                $term disconnect
            }
            $term connect $previous
            set previous [term_net $inst QN]
            if {$previous eq "NULL"} {
                error "scan flop [$inst getName] drives nothing"
            }
            if {$previous_x ne ""} {
                set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
                if {$leaf ne $previous_leaf} {
                    incr leaf_changes
                }
            }
            set previous_leaf $leaf
            set previous_x $x
            set previous_y $y
        }
        set tail [lindex $tails $chain]
        set old [$tail getNet]
        if {$old ne $previous} {
            lappend old_nets [$old getName]
            $tail disconnect
            $tail connect $previous
        }
        puts [format "scan chain %d: %d flops, %d leaves, %d leaf changes, %.0f um between flops" $chain \
            [llength $order] [dict size $parts] $leaf_changes [expr {double($length) / $dbu}]]
    }

    # A buffer that fed a scan input alone is left without a load, and goes.
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }
}
