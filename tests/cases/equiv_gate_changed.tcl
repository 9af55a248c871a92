# The first two-input AND gate by name becomes an OR gate of the same size and pins, a change that
# leaves the netlist legal and placed.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    error "the layout has no AND2x2 gate to change"
}

set gate [$block findInst [lindex [lsort -dictionary $gates] 0]]
$gate swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
puts "gate [$gate getName] changed from AND2x2 to OR2x2"
