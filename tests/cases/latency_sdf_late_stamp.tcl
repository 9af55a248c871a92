# The setup time of the stamp counter's lowest bit, which toggles on every edge, is raised to 900 ps,
# as if its data path were that much slower. Every edge then breaks the check, while the counter
# still counts, so the run must fail on its timing checks alone.
set flops {}
foreach cell [get_cells *] {
    if {[string match "${::slice_prefix}u_timebase.time_count\\\[0\\\]*" [get_full_name $cell]]} {
        lappend flops $cell
    }
}
if {[llength $flops] != 1} {
    error "found [llength $flops] flops for bit 0 of the stamp counter, expected one"
}
set flop [get_full_name [lindex $flops 0]]
set_assigned_check -setup -rise -fall -from [get_pins $flop/CLK] -to [get_pins $flop/D] 900
puts "setup of $flop/D raised to 900 ps"
