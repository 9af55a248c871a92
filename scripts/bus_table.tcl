set out_dir $::env(CHECK_OUT)
set layout $::env(CHECK_LAYOUT)

proc read_data {path} {
    if {![file exists $path]} {
        error "no results in $path: its session has not run"
    }
    set channel [open $path]
    set data [read $channel]
    close $channel
    return $data
}

# Setup is given at SS for each grade, and hold at FF.
set grades $::env(BUS_GRADES)
if {![llength $grades]} {
    error "BUS_GRADES names no grade"
}
set segments [read_data [file join $out_dir segments_ss.tcl]]
set hold_data [read_data [file join $out_dir hold_ff.tcl]]
set setup_data [dict create]
foreach grade $grades {
    dict set setup_data $grade [read_data [file join $out_dir setup_ss_$grade.tcl]]
}
set layout_hash [lindex [exec sha256sum $layout] 0]
foreach data [list $segments $hold_data {*}[dict values $setup_data]] {
    if {[dict get $data layout] ne [file normalize $layout] || [dict get $data layout_hash] ne $layout_hash} {
        error "the results in $out_dir were measured on another layout than $layout"
    }
}

# Every segment must have a slack of each kind.
proc segment_slacks {results} {
    global segments
    set slacks [dict create]
    foreach result $results {
        lassign $result bus from to slack
        dict set slacks [list $bus $from $to] $slack
    }
    foreach row [dict get $segments rows] {
        if {![dict exists $slacks [list [dict get $row bus] [dict get $row from] [dict get $row to]]]} {
            error "no slack for segment [dict get $row from] to [dict get $row to]"
        }
    }
    return $slacks
}

set hold [segment_slacks [dict get $hold_data hold]]
set setup_slacks [dict create]
foreach grade $grades {
    dict set setup_slacks $grade [segment_slacks [dict get $setup_data $grade setup]]
}

proc grade_title {grade} {
    if {![regexp {^(\d+(?:\.\d+)?)(mhz|ghz)$} $grade -> value unit]} {
        error "grade $grade names no frequency"
    }
    if {$unit eq "ghz"} {
        return "[expr {[string first . $value] < 0 ? "$value.0" : $value}] GHz"
    }
    return "$value MHz"
}

# LAYOUT ORIGIN
# Each stage records the hashes of its inputs. The record is followed from the layout back through
# the stages whose results are still those that the next stage was built from. The newest commit
# that holds every source file with its recorded hash is the one that the layout came from.
proc file_hash {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc layout_sources {layout} {
    set sources [dict create]
    set rebuilt {}
    set pending [list $layout]
    set visited [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending result]
        if {[dict exists $visited $result]} {
            continue
        }
        dict set visited $result 1
        set record [file join [file dirname $result] inputs.sha256]
        if {![file exists $record]} {
            lappend rebuilt "[file dirname $result] (no record of inputs)"
            continue
        }
        if {[file mtime $record] > [file mtime $result]} {
            lappend rebuilt "[file dirname $result] (inputs changed after it was written)"
            continue
        }
        foreach line [split [read_data $record] \n] {
            lassign $line hash path
            if {$path eq ""} {
                continue
            }
            if {![string match build/* $path]} {
                dict set sources $path $hash
            } elseif {[file exists $path] && [file_hash $path] eq $hash} {
                lappend pending $path
            } else {
                lappend rebuilt "[file dirname $path] (rebuilt since)"
            }
        }
    }
    return [list $sources [lsort -unique $rebuilt]]
}

# The repository is the current folder's, or the one that CHECK_GIT_DIR names, as for the checks of
# an ECO that run in a patched copy of the sources.
set git [list git -C [expr {[info exists ::env(CHECK_GIT_DIR)] ? $::env(CHECK_GIT_DIR) : "."}]]

proc matching_commit {sources} {
    global git
    set blob_hashes [dict create]
    foreach commit [split [exec {*}$git log --format=%H -n 500] \n] {
        set blobs [dict create]
        foreach line [split [exec {*}$git ls-tree -r $commit] \n] {
            if {[regexp {^\S+ blob (\S+)\t(.*)$} $line -> blob path]} {
                dict set blobs $path $blob
            }
        }
        set match 1
        dict for {path hash} $sources {
            if {![dict exists $blobs $path]} {
                set match 0
                break
            }
            set blob [dict get $blobs $path]
            if {![dict exists $blob_hashes $blob]} {
                dict set blob_hashes $blob [lindex [exec {*}$git cat-file blob $blob | sha256sum] 0]
            }
            if {[dict get $blob_hashes $blob] ne $hash} {
                set match 0
                break
            }
        }
        if {$match} {
            return [exec {*}$git log -1 --format=%h $commit]
        }
    }
    return ""
}

lassign [layout_sources $layout] sources rebuilt
set commit [matching_commit $sources]
if {$commit ne ""} {
    set origin "The recorded inputs of its stages, [dict size $sources] files, match commit $commit, the newest\
        commit that holds them all."
} else {
    set changed {}
    dict for {path hash} $sources {
        if {[catch {exec {*}$git cat-file -e HEAD:$path}]
                || [lindex [exec {*}$git show HEAD:$path | sha256sum] 0] ne $hash} {
            lappend changed $path
        }
    }
    set origin "No commit holds all of its [dict size $sources] recorded inputs, and these differ from\
        [exec {*}$git log -1 --format=%h HEAD]: [join $changed {, }]."
}
if {[llength $rebuilt]} {
    append origin " The inputs of earlier stages are not known, since these were not found as the layout was\
        built: [join $rebuilt {, }]."
}

# TABLE
set layer_names [dict get $segments layers]
set min_length [format %.0f [dict get $segments min_length_um]]

proc add_to {name key value} {
    upvar $name sums
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc um {value} {
    return [format %.0f $value]
}

proc bits_text {count} {
    return [expr {$count == 1 ? "1 bit" : "$count bits"}]
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc layer_text {layers} {
    global layer_names
    set parts {}
    foreach level [lsort -integer [dict keys $layers]] {
        set value [dict get $layers $level]
        if {$value >= 0.5} {
            lappend parts "[dict get $layer_names $level] [um $value]"
        }
    }
    return [join $parts ", "]
}

proc place_text {places length} {
    if {![llength $places]} {
        return "none"
    }
    return "[join [lmap place $places {um $place}] {, }] of [um $length]"
}

set columns {
    From To Bits {Length per bit, mean and longest (um)} {Length by layer, mean per bit (um)}
    {Repeaters per bit, median (least to most)} {Repeaters from the driver, median bit (um)}
    {Longest wire between cells (um)} {Other cells per bit}
}
foreach grade $grades {
    lappend columns "Setup slack at SS, [grade_title $grade] (ps)"
}
lappend columns {Hold slack at FF (ps)}

proc write_rows {channel rows} {
    global columns hold setup_slacks grades
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    puts $channel "   * - [lindex $columns 0]"
    foreach column [lrange $columns 1 end] {
        puts $channel "     - $column"
    }
    foreach row $rows {
        dict with row {
            lassign $repeaters least middle most
            puts $channel "   * - ``$from``"
            puts $channel "     - ``$to``"
            puts $channel "     - $bits"
            puts $channel "     - [um $mean], [um $longest]"
            puts $channel "     - [layer_text $layers]"
            puts $channel "     - $middle ($least to $most)"
            puts $channel "     - [place_text $places $place_length]"
            puts $channel "     - [um $run]"
            puts $channel "     - $logic"
            foreach grade $grades {
                puts $channel "     - [format %.1f [dict get $setup_slacks $grade [list $bus $from $to]]]"
            }
            puts $channel "     - [format %.1f [dict get $hold [list $bus $from $to]]]"
        }
    }
    puts $channel ""
}

set channel [open [file join $out_dir bus_plan.rst] w]
puts $channel "Bus plan table"
puts $channel "=============="
puts $channel ""
set written [clock format [file mtime $layout] -format {%Y-%m-%d %H:%M} -gmt 1]
# A level other than the base is built by a make call that names it.
set call "make bus-plan"
if {[info exists ::env(VOQ_LEVEL)] && $::env(VOQ_LEVEL) ne "voq_slice"} {
    set call "make LEVEL=$::env(VOQ_LEVEL) bus-plan"
}
puts $channel [wrap "This file is generated by ``$call`` with scripts/bus_plan.tcl,\
    scripts/bus_slack.tcl and scripts/bus_table.tcl, and is not edited by hand. It was generated from the\
    layout $layout (sha256 [string range $layout_hash 0 11]), written $written UTC. $origin"]
puts $channel ""
set half [format %.0f [expr {$min_length / 2.0}]]
puts $channel [wrap "A segment joins the bits of one start station, a register, an input port or the outputs\
    of a macro, to the pins of one end station. A start bit that reaches more than two pins of the end\
    station steers them and is left out. The planned buses are found by their pins, and other buses are\
    pairs of stations more than $half um apart that carry at least [dict get $segments min_bits] bits of\
    data."]
puts $channel ""
set grade_titles [join [lmap grade $grades {grade_title $grade}] " and "]
puts $channel [wrap "Each bit is followed along its worst setup path at SS from its start station to its end\
    station. Its length is that of the routed wires, from each driver to the next cell of the path. The\
    repeaters are the buffers and inverters on the path, so the inverter behind a scan flop's inverted\
    output counts as one. Setup is timed at SS with the constraints of each grade, $grade_titles, and hold at\
    FF, each in a session of its own, in the functional mode with scan_en at 0, with propagated clocks\
    and with the parasitics extracted from the routed wires. Hold does not depend on the grade, since the\
    grades differ in the period and the late port budgets only. The slack of a segment is that of its\
    worst bit. Paths that start or end at a macro\
    rest on the macros' typical timing views, so their slacks are estimates. A segment is listed when\
    its longest bit runs more than $min_length um, as the specification asks."]
puts $channel ""

set rows_by_bus [dict create]
foreach row [dict get $segments rows] {
    dict lappend rows_by_bus [dict get $row bus] $row
}
set short_by_bus [dict create]
foreach row [dict get $segments short] {
    dict lappend short_by_bus [dict get $row bus] $row
}

# SUMMARY
# Each bus's listed segments are summed over their bits. The wire of a bit is counted in the strip
# above the macro row, in the channels between the macros or over the macros.
puts $channel "Summary"
puts $channel "-------"
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
set summary_columns {Bus Segments Bits {Wire, summed over the bits (mm)} {Share by layer}
    {In the strip, in the channels, over the macros (mm)} {Over the macros by layer (mm)}
    {Planned repeaters per bit} {Other buffers and inverters per bit}}
foreach grade $grades {
    lappend summary_columns "Worst setup slack at SS, [grade_title $grade] (ps)"
}
lappend summary_columns {Worst hold slack at FF (ps)}
foreach column $summary_columns {
    puts $channel "   [expr {$column eq "Bus" ? "*" : " "}] - $column"
}
dict for {bus title} [dict get $segments titles] {
    if {![dict exists $rows_by_bus $bus]} {
        continue
    }
    set bits 0
    set wire 0.0
    set planned 0.0
    set repeaters 0.0
    set worst_setup [dict create]
    foreach grade $grades {
        dict set worst_setup $grade 1e30
    }
    set worst_hold 1e30
    set by_layer [dict create]
    set by_area [dict create strip 0.0 channel 0.0 macro 0.0]
    set over_macros [dict create]
    foreach row [dict get $rows_by_bus $bus] {
        set count [dict get $row bits]
        incr bits $count
        set planned [expr {$planned + [dict get $row planned] * $count}]
        set repeaters [expr {$repeaters + [dict get $row repeaters_mean] * $count}]
        set key [list $bus [dict get $row from] [dict get $row to]]
        foreach grade $grades {
            dict set worst_setup $grade [expr {min([dict get $worst_setup $grade],
                [dict get $setup_slacks $grade $key])}]
        }
        set worst_hold [expr {min($worst_hold, [dict get $hold $key])}]
        dict for {place value} [dict get $row areas] {
            lassign $place level area
            set value [expr {$value * $count}]
            set wire [expr {$wire + $value}]
            add_to by_layer $level $value
            add_to by_area $area $value
            if {$area eq "macro"} {
                add_to over_macros $level $value
            }
        }
    }
    set shares {}
    foreach level [lsort -integer [dict keys $by_layer]] {
        set share [expr {100.0 * [dict get $by_layer $level] / $wire}]
        if {$share >= 0.5} {
            lappend shares "[dict get $layer_names $level] [format %.0f $share]%"
        }
    }
    set macro_layers {}
    foreach level [lsort -integer [dict keys $over_macros]] {
        set value [expr {[dict get $over_macros $level] / 1000.0}]
        if {$value >= 0.5} {
            lappend macro_layers "[dict get $layer_names $level] [format %.0f $value]"
        }
    }
    puts $channel "   * - $title"
    puts $channel "     - [llength [dict get $rows_by_bus $bus]]"
    puts $channel "     - $bits"
    puts $channel "     - [format %.0f [expr {$wire / 1000.0}]]"
    puts $channel "     - [join $shares {, }]"
    set areas [lmap area {strip channel macro} {format %.0f [expr {[dict get $by_area $area] / 1000.0}]}]
    puts $channel "     - [join $areas {, }]"
    puts $channel "     - [expr {[llength $macro_layers] ? [join $macro_layers {, }] : "none"}]"
    puts $channel "     - [format %.1f [expr {$planned / $bits}]]"
    puts $channel "     - [format %.1f [expr {($repeaters - $planned) / $bits}]]"
    foreach grade $grades {
        puts $channel "     - [format %.1f [dict get $worst_setup $grade]]"
    }
    puts $channel "     - [format %.1f $worst_hold]"
}
puts $channel ""

dict for {bus title} [dict get $segments titles] {
    puts $channel $title
    puts $channel [string repeat - [string length $title]]
    puts $channel ""
    set rows [expr {[dict exists $rows_by_bus $bus] ? [dict get $rows_by_bus $bus] : {}}]
    if {$bus eq "other"} {
        set keyed [lmap row $rows {list [dict get $row longest] $row}]
        set rows [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
    } else {
        set keyed [lmap row $rows {list "[dict get $row from] [dict get $row to]" $row}]
        set rows [lmap item [lsort -dictionary -index 0 $keyed] {lindex $item 1}]
    }
    if {[llength $rows]} {
        write_rows $channel $rows
    } else {
        puts $channel "No segment of this bus runs more than $min_length um."
        puts $channel ""
    }

    set short [expr {[dict exists $short_by_bus $bus] ? [dict get $short_by_bus $bus] : {}}]
    if {[llength $short] && $bus ne "other"} {
        set parts {}
        foreach row $short {
            lappend parts "``[dict get $row from]`` to ``[dict get $row to]`` ([bits_text [dict get $row bits]],\
                [um [dict get $row longest]] um)"
        }
        puts $channel [wrap "Left out, since no bit runs more than $min_length um: [join $parts {, }]."]
        puts $channel ""
    } elseif {[llength $short]} {
        puts $channel [wrap "[llength $short] other pairs of stations carry a byte or more over less than\
            $min_length um, and are left out."]
        puts $channel ""
    }
    if {[dict exists $segments tied $bus]} {
        puts $channel "[dict get $segments tied $bus] pins of this bus are tied to a constant and carry no bit."
        puts $channel ""
    }
}
close $channel
puts "bus plan table: [llength [dict get $segments rows]] segments, [file join $out_dir bus_plan.rst]"
