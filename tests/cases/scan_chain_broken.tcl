# The tenth flop of chain 5 loses its scan enable to a constant 0, so it takes its functional input
# while the chain shifts. The chain still reads as stitched.
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master] && [[$term getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    error "no scan flop follows net [$net getName]"
}

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
    set flop [next_scan_flop $net]
    set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set zero [odb::dbNet_create $block scan_case_zero]
[$tie findITerm L] connect $zero
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $zero
puts "scan enable of [$flop getName] tied to 0"
