source flow/voq_slice/setup.tcl
source flow/lib/scan.tcl
open_stage place

set block [ord::get_db_block]

# CLOCK TREE
# Clock wires are estimated on M5 and the tree is built of large LVT buffers. The clock gates hang on
# nets that span the die, and without a limit their routed slew reached 87 ps at SS. A limit of 52 ps on
# the tree kept every clock pin under 50 ps at global route, for about 65 ps more insertion delay.
set_max_transition -clock_path 52 [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}[dict get $tool_options clock_tree_synthesis]
estimate_parasitics -placement

# MACRO BRANCH
# The macros need 50 ps of hold on every input, so their clock gates are fed from higher up the tree,
# where the clock arrives about 50 ps before the mean of the registers. Read paths gain that time and
# write paths pay it. The tree builder balances the gates with the registers and cannot be told
# otherwise. Each gate is therefore tried on every net up its path in the tree, directly and through a
# buffer of its own in each of three sizes, and kept where its macro's clock comes closest to
# the lead, within the window of 30 to 70 ps before the register mean, and where the slew at the gate
# and at the buffer stays within the tree's own limit of 52 ps. A net far up the tree may be far away, and its wire slow:
# with a BUFx4 alone, five gates found no feed in the window in run 06 and stayed on their leaves, 4 to
# 11 ps before the mean (extracted, SS). The placement estimates here came within 3 ps of the extracted
# register mean of that run. The extracted leads came out about 10 ps larger than the estimates in
# run 26, and 44 to 73 ps for an aim of 50 ps in trial 31a, so the branch aims 4 ps short of the
# window's centre. An aim of 42 ps gave 31 to 55 ps and 1,599 hold cells (trial 31b).
set macro_lead 46.0

# The placement estimates came within 7 ps of the extracted arrival at most macro clock pins, but
# overstated the wire from a gate in the strip to a descriptor macro's clock pin, 40 um down the macro
# row, by 19 to 30 ps (runs/08). The branch aims those macros later by the settings' figure.
set macro_estimate_error [list {u_bank\d\.u_desc\.} $desc_clock_error]
set macro_window {30.0 70.0}
set macro_search_band 10.0
set macro_slew_limit 52.0
set macro_branch_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc register_mean {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc macro_clock_arrival {gate} {
    set late 0.0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} {
                set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
                set late [expr {max($late, [get_property $pin arrival_max_rise])}]
            } elseif {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $late
}

proc pin_slew {term} {
    get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max_rise
}

# A branch buffer stands on the way from the driver of its feed net to its gate, halfway or a quarter of
# the way, so that neither wire is long. The placement is legalised after repair.
proc branch_point {net gate fraction} {
    lassign [$gate getLocation] x1 y1
    # A net that a port drives has no driving cell: the buffer then stands on the gate.
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list $x1 $y1]
    }
    lassign [[$driver getInst] getLocation] x0 y0
    list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
}

# A net may feed a macro gate only if buffers alone lead up from it to the clock port: a net behind
# another clock gate carries that gate's enable.
proc ungated_clock_net {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The ungated nets of the built tree whose driving buffer stands within reach of a gate, the count of
# them whose clock, with a gate's delay of about 30 ps or a branch buffer's and a gate's of about 65 ps
# on top, comes nearest the target.
proc nearby_clock_nets {gate reach count skip target {patterns {clknet_*}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$gate getLocation] x y
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set known 0
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                set known 1
            }
        }
        if {!$known} {
            continue
        }
        if {[lsearch -exact $skip $net] >= 0 || ![ungated_clock_net $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        if {hypot($dx - $x, $dy - $y) / $dbu > $reach} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        set miss [expr {min(abs($arrival + 30.0 - $target), abs($arrival + 65.0 - $target))}]
        lappend found [list $miss $net]
    }
    lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}
}

# The ingress branch below clocks the registers behind its gates 35 to 40 ps before the register mean
# that it reads, and so lowers the mean that the macro window counts from: by about 6 ps in runs/24,
# where two of bank 3's macros ended 25.0 and 29.2 ps before the mean. The macro branch therefore aims
# at the mean that the ingress branch is expected to leave. If the ingress gates stay on their leaves,
# the macros end about 6 ps earlier than aimed, still inside the window.
set ingress_beat_gates [list ${slice_prefix}u_ingress.u_first_gate.u_icg ${slice_prefix}u_ingress.u_second_gate.u_icg]
set ingress_write_gate ${slice_prefix}u_ingress.u_write_gate.u_icg
set ingress_lead 35.0
set ingress_write_aim 5.0

proc gate_register_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![$term isInputSignal]} {
                continue
            }
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|CKBUF)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc forecast_register_mean {} {
    global ingress_beat_gates ingress_write_gate ingress_lead ingress_write_aim
    set block [ord::get_db_block]
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr count
        }
    }
    set mean [register_mean]
    set shift 0.0
    foreach name [concat $ingress_beat_gates [list $ingress_write_gate]] {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "ingress clock gate $name is missing"
        }
        set lead [expr {$name eq $ingress_write_gate ? $ingress_lead + $ingress_write_aim : $ingress_lead}]
        foreach pin [gate_register_pins $gate] {
            set shift [expr {$shift + [get_property $pin arrival_max_rise] - ($mean - $lead)}]
        }
    }
    list $mean [expr {$mean - $shift / $count}]
}

# Connects the gate of the macro branch loop to a feed net: directly, through the branch buffer at a
# fraction of the way, or through a chain of the first buffer and the branch buffer.
proc connect_macro_feed {net kind master fraction} {
    upvar clock_term clock_term buffer buffer buffer_input buffer_input first first first_input first_input \
        branch_net branch_net chain_net chain_net gate gate
    $clock_term disconnect
    foreach term [list $buffer_input $first_input] {
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
    if {$kind eq "direct"} {
        $clock_term connect $net
    } elseif {$kind eq "single"} {
        $buffer swapMaster $master
        $buffer setLocation {*}[branch_point $net $gate $fraction]
        $buffer_input connect $net
        $clock_term connect $branch_net
    } else {
        $first swapMaster $master
        $buffer swapMaster $master
        $first setLocation {*}[branch_point $net $gate 0.333]
        $buffer setLocation {*}[branch_point $net $gate 0.667]
        $first_input connect $net
        $buffer_input connect $chain_net
        $clock_term connect $branch_net
    }
}

set macro_gates {}
foreach gate [$block getInsts] {
    if {[regexp {^ICG} [[$gate getMaster] getName]] && [macro_clock_arrival $gate] > 0.0} {
        lappend macro_gates $gate
    }
}
set branch_masters [lmap name $macro_branch_buffers {[ord::get_db] findMaster $name}]
lassign $macro_window window_near window_far
set branches 0
# Each gate that is moved adds load to its new net and changes the clock of the gates already placed
# on the branch, so two more passes take every gate again with the others in their places.
foreach pass {1 2 3} {
    estimate_parasitics -placement
    lassign [forecast_register_mean] measured_mean register_mean
    set target [expr {$register_mean - $macro_lead}]
    puts [format "pass %d: register clock arrival at SS: mean %.1f ps, %.1f ps once the ingress branch is built, macro target %.1f ps" \
        $pass $measured_mean $register_mean $target]
    foreach gate $macro_gates {
        set name [$gate getName]
        set clock_term [$gate findITerm CLK]
        set leaf [$clock_term getNet]
        set start [macro_clock_arrival $gate]
        set gate_error 0.0
        foreach {pattern error} $macro_estimate_error {
            if {[regexp $pattern $name]} {
                set gate_error $error
            }
        }
        set gate_target [expr {$target + $gate_error}]
        set candidates {}
        set net $leaf
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            lappend candidates $net
        }

        set buffer [odb::dbInst_create $block [lindex $branch_masters 0] macro_branch_[incr branches]]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block macro_branch_net_$branches]
        [$buffer findITerm Y] connect $branch_net
        set buffer_input [$buffer findITerm A]
        # A chain's first buffer drives the branch buffer.
        set first [odb::dbInst_create $block [lindex $branch_masters 0] macro_branch_${branches}_first]
        $first setLocation {*}[$gate getLocation]
        $first setPlacementStatus PLACED
        set chain_net [odb::dbNet_create $block macro_branch_net_${branches}_first]
        [$first findITerm Y] connect $chain_net
        set first_input [$first findITerm A]

        set best [list $leaf direct {} 0.0]
        set best_error [expr {abs($start - $gate_target)}]
        set best_lead [expr {$register_mean - $start + $gate_error}]
        set tried {}
        foreach round {path nearby chain} {
            if {$round ne "path" && abs($best_lead - $macro_lead) <= $macro_search_band} {
                break
            }
            set ways {}
            if {$round eq "path"} {
                set ways [list [list direct {} 0.0]]
                foreach master $branch_masters {
                    lappend ways [list single $master 0.5] [list single $master 0.25]
                }
            } elseif {$round eq "nearby"} {
                # A gate that its own path cannot bring within 10 ps of the aimed lead tries the tree's nets
                # that are driven within 150 um of it as well, the other gates' branch nets among them,
                # nearest first. In runs/24, bank 3's data macros found 34.3 and 38.3 ps on their paths,
                # which left them 4 ps or more from the window's edge, and lost 9 ps to the ingress branch
                # and extraction.
                set candidates [nearby_clock_nets $gate 150.0 12 [concat $tried [list $leaf $branch_net $chain_net]] \
                    $gate_target {clknet_* macro_branch_net_*}]
                set ways [list [list direct {} 0.0]]
                foreach master $branch_masters {
                    lappend ways [list single $master 0.5] [list single $master 0.25]
                }
            } else {
                # A gate that neither finds tries its own path again through a chain of two buffers, a third
                # and two thirds of the way from the driver, which reaches nets further up the tree within
                # the slew limit. On the clock tree stage's database of the first trial, bank 3's data macros
                # came 46 and 49 ps before the mean from the tree's second level through two BUFx12, and
                # no nearer than 33 ps on one buffer or none.
                set candidates $tried
                foreach master [lrange $branch_masters 1 end] {
                    lappend ways [list chain $master 0.0]
                }
            }
            foreach net $candidates {
                if {$net eq $chain_net || $net eq $branch_net} {
                    continue
                }
                if {$round ne "chain"} {
                    lappend tried $net
                }
                foreach way $ways {
                    lassign $way kind master fraction
                    connect_macro_feed $net $kind $master $fraction
                    estimate_parasitics -placement
                    set slew [pin_slew $clock_term]
                    if {$kind ne "direct"} {
                        set slew [expr {max($slew, [pin_slew $buffer_input])}]
                    }
                    if {$kind eq "chain"} {
                        set slew [expr {max($slew, [pin_slew $first_input])}]
                    }
                    set arrival [macro_clock_arrival $gate]
                    set error [expr {abs($arrival - $gate_target)}]
                    set lead [expr {$register_mean - $arrival + $gate_error}]
                    if {$slew <= $macro_slew_limit && $lead <= $window_far && $error < $best_error} {
                        set best [list $net $kind $master $fraction]
                        set best_error $error
                        set best_lead $lead
                    }
                }
            }
        }

        lassign $best net kind master fraction
        connect_macro_feed $net $kind $master $fraction
        if {$kind ne "chain"} {
            odb::dbInst_destroy $first
            odb::dbNet_destroy $chain_net
        }
        if {$kind eq "direct"} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch_net
            set how direct
        } elseif {$kind eq "single"} {
            set how "through [$master getName]"
        } else {
            set how "through two [$master getName]"
        }
        if {$net ne $leaf} {
            remove_unloaded $leaf
        }
        estimate_parasitics -placement
        set arrival [macro_clock_arrival $gate]
        set lead [expr {$register_mean - $arrival + $gate_error}]
        set verdict [expr {$lead >= $window_near && $lead <= $window_far ? "in the window" : "OUTSIDE the window"}]
        puts [format "pass %d, %s: macro clock from %.1f to %.1f ps, %.1f ps before the register mean once corrected for the estimate, %s, fed from %s %s" \
            $pass $name $start $arrival $lead $verdict [$net getName] $how]
    }
}
global_connect

# INGRESS BRANCH
# The seg_data capture registers of both beats take inputs whose budget minimum is 0, so clocked at the
# register mean every input needs the hold time and the uncertainty in delay cells. The write register
# loads from them through one gate and pads whatever skew the beat and write branches leave between
# them. Each beat gate is therefore fed from a net of the tree, up its path or driven within 150 um of
# it, directly or through a branch buffer of its own, whose clock reaches its registers nearest 35 ps
# before the register mean at SS. The write gate then aims 5 ps before the earlier of the beat
# registers' clocks, so that the write register, which captures from both, adds no skew to pad. Unless
# the write registers end no more than 3 ps after the earlier beat registers, all three stay on their
# leaves: in a trial where only the second beat's gate moved, 46 ps early, the write register's hold
# padding grew to 2,700 cells.
#
# Sign-off allows port registers 5% of the period from the mean, 50 ps at 1.0 GHz. Its extracted lead
# read about 5 ps more than this script's placement estimate in runs 24 and 26, so the lead on the
# estimate is capped at 40 ps, and the stage stops on a lead over the cap. No gate takes a feed that
# would put its registers over the cap: at the outline of release 4.0 the write gate's nearest feed
# clocked them 50.4 ps before the mean, 10 ps beyond its aim, and in another trial a beat gate's
# 43.7 ps (runs/33).
set ingress_lead_limit 40.0
set ingress_floor_lead $ingress_lead_limit
set ingress_write_late 3.0
if {[info exists ::env(CTS_CASE)] && $::env(CTS_CASE) ne ""} {
    source $::env(CTS_CASE)
}

proc gate_register_arrival {gate} {
    set arrivals {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![$term isInputSignal]} {
                continue
            }
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            } elseif {[regexp {^(BUF|CKBUF)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {![llength $arrivals]} {
        error "clock gate [$gate getName] clocks no register"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Feeds a gate from the net that brings its registers' clock nearest the target, and returns the
# buffer it added, if any. A feed that clocks the registers before the floor is not taken.
proc feed_gate {gate target index {floor -inf}} {
    global branch_masters macro_slew_limit
    set block [ord::get_db_block]
    set clock_term [$gate findITerm CLK]
    set leaf [$clock_term getNet]
    set candidates {}
    set net $leaf
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend candidates $net
    }
    lappend candidates {*}[nearby_clock_nets $gate 150.0 8 [concat [list $leaf] $candidates] $target]
    foreach name $::ingress_feed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne $leaf && $net ni $candidates} {
            lappend candidates $net
        }
    }

    set buffer [odb::dbInst_create $block [lindex $branch_masters 0] ingress_branch_$index]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block ingress_branch_net_$index]
    [$buffer findITerm Y] connect $branch_net
    set buffer_input [$buffer findITerm A]

    set best [list $leaf direct 0.0]
    set best_error [expr {abs([gate_register_arrival $gate] - $target)}]
    foreach net $candidates {
        set ways [list [list direct 0.0]]
        foreach master $branch_masters {
            lappend ways [list $master 0.5] [list $master 0.25]
        }
        foreach way_place $ways {
            lassign $way_place way fraction
            $clock_term disconnect
            if {[$buffer_input getNet] ne "NULL"} {
                $buffer_input disconnect
            }
            if {$way eq "direct"} {
                $clock_term connect $net
            } else {
                $buffer swapMaster $way
                $buffer setLocation {*}[branch_point $net $gate $fraction]
                $buffer_input connect $net
                $clock_term connect $branch_net
            }
            estimate_parasitics -placement
            set slew [pin_slew $clock_term]
            if {$way ne "direct"} {
                set slew [expr {max($slew, [pin_slew $buffer_input])}]
            }
            set arrival [gate_register_arrival $gate]
            set error [expr {abs($arrival - $target)}]
            if {$slew <= $macro_slew_limit && $arrival >= $floor && $error < $best_error} {
                set best [list $net $way $fraction]
                set best_error $error
            }
        }
    }

    lassign $best net way fraction
    $clock_term disconnect
    if {[$buffer_input getNet] ne "NULL"} {
        $buffer_input disconnect
    }
    if {$net ne $leaf} {
        lappend ::ingress_feed_nets [$net getName]
    }
    if {$way eq "direct"} {
        $clock_term connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
        set buffer ""
    } else {
        $buffer swapMaster $way
        $buffer setLocation {*}[branch_point $net $gate $fraction]
        $buffer_input connect $net
        $clock_term connect $branch_net
    }
    return $buffer
}

set gates [lmap name [concat $ingress_beat_gates [list $ingress_write_gate]] {$block findInst $name}]
if {"NULL" in $gates} {
    error "an ingress clock gate is missing"
}
set leaves [lmap gate $gates {[$gate findITerm CLK] getNet}]
estimate_parasitics -placement
set register_mean [register_mean]
set start [lmap gate $gates {gate_register_arrival $gate}]

# Where the write register cannot be clocked no later than the beat registers at the full lead, the
# gates are put back on their leaves and tried again with the beats 5 and then 10 ps later. A retry
# also offers each gate the feeds that the earlier tries took.
set index 0
set ingress_feed_nets {}
foreach beat_lead [list $ingress_lead [expr {$ingress_lead - 5.0}] [expr {$ingress_lead - 10.0}]] {
    set added {}
    foreach gate [lrange $gates 0 end-1] {
        set buffer [feed_gate $gate [expr {$register_mean - $beat_lead}] [incr index] \
            [expr {$register_mean - $ingress_floor_lead}]]
        if {$buffer ne ""} {
            lappend added $buffer
        }
    }
    estimate_parasitics -placement
    set beat_arrivals [lmap gate [lrange $gates 0 end-1] {gate_register_arrival $gate}]
    set earliest_beat [tcl::mathfunc::min {*}$beat_arrivals]
    set buffer [feed_gate [lindex $gates end] [expr {$earliest_beat - $ingress_write_aim}] [incr index] \
        [expr {$register_mean - $ingress_floor_lead}]]
    if {$buffer ne ""} {
        lappend added $buffer
    }

    estimate_parasitics -placement
    set arrivals [lmap gate $gates {gate_register_arrival $gate}]
    set earliest_beat [tcl::mathfunc::min {*}[lrange $arrivals 0 end-1]]
    set write_arrival [lindex $arrivals end]
    set most_lead [expr {$register_mean - [tcl::mathfunc::min {*}$arrivals]}]
    foreach gate $gates begin $start arrival $arrivals {
        puts [format "%s: registers clocked from %.1f to %.1f ps, %.1f ps before the register mean %.1f, fed from %s" \
            [$gate getName] $begin $arrival [expr {$register_mean - $arrival}] $register_mean \
            [[[$gate findITerm CLK] getNet] getName]]
    }
    if {$most_lead > $ingress_lead_limit} {
        error [format "ingress branch: registers clocked %.1f ps before the register mean, over the cap of %.1f ps" \
            $most_lead $ingress_lead_limit]
    }
    if {$write_arrival <= $earliest_beat + $ingress_write_late} {
        break
    }
    foreach gate $gates leaf $leaves {
        set term [$gate findITerm CLK]
        $term disconnect
        $term connect $leaf
    }
    set inputs {}
    foreach buffer $added {
        set output [[$buffer findITerm Y] getNet]
        lappend inputs [[[$buffer findITerm A] getNet] getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach name [lsort -unique $inputs] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }
    puts [format "beats aimed %.1f ps before the register mean: the write registers %.1f ps after the earlier beat registers" \
        $beat_lead [expr {$write_arrival - $earliest_beat}]]
    estimate_parasitics -placement
}
if {$write_arrival > $earliest_beat + $ingress_write_late} {
    set how "left on their leaves"
} else {
    # A leaf that is removed may take an unloaded net above it along, so each is found again by name.
    set names [lmap leaf $leaves {$leaf getName}]
    foreach gate $gates name $names {
        set leaf [$block findNet $name]
        if {$leaf ne "NULL" && [[$gate findITerm CLK] getNet] ne $leaf} {
            remove_unloaded $leaf
        }
    }
    set how [format "moved, the beats aimed %.1f ps before the register mean" $beat_lead]
}
global_connect
estimate_parasitics -placement
foreach gate $gates begin $start {
    set arrival [gate_register_arrival $gate]
    puts [format "%s: registers clocked from %.1f to %.1f ps, %.1f ps before the register mean %.1f, fed from %s" \
        [$gate getName] $begin $arrival [expr {$register_mean - $arrival}] $register_mean \
        [[[$gate findITerm CLK] getNet] getName]]
}
puts "ingress gates $how"
report_clock_skew

# SCAN CHAINS
# The chains were stitched by location before the tree. They are stitched again along the tree, leaf by
# leaf and each leaf in falling clock arrival, so that few shift paths need hold cells.
estimate_parasitics -placement
restitch_scan_chains_by_leaf 16 scan_in scan_out

# REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands. Repair works on placement estimates here, and again on global routes in the
# route stage.
set ::clock_tree_built 1
apply_settings
estimate_parasitics -placement

repair_hold 5
repair_timing -setup -setup_margin $setup_reserve
detailed_placement
check_placement

check_supplies
save_stage cts
report_stage cts
report_clock_skew
