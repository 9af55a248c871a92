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
# buffer of its own beside it, and kept where its macro's clock comes closest to the lead, not more
# than half the lead beyond it, and where the slew at the gate and at the buffer stays within the
# limit. A net far up the tree may be far away, and its wire slow.
set macro_lead 50.0
set macro_slew_limit 45.0
set macro_branch_buffer BUFx4_ASAP7_75t_L
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $macro_lead}]
puts [format "register clock arrival at SS: mean %.1f ps, macro target %.1f ps" $register_mean $target]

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

set macro_gates {}
foreach gate [$block getInsts] {
    if {[regexp {^ICG} [[$gate getMaster] getName]] && [macro_clock_arrival $gate] > 0.0} {
        lappend macro_gates $gate
    }
}
set branch_master [[ord::get_db] findMaster $macro_branch_buffer]
set branches 0
foreach gate $macro_gates {
    set name [$gate getName]
    set clock_term [$gate findITerm CLK]
    set leaf [$clock_term getNet]
    set start [macro_clock_arrival $gate]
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

    # The buffer stands on the gate until the placement is legalised.
    set buffer [odb::dbInst_create $block $branch_master macro_branch_[incr branches]]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block macro_branch_net_$branches]
    [$buffer findITerm Y] connect $branch_net
    set buffer_input [$buffer findITerm A]

    set best [list $leaf direct]
    set best_error [expr {abs($start - $target)}]
    foreach net $candidates {
        foreach way {direct buffered} {
            $clock_term disconnect
            if {[$buffer_input getNet] ne "NULL"} {
                $buffer_input disconnect
            }
            if {$way eq "direct"} {
                $clock_term connect $net
            } else {
                $buffer_input connect $net
                $clock_term connect $branch_net
            }
            estimate_parasitics -placement
            set slew [pin_slew $clock_term]
            if {$way eq "buffered"} {
                set slew [expr {max($slew, [pin_slew $buffer_input])}]
            }
            set arrival [macro_clock_arrival $gate]
            set error [expr {abs($arrival - $target)}]
            if {$slew <= $macro_slew_limit && $arrival >= $target - $macro_lead / 2 && $error < $best_error} {
                set best [list $net $way]
                set best_error $error
            }
        }
    }

    lassign $best net way
    $clock_term disconnect
    if {[$buffer_input getNet] ne "NULL"} {
        $buffer_input disconnect
    }
    if {$way eq "direct"} {
        $clock_term connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
    } else {
        $buffer_input connect $net
        $clock_term connect $branch_net
    }
    if {$net ne $leaf} {
        remove_unloaded $leaf
    }
    estimate_parasitics -placement
    puts [format "%s: macro clock from %.1f to %.1f ps, fed from %s %s" $name $start \
        [macro_clock_arrival $gate] [$net getName] $way]
}
global_connect
report_clock_skew

# REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands. Repair works on placement estimates here, and again on global routes in the
# route stage.
set ::clock_tree_built 1
apply_settings
estimate_parasitics -placement

repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
check_placement

check_supplies
save_stage cts
report_stage cts
report_clock_skew
