source flow/voq_slice/config.tcl

# TYPICAL CORNER
foreach vt $vt_flavours {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

set layout $::env(CHECK_LAYOUT)
set activity $::env(CHECK_ACTIVITY)
foreach file [list $layout $activity] {
    if {![file exists $file]} {
        error "no file $file"
    }
}
read_db $layout
set grade $::env(CHECK_GRADE)
set ::env(VOQ_MODE) func
set ::env(VOQ_GRADE) $grade
read_sdc constraints/voq_slice.sdc
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# WIRES
# A routed layout is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# ACTIVITY
# The workload's activity of the synthesised netlist. Cells that layout added take activity
# propagated from their inputs.
read_saif -scope voq_tb/dut $activity
report_activity_annotation

set corner [sta::cmd_corner]
set logic 0.0
set macros 0.0
foreach inst [get_cells *] {
    set total [lindex [sta::instance_power $inst $corner] 3]
    if {[string match fake* [get_property $inst ref_name]]} {
        set macros [expr {$macros + $total}]
    } else {
        set logic [expr {$logic + $total}]
    }
}
file mkdir $::env(CHECK_OUT)
set channel [open [file join $::env(CHECK_OUT) power_stage.txt] w]
set line [format "power less macros %.3f mW, macros %.3f mW (Liberty only), %s grade, %s, %s" \
    [expr {1000.0 * $logic}] [expr {1000.0 * $macros}] $grade $wires $layout]
puts $channel $line
close $channel
puts $line
