source flow/voq_slice/config.tcl
set out_dir $build_dir/synth
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
foreach file $liberty_files(SS) {
    read_liberty $file
}
set_dont_use $dont_use_cells
foreach lef $lef_files {
    read_lef $lef
}

# RULES
# Registers keep their names and polarity, so the equivalence proof and the scan swap find every flop
# of the RTL. Instantiated clock gates are kept as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set sources $rtl_files
set packages [lsearch -all -inline $sources *_pkg.sv]
set modules [lsearch -all -inline -not $sources *_pkg.sv]
read_rtl -top $design {*}$packages {*}$modules

set ::env(VOQ_MODE) func
set ::env(VOQ_GRADE) $layout_grade
read_sdc -read_dir /opt/signoff constraints/voq_slice.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$design.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

set cells 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $sram_masters} {
        continue
    }
    incr cells
    if {[string match *DFF* $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
report_design_area > $out_dir/area.txt
set channel [open $out_dir/area.txt]
set area [lindex [read $channel] 1]
close $channel

set summary [open $out_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "area_um2 $area"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
close $summary
