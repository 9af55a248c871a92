source flow/voq_slice/setup.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY ROLE
# Flat synthesis may escape the hierarchical names or change the divider, so the role comes from the
# name pattern and is held against the master.
set role_master [subst {
    data_a fakeram7_256x256
    data_b fakeram7_256x256
    check fakeram_256x64
    desc fakeram7_256x32
    link fakeregfile_128x64
    qstate $queue_state_master
}]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set bank_pattern {u_bank\[?([0-3])\]?\W+u_(data_a|data_b|check|desc)\W+u_ram$}
    set table_pattern {u_(link|qstate)\[?([01])\]?\W+u_ram$}
    if {![regexp $bank_pattern $name -> index role] && ![regexp $table_pattern $name -> role index]} {
        error "macro $name ([$master getName]) has no place in the floorplan"
    }
    if {[$master getName] ne [dict get $role_master $role]} {
        error "macro $name is a [$master getName], expected [dict get $role_master $role]"
    }
    if {[dict exists $macros $role$index]} {
        error "macros [[dict get $macros $role$index] getName] and $name both match $role$index"
    }
    dict set macros $role$index $inst
}
if {[dict size $macros] != 20} {
    error "found [dict size $macros] macros, expected 20: [dict keys $macros]"
}

# MACRO ROW
# The bank macros stand in one row along the south edge, bank 0 at the west. Every macro faces the
# channel beside it, which gives its orientation, since the pins of a macro are on its west edge in R0.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set row_plan {
    data_a0 station0 data_b0 stack0 shared01 stack1 data_a1 station1 data_b1
    data_a2 station2 data_b2 stack2 shared23 stack3 data_a3 station3 data_b3
}

# CHANNELS
# A station channel is 14.0 um wide and a shared channel 7.0 um at the least. The core, whose rows and
# sites the settings give, is wider than the macro row at those widths, and the added width goes to the
# channels that the settings name, in their shares, on the site grid; the last one named takes what
# rounding leaves.
set channel_base [dict create station [expr {round(14.0 * $dbu)}] shared [expr {round(7.0 * $dbu)}]]

proc snap_up {value grid} {
    expr {(($value + $grid - 1) / $grid) * $grid}
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [$master getWidth] [$master getHeight]
}

proc channel_kind {item} {
    regexp {^(station|shared)} $item -> kind
    return [expr {[info exists kind] ? $kind : ""}]
}

# The die leaves a margin of 1.08 um around the core, which keeps the rails inside it and the rows on
# the M1 to M3 tracks.
set margin [expr {round(1.08 * $dbu)}]
set stack_gap [expr {round(0.288 * $dbu)}]

# Places the row from the west edge of the core with the given channel widths and returns the
# placements, the pockets beside the descriptor macros and the east end of the row.
proc place_row {widths} {
    global row_plan macros margin site_width stack_gap
    set placements {}
    set pockets {}
    set x $margin
    for {set i 0} {$i < [llength $row_plan]} {incr i} {
        set item [lindex $row_plan $i]
        if {[dict exists $widths $item]} {
            set x [snap_up [expr {$x + [dict get $widths $item]}] $site_width]
            continue
        }

        set east [lindex $row_plan [expr {$i + 1}]]
        set west [lindex $row_plan [expr {$i - 1}]]
        if {[dict exists $widths $east]} {
            set orient MY
        } elseif {$i > 0 && [dict exists $widths $west]} {
            set orient R0
        } else {
            error "$item has no channel beside it"
        }

        if {[string match stack* $item]} {
            # The check macro stands on the descriptor macro, both flush with the channel side, with six
            # M4 tracks between them so that the pins at their facing corners can be reached.
            set bank [string index $item end]
            set check [dict get $macros check$bank]
            set desc [dict get $macros desc$bank]
            lassign [master_size $check] check_width check_height
            lassign [master_size $desc] desc_width desc_height
            set width [expr {max($check_width, $desc_width)}]
            if {$orient eq "MY"} {
                lappend placements $desc [expr {$x + $width - $desc_width}] $margin MY
                lappend placements $check [expr {$x + $width - $check_width}] [expr {$margin + $desc_height + $stack_gap}] MY
                set pocket [list $x $margin [expr {$x + $width - $desc_width}] [expr {$margin + $desc_height}]]
            } else {
                lappend placements $desc $x $margin R0
                lappend placements $check $x [expr {$margin + $desc_height + $stack_gap}] R0
                set pocket [list [expr {$x + $desc_width}] $margin [expr {$x + $width}] [expr {$margin + $desc_height}]]
            }
            lappend pockets $pocket
        } else {
            set inst [dict get $macros $item]
            set width [lindex [master_size $inst] 0]
            lappend placements $inst $x $margin $orient
        }
        # Macros back to back touch, since a gap under the spacing rule between their obstructions is a
        # violation. A channel starts the next macro on the site grid.
        set x [expr {$x + $width}]
    }
    list $placements $pockets $x
}

# The row at the least widths sets the width to add. Each named channel gets its share in whole sites,
# so every macro after it moves by whole sites and stays on its grid, and the row then ends within one
# site of the core's east edge.
set core_right [expr {$margin + $core_sites * $site_width}]
set channel_width [dict create]
foreach item $row_plan {
    set kind [channel_kind $item]
    if {$kind ne ""} {
        dict set channel_width $item [dict get $channel_base $kind]
    }
}
lassign [place_row $channel_width] placements pockets row_end
set added [expr {(($core_right - $row_end) / $site_width) * $site_width}]
if {$added < 0} {
    error "the macro row at the least channel widths is [expr {double($row_end - $core_right) / $dbu}] um wider than the core"
}
set left $added
set names [dict keys $added_shares]
foreach item $names {
    if {![dict exists $channel_width $item]} {
        error "$item is no channel of the row"
    }
    if {$item eq [lindex $names end]} {
        set share $left
    } else {
        set share [expr {int([dict get $added_shares $item] * $added / $site_width) * $site_width}]
    }
    dict incr channel_width $item $share
    incr left -$share
}
lassign [place_row $channel_width] placements pockets row_end
if {$row_end > $core_right || $core_right - $row_end >= $site_width} {
    error "the macro row ends at [expr {double($row_end) / $dbu}] um, not within a site of the core's edge"
}
dict for {item width} $channel_width {
    puts [format "channel %-9s %.3f um" $item [expr {double($width) / $dbu}]]
}
set row_top [expr {$margin + max([lindex [master_size [dict get $macros data_a0]] 1],
    [lindex [master_size [dict get $macros check0]] 1] + [lindex [master_size [dict get $macros desc0]] 1] + $stack_gap)}]

set core_top [expr {$margin + $core_rows * $row_height}]
set core [list $margin $margin $core_right $core_top]
set die [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
set die_width [expr {double([lindex $die 2]) / $dbu}]
set die_height [expr {double([lindex $die 3]) / $dbu}]
puts [format "die %.3f by %.3f um, aspect %.4f, %.0f um2" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
if {$die_width / $die_height < 2.45 || $die_width * $die_height > $die_area_limit} {
    error "the die is not at least 2.45 times as wide as it is tall within $die_area_limit um2"
}
initialize_floorplan -die_area [lmap value $die {expr {double($value) / $dbu}}] \
    -core_area [lmap value $core {expr {double($value) / $dbu}}] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_settings

# REGISTER FILES
# The link and queue-state macros stand in two back-to-back pairs 10 um below the north edge, one each
# side of the control logic, 156 um apart so that they draw from different bumps of the 50 um grid.
# Each pair stands between the write bus repeaters of a shared channel and those of a station channel.
# Against the edge, every wire that passes a pair had to go under it, and the global route's excesses
# before detailed routing clustered there (35); 10 um of passage above brought them to 20, and 20 um,
# which pushed the pair into the buses under it, to 58 (runs/08).
set centre [expr {$margin + (($core_right - $margin) / 2 / $site_width) * $site_width}]
dict for {pair offset} $pair_offsets {
    set middle [expr {$centre + round($offset * $dbu)}]
    set west [dict get $macros ${pair}0]
    set east [dict get $macros ${pair}1]
    lassign [master_size $west] width height
    set y [expr {$core_top - $height - round(10.0 * $dbu)}]
    lappend placements $west [expr {$middle - $width}] $y R0
    lappend placements $east $middle $y MY
}

# The macro pins are short M4 stubs at the macro edge, which the router reaches only on an M4 track. Each
# macro moves by less than one track pitch, up in the south row and down at the north edge, so that its
# pins lie on the tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
proc pin_offset {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    error "[$master getName] has no signal pin"
}
foreach {inst x y orient} $placements {
    set offset [expr {(($y + [pin_offset [$inst getMaster]] - $track_origin) % $track_pitch + $track_pitch) % $track_pitch}]
    if {$offset && $y < $core_top / 2} {
        set y [expr {$y + $track_pitch - $offset}]
    } elseif {$offset} {
        set y [expr {$y - $offset}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 1.08 um from every macro. The pocket beside each descriptor macro and every channel are
# closed to cells: the channels carry the pin escapes, and the read stations and the repeaters stand
# in the strip above them. Cells in a station channel, where repair had moved the descriptor read
# logic, drew the descriptor read data along the foot of the row.
set halo 1.08
foreach pocket $pockets {
    odb::dbBlockage_create $block {*}$pocket
}
set channels {}
for {set i 0} {$i < [llength $row_plan]} {incr i} {
    if {[channel_kind [lindex $row_plan $i]] eq ""} {
        continue
    }
    set west [lindex $row_plan [expr {$i - 1}]]
    set east [lindex $row_plan [expr {$i + 1}]]
    if {[channel_kind [lindex $row_plan $i]] eq "shared"} {
        set west check[string index $west end]
        set east check[string index $east end]
    }
    lappend channels [list [[[dict get $macros $west] getBBox] xMax] $margin \
        [[[dict get $macros $east] getBBox] xMin] $row_top]
}

# The register files have 212 pins on one edge, three M4 tracks apart, beside the ends of their own M4
# supply stripes. Among cells the router reached some of them from above and touched the stripes, so
# the placer keeps cells 4 um from that edge, where the pins are reached on M4 from the side. The
# blockage is soft, since the rows' end caps stand in it.
set pin_clearance [expr {round(4.0 * $dbu)}]
foreach role {link0 link1 qstate0 qstate1} {
    set box [[dict get $macros $role] getBBox]
    if {[[dict get $macros $role] getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - $pin_clearance}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $pin_clearance}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# The pockets and the channels lose their row pieces and the taps on them.
proc inside {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}
}
foreach pocket [concat $pockets $channels] {
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $pocket]} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master && [inside [$inst getBBox] $pocket]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Rows under 14 um beside a macro get no tap from tapcell, so every row without one gets a tap at each
# end.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set tap [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set covered 1
            }
        }
    }
    if {$covered} {
        continue
    }
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
        set inst [odb::dbInst_create $block $tap channel_tap_[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "taps added in channel rows: $added"

# MACRO CHECK
set boxes {}
foreach inst [dict values $macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned [$inst getOrient], only R0 and MY keep its grid stripes across M5"
    }
    if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > $core_right || [$box yMax] > $core_top} {
        error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_stage floorplan
report_stage floorplan
