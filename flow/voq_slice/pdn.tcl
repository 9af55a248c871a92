source flow/voq_slice/setup.tcl
source flow/lib/bus.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 and M6 straps cross the core. Over the macros the M5 straps are
# those of the macro grids. The VDD and VSS straps on M5 stand 2.7 um apart: side by side, the via
# stacks from both rails' M2 rails to M5 fell into one column of global-routing cells every 5.4 um,
# whose capacity on M4 they cut, and 50 of the 81 excesses of the global route before detailed routing
# lay in one such column (runs/08).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so narrow M7 straps join them. They lie on the two tracks that follow
# a reserved one, VDD on the first and VSS on the second, and repeat every 28 reserved tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set strap_offset [expr {double([lindex $m7_tracks 1] - [[$block getCoreArea] xMin]) / $dbu}]
set strap_spacing [expr {double($m7_pitch) / $dbu - $m7_width}]
set strap_pitch [expr {28 * 3 * double($m7_pitch) / $dbu}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER

# M8 and M9 carry power only. The M9 straps lie under the bump grid of 50 um per rail, a VDD column
# every 50 um and a VSS column 25 um east of each; the integration notes give the columns of each part.
# The M8 straps repeat with the M6 straps, every 5.4 um a rail, because the narrow M7 straps between
# them are the weak link of the grid: with M8 every 25 um the M7 runs reached 12.5 um, and cells right
# under a bump already saw 41 mV of drop on VSS.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.6 -starts_with POWER
# Under each bump column a rail has three M9 straps of 1.8 um, 4.4 um apart centre to centre, around
# the centre where a single strap of 6 um stood. The rule deck allows M9 at most 2 um wide (M9.W.5) and
# wants 1 um between long M9 edges (M9.S.8); the grid generator dropped the middle strap of a rail when
# the straps stood 3.0 or 3.8 um apart, and kept all three at 4.4. The three straps carry 5.4 um of
# metal, close to the single 6 um strap that they replace. They span 10.6 um, within a bump's pad.
# The bump feed points of the sign-off configuration are taken from the strap centres.
foreach {net centre} {VDD 9.5 VSS 34.5} {
    foreach shift {-4.4 0.0 4.4} {
        add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 50.0 -offset [expr {$centre + $shift}] \
            -nets $net
    }
}

# Vias from M6 up keep the cut pitch that the rule deck accepts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros have M4 supply stripes running east-west. Each gets its own M5 straps, joined to the M6
# straps above.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -orient {R0 MY} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M7 RESERVATION
# The top level takes one M7 track in three across the whole block, and the router of this block is kept
# off them by obstructions. They are drawn after the grid, because the grid generator also drops straps
# on the tracks beside an obstruction.
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set i 0} {$i < [llength $m7_tracks]} {incr i 3} {
    set x [lindex $m7_tracks $i]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "reserved M7 tracks: $reserved of [llength $m7_tracks]"

# PINS
# The pins are placed after the grid, so that they avoid its straps. Each interface is one group in
# order of name and bit along its edge. West and east pins stay above the macro row, and the scheduler
# pins are centred on the north edge.
proc ports_with_prefix {prefix} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $prefix* [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lsort -dictionary $names
}

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + $dbu} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set strip_bottom [microns [expr {$row_top + round(1.08 * $dbu)}]]
set top [microns [$core yMax]]
set middle [microns $centre]

# The south edge is all macros but for the channels, which their own pins fill. The clock, the reset,
# the register port and scan therefore sit over the backs of the two macros at the centre, on M5 tracks
# that no strap of the grid takes, so their wires run north over the macros.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(20.0 * $dbu)}]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth]}]
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            if {[$box xMax] > $centre - $reach - $clearance && [$box xMin] < $centre + $reach + $clearance} {
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
set free {}
foreach x [[$block findTrackGrid $m5] getGridX] {
    if {abs($x - $centre) > $reach} {
        continue
    }
    set blocked 0
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free $x
    }
}

# Pins take every second free track: the clock and reset at the centre, the register port to the west
# and scan to the east.
set middle_index 0
while {$middle_index < [llength $free] && [lindex $free $middle_index] < $centre} {
    incr middle_index
}
set south [dict create]
dict set south clk [lindex $free $middle_index]
dict set south rst_n [lindex $free [expr {$middle_index + 2}]]
set names [ports_with_prefix reg_]
set index [expr {$middle_index - 2 * [llength $names]}]
foreach name $names {
    dict set south $name [lindex $free $index]
    incr index 2
}
set index [expr {$middle_index + 4}]
foreach name [ports_with_prefix scan_] {
    dict set south $name [lindex $free $index]
    incr index 2
}
dict for {name x} $south {
    if {$x eq ""} {
        error "no free M5 track for pin $name within [microns $reach] um of the centre"
    }
    place_pin -pin_name $name -layer M5 -location [list [microns $x] 0] -force_to_die_boundary
}

set_io_pin_constraint -pin_names [ports_with_prefix seg_] -region left:$strip_bottom-$top -group -order
set_io_pin_constraint -pin_names [ports_with_prefix lnk_] -region left:$strip_bottom-$top -group -order
set_io_pin_constraint -pin_names [ports_with_prefix frm_] -region right:$strip_bottom-$top -group -order
set_io_pin_constraint -pin_names [ports_with_prefix sch_] \
    -region top:[expr {$middle - 100}]-[expr {$middle + 100}] -group -order
place_pins -hor_layers M4 -ver_layers M5

# REGISTER FILE PINS
# The register files' pins lie within 0.024 um of the ends of their own M4 stripes, and an M5 track
# passes just inside each pin edge. A via dropped on a pin from that track touches a stripe, so M5 is
# closed over the first 0.1 um of the pin edge, and the pins are reached on M4 from the side.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_margin [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch [row_macros] $inst] >= 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_margin}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $pin_margin}] [$box yMin] [$box xMax] [$box yMax]
    }
}

# SOUTH MARGIN
# The die's margin under the macro row is closed to wires on the horizontal layers, but for the span of
# the south pins, so that no wire runs along the row under the macros from one channel to the next. The
# global route took the descriptor read data of banks 0 and 1 that way, 30 wires over a margin
# of 27 tracks. The global router's capacity adjustments do not reach outside the core, so the row
# guard could not close it (runs/08).
set pins_west [$die xMax]
set pins_east [$die xMin]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            set pins_west [expr {min($pins_west, [$box xMin])}]
            set pins_east [expr {max($pins_east, [$box xMax])}]
        }
    }
}
set clearance [expr {round(1.0 * $dbu)}]
foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {$pins_west - $clearance}] [$core yMin]
    odb::dbObstruction_create $block $layer [expr {$pins_east + $clearance}] [$die yMin] [$die xMax] [$core yMin]
}

# SUPPLY CHECK
check_supplies

save_stage pdn
