source scripts/check_layout.tcl
open_layout $::env(CHECK_LAYOUT)
apply_case

# Taps, fill and decap cells have no function, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [check_output $::env(CHECK_NETLIST_NAME)]
