source flow/voq_slice/config.tcl

# LAYOUT INPUT
# A database of the layout tool is read as it is. A DEF also needs the technology and cell LEF files.
proc open_layout {path} {
    global lef_files
    if {$path eq "" || ![file exists $path]} {
        error "no layout at '$path'"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $path
    }
    puts "layout: $path"
}

# A test case may change the layout before the check runs, to show that the check then fails.
proc apply_case {} {
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        puts "test case: $::env(CHECK_CASE)"
        source $::env(CHECK_CASE)
    }
}

proc check_output {name} {
    set path $::env(CHECK_OUT)/$name
    file mkdir [file dirname $path]
    return $path
}

# CLOCK NETWORK
# The clock network is followed from the clock port through buffers, inverters and clock gates.
# It counts as a built tree once no clock net drives more than a cluster of sinks.
set clock_tree_fanout 100

proc clock_network {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "the layout has no clock port clk"
    }
    set nets [list [$port getNet]]
    set network [dict create nets {} buffers {} gates {} sinks {} fanout 0]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        dict lappend network nets $net
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            if {[$term isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                dict lappend network buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK"} {
                dict lappend network gates $inst
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                dict lappend network sinks $term
            }
        }
        dict set network fanout [expr {max([dict get $network fanout], $loads)}]
    }
    return $network
}

proc clock_tree_built {} {
    global clock_tree_fanout
    set network [clock_network]
    return [expr {[llength [dict get $network buffers]] > 0 && [dict get $network fanout] <= $clock_tree_fanout}]
}

# PARASITICS
# Extracted parasitics written beside the database come first. Without them, a routed layout is
# extracted and an unrouted one is estimated from placement.
proc layout_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc load_parasitics {layout} {
    global platform_dir
    set spef [file rootname $layout].spef
    if {[file exists $spef]} {
        read_spef $spef
        return "extracted ([file tail $spef])"
    }
    if {[layout_routed]} {
        # Without -for_timing the extraction reaches the database only, and the timer would see no wire.
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
        return "extracted from the routed wires"
    }
    estimate_parasitics -placement
    return "estimated from placement"
}
