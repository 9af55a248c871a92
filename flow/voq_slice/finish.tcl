source flow/voq_slice/config.tcl

set source_database $::env(FINISH_DATABASE)
read_db $source_database
set block [ord::get_db_block]

# FILL
# Every row is filled, so each n-well runs unbroken between its taps. Decap cells take most of the
# gaps and plain fillers the rest, which keeps the fill near 130,000 cells instead of a million. Each
# gap takes fill of its neighbours' threshold voltage.
set fill_masters {}
foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${size}_ASAP7_75t_$tag
    }
}
filler_placement $fill_masters
check_placement

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set taps 0
set fill_cells 0
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getType] {
        CORE_WELLTAP {
            incr taps
        }
        CORE_SPACER {
            incr fill_cells
        }
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
        }
    }
}
if {$taps == 0} {
    error "$source_database has no tap cells"
}
puts "fill: $fill_cells fill cells, $taps taps kept"

# RESULTS
# No parasitics are extracted in this session, since extraction drops the router's patches from the
# database. The views extract them from the written database.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# Taps and fill have no function, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final_dir/$design.v

# The GDS merge names its LEF files in the technology file, which it reads relative to the DEF.
set channel [open $final_dir/lef_files.txt w]
puts $channel [join $lef_files \n]
close $channel
