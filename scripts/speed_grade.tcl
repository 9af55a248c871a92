source scripts/check_layout.tcl
set_thread_count 4

set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    error "CHECK_CORNER is '$corner', expected SS or FF"
}
foreach {name path} [list layout $::env(CHECK_LAYOUT) parasitics $::env(SPEED_SPEF) constraints $::env(SPEED_SDC)] {
    if {![file isfile $path]} {
        error "no $name at '$path'"
    }
}

# LIBRARIES
# One corner a session, as sign-off times them.
foreach file $liberty_files($corner) {
    read_liberty $file
}
open_layout $::env(CHECK_LAYOUT)
if {![clock_tree_built]} {
    error "the layout $::env(CHECK_LAYOUT) has no clock tree"
}

# PARASITICS AND CONSTRAINTS
# The port budgets count from the register mean, which the constraints take from the extracted tree,
# so the parasitics come first. They are read again after the constraints, because the output load
# set there does not reach a net whose reduced model the timer already holds.
read_spef $::env(SPEED_SPEF)
set ::env(VOQ_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEED_SPEF)

set period [get_property [lindex [all_clocks] 0] period]
puts [format "period %.1f ps at %s" $period $corner]

# GROUPS
# A path counts once, in the first of these that fits: from an input port (by interface), to an output
# port (by interface), into a macro, out of a macro, or else by the unit of its end register. Units
# that differ only in their index, such as the four banks, form one group.
set interfaces {seg_ lnk_ frm_ sch_ reg_ scan_}

proc on_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc unit_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set first [lindex [split $name .] 0]
    if {$first eq $name} {
        return top
    }
    regsub {[0-9]+$} $first {*} first
    return $first
}

proc interface_of {port} {
    global interfaces
    set name [get_full_name $port]
    foreach prefix $interfaces {
        if {[string match $prefix* $name]} {
            return $prefix
        }
    }
    return $name
}

proc group_of {start end} {
    if {[get_property $start is_port]} {
        return "input [interface_of $start]"
    }
    if {[get_property $end is_port]} {
        return "output [interface_of $end]"
    }
    if {[on_macro $end]} {
        return "into macros"
    }
    if {[on_macro $start]} {
        return "out of macros"
    }
    return "register [unit_of $end]"
}

# ENDPOINTS
# Every endpoint with the slack and start of its worst path, for one check. The worst path of each
# group is kept for the reports.
proc endpoints {delay file} {
    set channel [open $file w]
    puts $channel [join {slack end start group} \t]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30 -sort_by_slack]
    set worst [dict create]
    foreach path $ends {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set group [group_of $start $end]
        puts $channel [join [list [format %.3f [get_property $path slack]] [get_full_name $end] \
            [get_full_name $start] $group] \t]
        if {![dict exists $worst $group]} {
            dict set worst $group [list $start $end]
        }
    }
    close $channel
    return [list [llength $ends] $worst]
}

proc quoted {command} {
    with_output_to_variable text $command
    return $text
}

# CHECKS
set summary [open [check_output summary.tsv] w]
puts $summary "period\t[format %.1f $period]"
puts $summary "corner\t$corner"
puts $summary "constraints\t[file normalize $::env(SPEED_SDC)]"
puts $summary "parasitics\t[file normalize $::env(SPEED_SPEF)]"
puts $summary "layout\t[file normalize $::env(CHECK_LAYOUT)]"
foreach master $sram_masters {
    puts $summary "macro_liberty\t$lib_dir/$master.lib"
}

set report_options {-format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1}
foreach {delay check} {max setup min hold} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    lassign [endpoints $delay [check_output ${check}_endpoints.tsv]] count worst
    puts $summary "${check}_wns\t[format %.3f $wns]"
    puts $summary "${check}_tns\t[format %.3f $tns]"
    puts $summary "${check}_endpoints\t$count"
    puts [format "%s: worst %.1f ps, total %.1f ps, %d endpoints" $check $wns $tns $count]

    set channel [open [check_output ${check}_worst.rpt] w]
    puts -nonewline $channel [quoted [list report_checks -path_delay $delay -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack {*}$report_options]]
    close $channel

    set channel [open [check_output ${check}_groups.rpt] w]
    dict for {group found} $worst {
        lassign $found start end
        puts $channel "Group: $group"
        puts -nonewline $channel [quoted [list report_checks -path_delay $delay -from $start -to $end \
            {*}$report_options]]
    }
    close $channel
}
close $summary

# PULSE WIDTH AND PERIOD
set channel [open [check_output pulse_width.rpt] w]
puts -nonewline $channel [quoted {report_check_types -min_pulse_width -min_period -digits 1}]
close $channel

# CLOCK PINS
# Late and early arrival of the rising edge at every register and macro clock pin, with this
# corner's derates. Clock gates belong to the tree and are left out.
set channel [open [check_output clock_pins.tsv] w]
puts $channel [join {kind pin late early} \t]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set kind [expr {[string match fake* $master] ? "macro" : "register"}]
    puts $channel [join [list $kind [get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]] \
        [format %.2f [get_property $pin arrival_min_rise]]] \t]
}
close $channel

# MACRO OUTPUTS
# Each macro's clock to output as timed, with its derate: the latest arrival at a read data pin less
# the late arrival at the read clock pin.
set channel [open [check_output macro_outputs.tsv] w]
puts $channel [join {instance master clock_to_output} \t]
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == true && lib_pin_name =~ *clk && lib_pin_name != wclk"]
    set launch [get_property $clock_pin arrival_max_rise]
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set delay [expr {$arrival - $launch}]
            if {$worst eq "" || $delay > $worst} {
                set worst $delay
            }
        }
    }
    if {$worst eq ""} {
        error "no timed output on the macro [get_full_name $cell]"
    }
    puts $channel [join [list [get_full_name $cell] [get_property $cell ref_name] [format %.2f $worst]] \t]
}
close $channel
puts "reports: $::env(CHECK_OUT)"
