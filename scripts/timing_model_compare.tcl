source flow/voq_slice/config.tcl
set_thread_count 4

# The script runs twice. The layout side times the routed layout and writes its figures. The model
# side times the timing model as the top level will, inside a shell of the block's ports with the
# hand-off constraints, and prints both side by side.
set side $::env(COMPARE_SIDE)
if {$side ni {layout model}} {
    error "COMPARE_SIDE is '$side', expected layout or model"
}
set corner [expr {[info exists ::env(COMPARE_CORNER)] ? $::env(COMPARE_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    error "COMPARE_CORNER is '$corner', expected SS, TT or FF"
}
set out $::env(COMPARE_OUT)
file mkdir $out
set picoseconds 1e12

proc require {path} {
    if {![file exists $path]} {
        error "no file $path"
    }
    return $path
}

# LAYOUT SIDE
# The routed layout is timed at the corner with its extracted parasitics and the functional
# constraints of the models' grade, as sign-off times it. The kit's file names differ by corner only.
foreach file $liberty_files(SS) {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
if {$side eq "layout"} {
    read_db [require $::env(COMPARE_LAYOUT)]
    read_spef [require $::env(COMPARE_PARASITICS)]
    set ::env(VOQ_MODE) func
    set ::env(VOQ_GRADE) $::env(COMPARE_GRADE)
    set ::clock_tree_built 1
    read_sdc constraints/voq_slice.sdc
}

# MODEL SIDE
# The shell has the block's ports under their own names, so the hand-off constraints apply to it
# unchanged. The ports and their directions come from the model.
if {$side eq "model"} {
    set model_file [require $::env(COMPARE_MODEL)]
    read_liberty $model_file
    set channel [open $model_file]
    set text [read $channel]
    close $channel
    set widths [dict create]
    set directions [dict create]
    foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
            dict set widths $base [expr {max($bit + 1, $width)}]
        } else {
            set base $name
            dict set widths $base 0
        }
        dict set directions $base $direction
    }
    if {![dict size $directions]} {
        error "no pins in $model_file"
    }
    set lines [list "module ${design}_shell ([join [dict keys $directions] {, }]);"]
    foreach base [dict keys $directions] {
        set width [dict get $widths $base]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend lines "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $directions] {string cat ".$base" "($base)"}]
    lappend lines "  $design u_block ([join $connections {, }]);" endmodule
    set channel [open $out/shell.v w]
    puts $channel [join $lines \n]
    close $channel
    read_verilog $out/shell.v
    link_design ${design}_shell
    read_sdc [require $::env(COMPARE_CONSTRAINTS)]
}
set_propagated_clock [all_clocks]

# A test case may change the layout after the model was written, to show that the comparison then
# fails.
if {[info exists ::env(COMPARE_CASE)] && $::env(COMPARE_CASE) ne ""} {
    puts "test case: $::env(COMPARE_CASE)"
    source $::env(COMPARE_CASE)
}

# PORT FIGURES
# Every port delay is set to 0, so each figure counts from the clock edge at the input of the clock
# port's driving cell, driving cells and loads included. Setup and hold leave out the clock
# uncertainty.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk rst_n}} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

proc input_figures {port edge} {
    global picoseconds
    set figures {}
    foreach {check bound} {setup max hold min} {
        set path_end [find_timing_paths -${edge}_from $port -path_delay $bound -group_path_count 1]
        if {![llength $path_end]} {
            lappend figures $check ""
            continue
        }
        set arrival [expr {[$path_end data_arrival_time] * $picoseconds}]
        set margin [expr {[$path_end margin] * $picoseconds}]
        set clock [expr {[$path_end target_clk_delay] * $picoseconds}]
        if {$check eq "setup"} {
            lappend figures $check [expr {$arrival + $margin - $clock}]
        } else {
            lappend figures $check [expr {$clock + $margin - $arrival}]
        }
    }
    return $figures
}

proc output_figures {port edge} {
    set figures {}
    foreach {check bound} {late max early min} {
        set arrival [get_property $port arrival_${bound}_$edge]
        lappend figures "clock to output, $check" [expr {$arrival in {"" INF -INF} ? "" : $arrival}]
    }
    return $figures
}

# rst_n is left out. It is asynchronous, and its bound is the constraints' maximum delay.
set interfaces {seg_ lnk_ frm_ sch_ reg_ scan_}
set figures [dict create]
foreach prefix $interfaces {
    foreach port [get_ports -quiet ${prefix}*] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                set values [input_figures $port $edge]
            } else {
                set values [output_figures $port $edge]
            }
            foreach {check value} $values {
                dict set figures [list $prefix $name $edge $check] $value
            }
        }
    }
}

# The model's clock tree figure at a clock slew, from the table of the clock pin. The table is one
# row over the input transition of its template.
proc clock_tree_path {text bound slew} {
    if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> pin]} {
        error "the model has no clock pin"
    }
    set pattern {timing_type : BOUND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\);}
    set pattern [string map [list BOUND $bound] $pattern]
    if {![regexp $pattern $pin -> template values]} {
        error "the model has no ${bound}_clock_tree_path at its clock pin"
    }
    set pattern {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);}
    set pattern [string map [list TEMPLATE $template] $pattern]
    if {![regexp $pattern $text -> index]} {
        error "template $template of the clock tree is not over the input transition alone"
    }
    set index [split $index ,]
    set values [split $values ,]
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# CLOCK INSERTION
# On the layout, the earliest and latest arrival at any register or macro clock pin. The model holds
# the same two figures from its clock pin, without derates, and the top level derates them as its
# own delays, by the constraints' 5%.
if {$side eq "layout"} {
    set clock_pins [all_registers -clock_pins]
    set early [lindex [lsort -real [lmap pin $clock_pins {get_property $pin arrival_min_rise}]] 0]
    set late [lindex [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]] end]
} else {
    set pin [get_pins u_block/clk]
    set at [get_property $pin slew_max_rise]
    set early [expr {[get_property $pin arrival_min_rise] + 0.95 * [clock_tree_path $text min $at]}]
    set late [expr {[get_property $pin arrival_max_rise] + 1.05 * [clock_tree_path $text max $at]}]
}
dict set figures [list clk clk rise "insertion, earliest"] $early
dict set figures [list clk clk rise "insertion, latest"] $late

# The layout side ends here, with its figures written for the model side.
if {$side eq "layout"} {
    set channel [open $out/layout_figures.tcl w]
    puts $channel [list set layout_figures $figures]
    close $channel
    puts "layout figures: [dict size $figures] in $out/layout_figures.tcl"
    exit 0
}
source [require $out/layout_figures.tcl]

# COMPARISON
set rows {}
set untimed 0
set disagree {}
dict for {key layout} $layout_figures {
    if {![dict exists $figures $key]} {
        lappend disagree "[lrange $key 1 end]: not in the model"
        continue
    }
    set model [dict get $figures $key]
    if {$layout eq "" && $model eq ""} {
        incr untimed
    } elseif {$layout eq "" || $model eq ""} {
        lappend disagree "[lrange $key 1 end]: layout '$layout', model '$model'"
    } else {
        lappend rows [list {*}$key $model $layout [expr {$model - $layout}]]
    }
}
foreach key [dict keys $figures] {
    if {![dict exists $layout_figures $key]} {
        lappend disagree "[lrange $key 1 end]: not in the layout"
    }
}

# REPORT
# For each interface the table gives the first port in name order and the port with the largest
# layout figure, for setup at the inputs and the late clock to output. The summary covers every port
# and edge.
proc pick {rows prefix check} {
    set rows [lsearch -all -inline -index 3 -exact [lsearch -all -inline -index 0 -exact $rows $prefix] $check]
    if {![llength $rows]} {
        return {}
    }
    set first [lindex [lsort -dictionary -index 1 $rows] 0]
    set worst [lindex [lsort -real -decreasing -index 5 $rows] 0]
    if {$first eq $worst} {
        return [list $first]
    }
    list $first $worst
}

set format "%-20s %-5s %-22s %8s %8s %7s"
set lines [list [format $format Port Edge Figure Model Layout Diff.]]
foreach prefix [concat $interfaces clk] {
    foreach check {setup {clock to output, late} {insertion, earliest} {insertion, latest}} {
        foreach row [pick $rows $prefix $check] {
            lassign $row prefix name edge check model layout difference
            lappend lines [format $format $name $edge $check [format %.1f $model] [format %.1f $layout] \
                [format %+.1f $difference]]
        }
    }
}

lappend lines ""
set format "%-22s %6s %9s %10s  %s"
lappend lines [format $format "Over every port" Edges "Mean |d|" "Largest d" "at"]
foreach check {setup hold {clock to output, late} {clock to output, early}} {
    set selected [lsearch -all -inline -index 3 -exact $rows $check]
    if {![llength $selected]} {
        error "no port has a $check figure in both the model and the layout"
    }
    set worst [lindex $selected 0]
    set total 0.0
    foreach row $selected {
        set total [expr {$total + abs([lindex $row 6])}]
        if {abs([lindex $row 6]) > abs([lindex $worst 6])} {
            set worst $row
        }
    }
    lappend lines [format $format $check [llength $selected] [format %.1f [expr {$total / [llength $selected]}]] \
        [format %+.1f [lindex $worst 6]] "[lindex $worst 1] [lindex $worst 2]"]
}
lappend lines "$untimed port figures are untimed on both sides."
lappend lines ""
lappend lines "Times in ps at $corner, from the clock edge at the input of the clock port's driving cell, with every"
lappend lines "port delay at 0. Setup and hold leave out the clock uncertainty. Model: the timing model in a"
lappend lines "shell of the block's ports, with the hand-off constraints. Layout: the routed layout with its"
lappend lines "extracted parasitics and the functional constraints. Diff.: model less layout."

set channel [open $out/timing_model.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# VERDICT
# A figure that one side alone times means that the model and the layout disagree on the ports. The
# bound is far below the 25 ps that a clock port's driving cell adds to every arc of a model, and
# above the 4 to 6 ps by which the model's lumped clock pin delays the clock at the top level.
foreach line [lrange $disagree 0 9] {
    puts "timed on one side only: $line"
}
if {[llength $disagree]} {
    error "[llength $disagree] port figures are timed in the model or in the layout only"
}
set bound 10.0
set worst [lindex $rows 0]
foreach row $rows {
    if {abs([lindex $row 6]) > abs([lindex $worst 6])} {
        set worst $row
    }
}
if {abs([lindex $worst 6]) > $bound} {
    error "the model differs from the layout by [format %+.1f [lindex $worst 6]] ps at [join [lrange $worst 1 3]],\
        more than $bound ps"
}
puts "timing model: every figure within $bound ps of the layout"
