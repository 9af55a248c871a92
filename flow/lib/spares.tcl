# SPARE CELLS
# A cluster is one set of spare cells placed as close as the free sites allow to its centre. Spare gates
# have every input on a tie cell of the cluster and drive nothing. Spare flops are scan flops with their
# data input tied low, on the functional clock and the scan enable, so the clock tree and the scan chains
# take them like any other flop.

# The free stretches of the rows between y0 and y1, in sites, as {row first_site last_site}, after every
# placed instance and every placement blockage is taken out.
proc free_row_spans {y0 y1} {
    set block [ord::get_db_block]
    set taken_by_row [dict create]
    set tall {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend taken_by_row [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin [$box xMin]
        set taken {}
        if {[dict exists $taken_by_row [$box yMin]]} {
            set taken [dict get $taken_by_row [$box yMin]]
        }
        foreach other $tall {
            lassign $other x0 oy0 x1 oy1
            if {$oy0 < [$box yMax] && $oy1 > [$box yMin]} {
                lappend taken [list $x0 $x1]
            }
        }
        set first 0
        set sites [$row getSiteCount]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span x0 x1
            set start [expr {($x0 - $origin) / $site_width}]
            set end [expr {($x1 - $origin + $site_width - 1) / $site_width}]
            if {$start > $first} {
                lappend spans [list $row $first [expr {min($start, $sites) - 1}]]
            }
            set first [expr {max($first, $end)}]
        }
        if {$first < $sites} {
            lappend spans [list $row $first [expr {$sites - 1}]]
        }
    }
    return $spans
}

# Each cell of the list goes to the free place nearest the centre, by the distance from the centre to
# the cell's middle, with a site left free on both sides. Returns the instances.
proc place_cluster {name centre_x centre_y cells spans_var} {
    upvar $spans_var spans
    set block [ord::get_db_block]
    set db [ord::get_db]
    set placed {}
    set index 0
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name in the libraries"
        }
        set best {}
        set best_distance {}
        set span_index 0
        foreach span $spans {
            lassign $span row first last
            set site_width [[$row getSite] getWidth]
            set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
            set box [$row getBBox]
            set row_middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set low [expr {$first + 1}]
            set high [expr {$last - $width}]
            if {$high < $low} {
                incr span_index
                continue
            }
            set site [expr {round(double($centre_x - [$box xMin]) / $site_width - $width / 2.0)}]
            set site [expr {min(max($site, $low), $high)}]
            set x [expr {[$box xMin] + $site * $site_width}]
            set distance [expr {abs($x + [$master getWidth] / 2 - $centre_x) + abs($row_middle - $centre_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $span_index $site $width]
                set best_distance $distance
            }
            incr span_index
        }
        if {$best eq ""} {
            error "no free site for spare $master_name of cluster $name"
        }
        lassign $best span_index site width
        lassign [lindex $spans $span_index] row first last
        set inst [odb::dbInst_create $block $master "${name}_[incr index]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[[$row getBBox] xMin] + $site * [[$row getSite] getWidth]}] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend placed $inst

        # The cell and a site on each side leave the span, which splits in two.
        set pieces {}
        if {$site - 1 > $first} {
            lappend pieces [list $row $first [expr {$site - 2}]]
        }
        if {$site + $width + 1 < $last} {
            lappend pieces [list $row [expr {$site + $width + 1}] $last]
        }
        set spans [lreplace $spans $span_index $span_index {*}$pieces]
    }
    return $placed
}

# Ties the inputs of a cluster's cells: flops get their clock, the scan enable and a tied data input,
# and gates have every input tied low. Each tie cell takes at most tie_fanout inputs.
proc tie_cluster {name insts clock_net enable_net tie_master tie_fanout spans_var centre_x centre_y} {
    upvar $spans_var spans
    set block [ord::get_db_block]
    set inputs {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK {
                    $term connect $clock_net
                }
                SE {
                    $term connect $enable_net
                }
                SI {
                    # The chains are stitched again along the clock tree, which takes the flop in.
                    # Until then the scan input is on the flop's own output, as for every scan flop
                    # before stitching.
                    set output [odb::dbNet_create $block "[$inst getName]_q"]
                    [$inst findITerm QN] connect $output
                    $term connect $output
                }
                default {
                    lappend inputs $term
                }
            }
        }
    }

    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    set tie_cells [place_cluster ${name}_tie $centre_x $centre_y [lrepeat $ties $tie_master] spans]
    for {set i 0} {$i < $ties} {incr i} {
        set tie [lindex $tie_cells $i]
        set net [odb::dbNet_create $block "${name}_low_[expr {$i + 1}]"]
        [$tie findITerm L] connect $net
        foreach term [lrange $inputs [expr {$i * $tie_fanout}] [expr {($i + 1) * $tie_fanout - 1}]] {
            $term connect $net
        }
        set_dont_touch [$net getName]
    }
    return $tie_cells
}

# The scan enable of the scan flop nearest a point, which after port buffering and repair is a leaf of
# the enable's buffer tree.
proc nearest_scan_enable {x y} {
    set best {}
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan flop has its scan enable connected"
    }
    return $best
}
