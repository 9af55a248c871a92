# The clock tree is taken out. Every register, gate and macro clock pin goes back onto the net of
# the clock port, and the tree's buffers and inverters are removed.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set network [clock_network]
foreach term [dict get $network sinks] {
    $term disconnect
    $term connect $root
}
foreach gate [dict get $network gates] {
    set term [$gate findITerm CLK]
    $term disconnect
    $term connect $root
}
foreach buffer [dict get $network buffers] {
    odb::dbInst_destroy $buffer
}
