source flow/voq_slice/setup.tcl
source flow/lib/scan.tcl
source flow/lib/bus.tcl
source flow/lib/spares.tcl
open_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUSES
# The write bus gates and the read stations stand fixed during global placement, so the write
# register, the read chain and the logic around the blocks are placed around them. They span the strip
# from 2 um over the macro row to 2 um under the north edge, in columns 1.5 um apart, the stations'
# rows between the gates'.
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

# Over the register files only M6 runs east-west, since the files close M2 to M4, so their height of
# the strip has about a quarter of the east-west tracks of the rest. Every bus row there crosses them
# on M6, and in release 1.1 M6 over the queue-state pair carried 7.1 nets a global-routing cell of 9
# tracks where detailed routing started. The rows are therefore spread at a quarter of the density over
# that height, and the rest take the rows that it gives up. Kept out of it altogether, they crowded the
# rest of the strip and the global route overflowed (run record Clean record, trial 23).
set files_bottom [$core yMax]
set files_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni [row_macros]} {
        set files_bottom [expr {min($files_bottom, [[$inst getBBox] yMin])}]
        set files_top [expr {max($files_top, [[$inst getBBox] yMax])}]
    }
}
set bus_band [list $files_bottom $files_top 0.25]

set bus_cells {}
foreach group [write_gate_groups {^wd_in\[}] {
    lassign [place_in_blocks $group $bottom $top $pitch 0.25 $bus_band] columns rows
    puts "write bus gates: [llength $group] nets, [llength [dict keys [lindex $group 0 2]]] channels, $columns columns, $rows rows"
    foreach member $group {
        lappend bus_cells {*}[dict values [lindex $member 2]]
    }
}
global_connect

set stations {}
foreach group [station_groups {station_(data|check)\W}] {
    lassign [place_in_blocks $group $bottom $top $pitch 0.75 $bus_band] columns rows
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
# the longer wires gave 179 (runs/08). The placer keeps none of what its own repair passes add while the
# cells are still spread: those buffers, 4,647 in release 1.3, drew a fifth of the power outside the
# macros, and repair after placement sizes for the placed wires (runs/21, measure P1).
global_placement -timing_driven -routability_driven -density 0.40 -keep_resize_below_overflow 0
save_stage global_place

# The bus cells are legalised with the others, and repair may size the write gates and the stations.
foreach inst [concat $bus_cells $stations] {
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
repair_timing -setup -setup_margin $setup_reserve
detailed_placement
check_placement

# SPARE CELLS
# Clusters of spare cells stand in nine columns across the logic strip, one row under the register
# files and one over them, so that no cluster crowds the pin edges of the files. Every point of the
# strip then lies within the reach of a cluster centre that the plan gives for each part (plan, Spare
# cells). Each cluster has two scan flops and 22 gates, in the proportions that the synthesised
# netlist uses, with a buffer for a long wire. They take the free sites nearest their centre once the
# logic is placed, so the logic stands as it would without them, and are fixed from then on. The
# flops join the scan chains when the chains are stitched along the clock tree.
set spare_mix {
    SDFHx1 SDFHx1 INVx2 INVx2 INVx2 AND2x2 AND2x2 AND2x2 OR2x2 OR2x2 NAND2x1 NAND2x1 NOR2x1 NOR2x1
    AO21x1 OA21x2 AO22x1 AOI22x1 OAI21x1 AO32x1 XNOR2x1 AND3x1 NOR3x1 BUFx4
}
set spare_columns 9
set strip_bottom 0
foreach inst [row_macros] {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
}
set spare_heights [list [expr {($strip_bottom + $files_bottom) / 2}] [expr {($files_top + [$core yMax]) / 2}]]
set spans [free_row_spans $strip_bottom [$core yMax]]
set clock_net [port_net clk]
set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < [llength $spare_heights]} {incr row} {
        set name spare_[expr {$column + 1}]_[expr {$row + 1}]
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [lindex $spare_heights $row]
        set cells [place_cluster $name $x $y [lmap cell $spare_mix {string cat $cell _ASAP7_75t_L}] spans]
        set enable_net [nearest_scan_enable $x $y]
        set ties [tie_cluster $name $cells $clock_net $enable_net TIELOx1_ASAP7_75t_L 16 spans $x $y]
        foreach inst [concat $cells $ties] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                set_dont_touch [$inst getName]
            }
        }
        incr spare_count [expr {[llength $cells] + [llength $ties]}]
    }
}
global_connect
puts "spare cells: $spare_count in [expr {$spare_columns * [llength $spare_heights]}] clusters"

check_placement
check_supplies
save_stage place
report_stage place
