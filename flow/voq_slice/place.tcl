source flow/voq_slice/setup.tcl
source flow/lib/scan.tcl
source flow/lib/bus.tcl
open_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUSES
# The write bus repeaters and the read stations stand fixed during global placement, so the write
# register, the read chain and the logic around the blocks are placed around them. They span the strip
# from 2 um over the macro row to 2 um under the north edge, in columns 1.5 um apart, the stations'
# rows between the repeaters'.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_top 0
foreach inst [row_macros] {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set bottom [expr {$row_top + round(2.0 * $dbu)}]
set bottom [expr {[$core yMin] + (($bottom - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set top [expr {[$core yMax] - round(2.0 * $dbu)}]
set pitch [expr {round(1.5 * $dbu)}]

set bus_cells {}
foreach group [insert_write_repeaters BUFx4_ASAP7_75t_L {^wd_in\[}] {
    lassign [place_in_blocks $group $bottom $top $pitch 0.25] columns rows
    puts "write bus repeaters: [llength $group] nets, [llength [dict keys [lindex $group 0 2]]] channels, $columns columns, $rows rows"
    foreach member $group {
        lappend bus_cells {*}[dict values [lindex $member 2]]
    }
}
global_connect

set stations {}
foreach group [station_groups {station_(data|check)\W}] {
    lassign [place_in_blocks $group $bottom $top $pitch 0.75] columns rows
    puts "read stations: [llength $group] bits, [llength [dict keys [lindex $group 0 2]]] channels, $columns columns, $rows rows"
    foreach member $group {
        lappend stations {*}[dict values [lindex $member 2]]
    }
}

# GLOBAL PLACEMENT
# Most of the core is macros, and the logic strip is about a fifth full, so the density target only
# keeps related logic together. At 0.55 the placer packed the age, register and descriptor logic at
# the centre to that density, and the wires across it exceeded the tracks; 0.40 spread it and cut the
# global route's excesses before detailed routing from 79 to 35. At 0.30 the logic spread so far that
# the longer wires gave 179 (runs/08).
global_placement -timing_driven -routability_driven -density 0.40
save_stage global_place

# The bus cells are legalised with the others. Repair keeps the repeaters as they are and may size the
# stations.
foreach inst $bus_cells {
    $inst setPlacementStatus PLACED
    set_dont_touch [$inst getName]
}
foreach inst $stations {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
stitch_scan_chains 16 scan_in scan_out

# PORT BUFFERS
# Every port gets a buffer of its own, the scan ports too, so their chains are stitched first. It also
# keeps the slew at the east outputs, 120 um from their registers, within bounds.
buffer_ports

# DETAILED PLACEMENT AND REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

check_supplies
save_stage place
report_stage place
