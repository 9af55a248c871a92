source flow/voq_slice/config.tcl
set_thread_count 4

# The script runs twice for the timing model. The layout side times the routed layout and writes its
# figures. The model side times the timing model as the top level will, inside a shell of the block's
# ports with the hand-off constraints, and prints both side by side.
# It runs twice more for each grade's hand-off constraints. The project side times the routed layout
# under the project's constraints and writes each port's worst slack. The delivered side times the
# delivered netlist with its parasitics and the delivered constraints, and compares the two.
set side $::env(COMPARE_SIDE)
if {$side ni {layout model project delivered}} {
    error "COMPARE_SIDE is '$side', expected layout, model, project or delivered"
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
if {$side in {layout project}} {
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

    # The port budgets count from a register clock pin, which the shell does not have. They are read
    # from the clock edge here, and every port delay but the reset's is set to 0 below.
    set channel [open [require $::env(COMPARE_CONSTRAINTS)]]
    set constraints [read $channel]
    close $channel
    set constraints [regsub -all -line {^set \w+ \[get_pins .*$} $constraints ""]
    set constraints [regsub -all { -reference_pin \$\w+} $constraints ""]
    set channel [open $out/shell.sdc w]
    puts -nonewline $channel $constraints
    close $channel
    read_sdc $out/shell.sdc
}

# DELIVERED SIDE
# The delivered netlist is read as an integrator reads it. A reference pin that the netlist does not
# hold stops read_sdc.
if {$side eq "delivered"} {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog [require $::env(COMPARE_NETLIST)]
    link_design $design
    read_spef [require $::env(COMPARE_PARASITICS)]
    read_sdc [require $::env(COMPARE_CONSTRAINTS)]
}
set_propagated_clock [all_clocks]

# PORT BUDGETS
# Each port's worst setup and hold slack under the constraints as read, with the port delays that
# they give. The parasitics must reach the same drivers on both sides, so the count of drivers
# without them is compared too.
proc port_slack {port bound} {
    global picoseconds
    if {[get_property $port direction] eq "input"} {
        set path_ends [find_timing_paths -from $port -path_delay $bound -group_path_count 1]
    } else {
        set path_ends [find_timing_paths -to $port -path_delay $bound -group_path_count 1]
    }
    if {![llength $path_ends]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap path_end $path_ends {expr {[$path_end slack] * $picoseconds}}]
}

# The row of {port direction check delivered project difference} with the largest difference
proc largest {rows} {
    set worst [lindex $rows 0]
    foreach row $rows {
        if {abs([lindex $row 5]) > abs([lindex $worst 5])} {
            set worst $row
        }
    }
    return $worst
}

if {$side in {project delivered}} {
    set budget_figures [dict create]
    with_output_to_variable annotation {report_parasitic_annotation}
    foreach kind {unannotated "partially unannotated"} {
        if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
            error "no count of $kind drivers in: $annotation"
        }
        dict set budget_figures [list parasitics $kind] $count
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name ne "clk"} {
            dict set budget_figures [list $name $direction setup] [port_slack $port max]
            dict set budget_figures [list $name $direction hold] [port_slack $port min]
        }
    }

    set channel [open $out/${side}_figures.tcl w]
    puts $channel [list set ${side}_figures $budget_figures]
    close $channel
    puts "$side figures: [dict size $budget_figures] in $out/${side}_figures.tcl"
    if {$side eq "project"} {
        exit 0
    }
    source [require $out/project_figures.tcl]

    # COMPARISON
    set disagree {}
    set untimed {}
    set rows {}
    dict for {key project} $project_figures {
        if {![dict exists $budget_figures $key]} {
            lappend disagree "[join $key]: not in the delivered netlist"
            continue
        }
        set delivered [dict get $budget_figures $key]
        if {[lindex $key 0] eq "parasitics"} {
            if {$delivered != $project} {
                lappend disagree "[lindex $key 1] drivers: $project on the layout, $delivered on the netlist"
            }
        } elseif {$project eq "" && $delivered eq ""} {
            lappend untimed [join $key]
        } elseif {$project eq "" || $delivered eq ""} {
            lappend disagree "[join $key]: project '$project', delivered '$delivered'"
        } else {
            lappend rows [list {*}$key $delivered $project [expr {$delivered - $project}]]
        }
    }
    foreach key [dict keys $budget_figures] {
        if {![dict exists $project_figures $key]} {
            lappend disagree "[join $key]: not in the layout"
        }
    }
    if {![llength $rows]} {
        error "no port is timed on both sides"
    }

    # REPORT
    # For the inputs and the outputs of each interface, the worst slack of each check on either side
    # and the port with the largest difference.
    set format "%-9s %-7s %-6s %5s %10s %9s %8s  %s"
    set lines [list [format $format Interface Ports Check Count Delivered Project Diff. at]]
    foreach prefix {seg_ lnk_ frm_ sch_ reg_ scan_ rst_n} {
        foreach direction {input output} {
            foreach check {setup hold} {
                set selected [lsearch -all -inline -glob -index 0 $rows $prefix*]
                set selected [lsearch -all -inline -exact -index 1 $selected $direction]
                set selected [lsearch -all -inline -exact -index 2 $selected $check]
                if {![llength $selected]} {
                    continue
                }
                set delivered [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 3}]]
                set project [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 4}]]
                set worst [largest $selected]
                lappend lines [format $format $prefix ${direction}s $check [llength $selected] \
                    [format %.1f $delivered] [format %.1f $project] [format %+.1f [lindex $worst 5]] \
                    [lindex $worst 0]]
            }
        }
    }
    set worst [largest $rows]
    lappend lines ""
    lappend lines "Largest difference [format %+.2f [lindex $worst 5]] ps, at [lindex $worst 0] [lindex $worst 2]."
    lappend lines "[llength $rows] port figures timed on both sides, [llength $untimed] untimed on both."
    if {[llength $untimed]} {
        lappend lines "Untimed: [join [lsort -dictionary -unique [lmap item $untimed {lindex $item 0}]] {, }]."
    }
    lappend lines "[dict get $budget_figures {parasitics unannotated}] drivers without parasitics on both sides."
    lappend lines ""
    lappend lines "Worst slack in ps at $corner of the $::env(COMPARE_GRADE) grade. Delivered: the delivered netlist"
    lappend lines "with its parasitics and the delivered constraints. Project: the routed layout with the same"
    lappend lines "parasitics and the project's functional constraints, as sign-off times it. Diff.: delivered"
    lappend lines "less project."
    set channel [open $out/budgets.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]

    # VERDICT
    # The two sides read the same parasitics in the same timer, and the delivered constraints name the
    # register that the project's choose at this corner, so only rounding can part them.
    foreach line [lrange $disagree 0 9] {
        puts "differs: $line"
    }
    if {[llength $disagree]} {
        error "[llength $disagree] port figures or parasitic counts differ in kind between the two sides"
    }
    set bound 1.0
    if {abs([lindex $worst 5]) > $bound} {
        error "the delivered constraints time [lindex $worst 0] [lindex $worst 2] [format %+.1f [lindex $worst 5]] ps\
            off the project's, more than $bound ps"
    }
    puts "port budgets: every port's worst slack within $bound ps of the project's constraints"
    exit 0
}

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
