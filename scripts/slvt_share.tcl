source scripts/check_layout.tcl
open_layout $::env(CHECK_LAYOUT)
apply_case

# COUNT BY FLAVOUR
# Every standard cell with a logic function counts, the clock tree, clock gates, tie cells and hold
# buffers included. Taps, fill and decap cells switch nothing and stay out, as do the macros. Their
# share with the physical cells counted too is reported as well.
set limit_pct 25.0
set flavours {L SL R}
foreach flavour $flavours {
    set logic($flavour) 0
    set physical($flavour) 0
}
set unknown {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr physical($flavour)
    } else {
        incr logic($flavour)
    }
}

if {[llength $unknown]} {
    error "cells of no known threshold flavour: [lrange [lsort -unique $unknown] 0 9]"
}

set logic_total 0
set all_total 0
foreach flavour $flavours {
    incr logic_total $logic($flavour)
    incr all_total [expr {$logic($flavour) + $physical($flavour)}]
}
if {$logic_total == 0} {
    error "the layout has no standard cells"
}

# REPORT
set share [expr {100.0 * $logic(SL) / $logic_total}]
set share_all [expr {100.0 * ($logic(SL) + $physical(SL)) / $all_total}]
set report [open [check_output slvt_share.txt] w]
foreach channel [list stdout $report] {
    puts $channel [format "%-8s %10s %10s" flavour logic physical]
    foreach flavour $flavours {
        puts $channel [format "%-8s %10d %10d" $flavour $logic($flavour) $physical($flavour)]
    }
    puts $channel [format "slvt_share_pct %.2f (limit %.1f)" $share $limit_pct]
    puts $channel [format "slvt_share_with_physical_pct %.2f" $share_all]
}
close $report

if {$share > $limit_pct} {
    error [format "SLVT is %.2f%% of the cells, above the specification's %.1f%%" $share $limit_pct]
}
puts "slvt-share: pass"
