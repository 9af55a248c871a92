source flow/voq_slice/config.tcl

# TYPICAL CORNER
# Power is estimated at the typical corner of the cells the flow uses. The SRAM views are typical.
foreach vt $vt_flavours {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

file mkdir $::env(CHECK_OUT)
set netlist $::env(CHECK_NETLIST)
set activity $::env(CHECK_ACTIVITY)
foreach file [list $netlist $activity] {
    if {![file exists $file]} {
        error "no file $file"
    }
}
read_verilog $netlist
link_design $design
set grade $::env(CHECK_GRADE)
set ::env(VOQ_MODE) func
set ::env(VOQ_GRADE) $grade
read_sdc constraints/voq_slice.sdc

# ACTIVITY
# The workload's activity is read for the whole netlist. Every macro pin must have it, since the
# macro figures below are the purpose of this estimate.
read_saif -scope voq_tb/dut $activity
report_activity_annotation

set macros [get_cells -filter "is_memory == true || ref_name =~ fake*"]
if {[llength $macros] == 0} {
    error "the netlist has no macros"
}
set missing {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        if {[lindex [get_property $pin activity] 2] ne "saif"} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] macro pins have no activity from $activity, such as [lrange $missing 0 4]"
}

report_power

# ESTIMATES
# Figures for IR analysis in the specification, in mW: 4 for a 256x256 macro, 1.5 for any other, at
# 900 MHz. At 1.0 GHz they scale with the clock.
set estimates {
    900mhz {fakeram7_256x256 4.0 other 1.5}
    1ghz {fakeram7_256x256 4.44 other 1.67}
}
if {![dict exists $estimates $grade]} {
    error "no macro estimates for the grade '$grade'"
}
set estimate_mw(fakeram7_256x256) [dict get $estimates $grade fakeram7_256x256]
set default_estimate_mw [dict get $estimates $grade other]

# MACRO POWER
set corner [sta::cmd_corner]
set rows {}
set named {}
foreach cell $macros {
    lappend named [list [get_full_name $cell] $cell]
}
foreach pair [lsort -index 0 $named] {
    lassign $pair macro cell
    set master [get_property $cell ref_name]
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    set power_mw [expr {1000.0 * $total}]
    if {[info exists estimate_mw($master)]} {
        set estimate $estimate_mw($master)
    } else {
        set estimate $default_estimate_mw
    }
    lappend rows [list $macro $master $power_mw $estimate]
    lappend by_master($master) $power_mw
    set estimate_of($master) $estimate
}

set report [open [file join $::env(CHECK_OUT) macro_power.txt] w]
set design_total [lindex [sta::design_power $corner] 3]
puts $report [format "design power at the typical corner, %s grade: %.2f mW" $grade [expr {1000.0 * $design_total}]]
puts $report ""
puts $report [format "%-28s %-20s %10s %10s %s" instance macro liberty_mw estimate_mw above]
foreach row $rows {
    lassign $row macro master power_mw estimate
    set above [expr {$power_mw > $estimate ? "yes" : ""}]
    puts $report [format "%-28s %-20s %10.3f %10.2f %s" $macro $master $power_mw $estimate $above]
}

# MACRO_MW
# One figure is added to every instance of a macro. It is taken from the instance with the least
# Liberty power, so that every instance reaches at least the estimate, and instances with more
# activity then stand above it. What the busiest instance lacks is listed beside it. A macro whose
# least active instance already draws the estimate gets no figure, since sign-off takes only figures
# above zero; the 64x64 register files of the derivative draw 2.3 mW by their Liberty power alone.
puts $report ""
puts $report [format "%-20s %6s %10s %10s %10s %10s %14s" macro count min_mw max_mw estimate_mw macro_mw \
    busiest_short]
set toml [open [file join $::env(CHECK_OUT) macro_mw.toml] w]
puts $toml "grade = \"$grade\""
puts $toml "estimate_mw.fakeram7_256x256 = $estimate_mw(fakeram7_256x256)"
puts $toml "estimate_mw.other = $default_estimate_mw"
puts $toml {[power]}
foreach master [lsort [array names by_master]] {
    set powers [lsort -real $by_master($master)]
    set least [lindex $powers 0]
    set most [lindex $powers end]
    set added [expr {max(0.0, $estimate_of($master) - $least)}]
    set busiest_short [expr {max(0.0, $estimate_of($master) - $most)}]
    puts $report [format "%-20s %6d %10.3f %10.3f %10.2f %10.3f %14.3f" $master [llength $powers] $least \
        $most $estimate_of($master) $added $busiest_short]
    if {[format %.3f $added] > 0.0} {
        puts $toml [format "macro_mw.%s = %.3f" $master $added]
    }
}
close $toml
close $report

set channel [open [file join $::env(CHECK_OUT) macro_power.txt]]
puts [read $channel]
close $channel
