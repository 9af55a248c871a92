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
