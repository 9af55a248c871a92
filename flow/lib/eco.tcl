# METAL-ONLY ECO
# A change is written as spare cells taken by function and wired to nets that are found from the
# registers of the RTL. Nothing is added, removed or moved: a spare leaves its tie cell and drives a
# new net, and the loads that the change moves go over to the new nets.

# Registers by their RTL name. Synthesis keeps the name and appends the kind of flop, as in
# u_regs.request_data[4]$_DFF_P_, and the database escapes the brackets.
proc register {name} {
    global eco_registers
    if {![info exists eco_registers]} {
        set eco_registers [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            set rtl_name [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""]]
            dict set eco_registers $rtl_name $inst
        }
    }
    if {![dict exists $eco_registers $name]} {
        error "the layout has no register $name"
    }
    dict get $eco_registers $name
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    $term getNet
}

proc driver {net} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
        error "net [$net getName] has no driving cell"
    }
    $term getInst
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "$what: [$inst getName] is a [[$inst getMaster] getName], expected $pattern"
    }
}

# The nets that every one of the cells reads.
proc common_inputs {insts} {
    set common [input_nets [lindex $insts 0]]
    foreach inst [lrange $insts 1 end] {
        set nets [input_nets $inst]
        set kept {}
        foreach net $common {
            if {$net in $nets} {
                lappend kept $net
            }
        }
        set common $kept
    }
    lsort -unique $common
}

proc other_input {inst net} {
    set others {}
    foreach other [input_nets $inst] {
        if {$other ne $net} {
            lappend others $other
        }
    }
    if {[llength $others] != 1} {
        error "[$inst getName] reads [llength $others] nets besides [$net getName], expected one"
    }
    lindex $others 0
}

# The registers in the combinational fan-in of a net, by RTL name.
proc fanin_registers {net} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set term [$net getFirstOutput]
        if {$term eq "NULL"} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend found [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""]]
        } else {
            lappend nets {*}[input_nets $inst]
        }
    }
    lsort -unique $found
}

proc expect_fanin {net registers what} {
    set found [fanin_registers $net]
    if {$found ne [lsort -unique $registers]} {
        error "$what: net [$net getName] reads $found, expected [lsort -unique $registers]"
    }
}

# SPARES
# A spare is free while its data inputs are on tie nets and its output drives nothing but a scan input.
proc spare_is_free {inst} {
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        set net [$term getNet]
        if {[$term isInputSignal] && $name ni {CLK SE SI}} {
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                return 0
            }
        } elseif {[$term isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
                    return 0
                }
            }
        }
    }
    return 1
}

# The free spare of a master nearest a point, within the distance that the clusters guarantee (um,
# measured east-west plus north-south from the point to the cell's middle).
proc take_spare {master_name x y reach what} {
    global eco_taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best {}
    set best_distance {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name
            || $inst in $eco_taken || ![spare_is_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        set where [format "(%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$best eq ""} {
            error "no free spare $master_name is left for $what"
        }
        error [format "no free spare %s lies within %.1f um of %s for %s: the nearest is %s at %.1f um" \
            $master_name $reach $where $what [$best getName] $best_distance]
    }
    puts [format "%s: %s (%s), %.1f um from its target" $what [$best getName] $master_name $best_distance]

    # Spare gates stand under dont_touch, so that repair leaves them alone until they are taken.
    $best setDoNotTouch false
    lappend eco_taken $best
    return $best
}

# The mean place of the pins on the nets, the driver of each and every load but those of the cells
# given, in database units.
proc pins_centre {nets {skip {}}} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term getInst] in $skip} {
                continue
            }
            lassign [$term getAvgXY] ok x y
            if {!$ok} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "no pins to place a spare by"
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# WIRING
# Every net that the change touches is recorded, so that only these are routed again.
proc touch {net} {
    global eco_touched
    if {$net ne "NULL" && $net ni $eco_touched} {
        lappend eco_touched $net
    }
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    set old [$term getNet]
    touch $old
    if {$old ne "NULL"} {
        # A tie net stands under dont_touch too, and keeps it once the pin has left.
        set held [$old isDoNotTouch]
        $old setDoNotTouch false
        $term disconnect
        $old setDoNotTouch $held
    }
    $term connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    touch $net
    return $net
}
