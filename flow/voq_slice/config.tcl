set design voq_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# SOURCES
# The queue-state wrapper has one body for each level, and each level reads its own.
set rtl_files [lsort [glob rtl/*.sv]]

# MACROS
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set queue_state_master fakeregfile_128x64

# Instance names of the layout start with this prefix, which is empty where the slice is the top.
set slice_prefix ""

# OUTLINE
# The specification wants the die about 2.5 times as wide as it is tall and at most 70,000 um2. The
# taller the die, the more east-west tracks the logic strip keeps, so the core is the tallest that a die
# aspect of at least 2.45 allows within that area on the site grid and the rows: 618 rows and 7,629
# sites, a die of 414.13 by 169.02 um (plan, Outline at 2.5:1). The added width goes to the channels
# named, in the shares given.
set core_rows 618
set core_sites 7629
set die_area_limit 70000.0
set added_shares {station1 0.5 station2 0.5}

# The link pair stands west of the centre and the queue-state pair east of it.
set pair_offsets {link -78.0 qstate 78.0}

# TIMING
# The layout is implemented against the 1.0 GHz grade, so the 900 MHz grade gains margin on the same
# layout. Setup repair aims at this slack in picoseconds at SS, the time that a metal-only change
# through the spare cells may spend on any path (plan, Spare cells).
set layout_grade 1ghz
set setup_reserve 70

# CLOCK TREE
# The placement estimate overstates the clock wire to each descriptor macro, so the macro branch aims
# those macros this many picoseconds later (flow/voq_slice/cts.tcl).
set desc_clock_error 24.0

# DERIVATIVE
# The 64-destination part is built by the same scripts from the settings of its own file, which
# replace those above where the parts differ.
if {[info exists ::env(VOQ_LEVEL)] && $::env(VOQ_LEVEL) ne $design} {
    source flow/$::env(VOQ_LEVEL)/config.tcl
}

# Results go to build/DESIGN, or to the folder that FLOW_BUILD names, such as an ECO's.
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is allowed for up to a quarter of the cells.
set vt_flavours {LVT SLVT}

foreach corner {SS FF} {
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }

    # The SRAM views are typical only and serve both corners. They come last, since the first file
    # sets the time unit.
    foreach master $sram_masters {
        lappend files $lib_dir/$master.lib
    }
    set liberty_files($corner) $files
}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
lappend lef_files $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
lappend lef_files $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    lappend lef_files $lef_dir/$master.lef
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin. SDF cells come in by the scan swap only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}

# HOLD CELLS
# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 in LVT, which the pattern above keeps out
# of all else. Their delay tables rise with load and slew at SS, TT and FF alike, and HB4xp67 gives
# twice the delay of a BUFx2 at the fast corner (34 against 16 ps) for the area of a BUFx4.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Global routing holds back a share of each layer for the detailed router: much on M2 and M3, where the
# cells' pins are reached, little on the upper layers that carry the buses. The placer would read these
# too, so only the routing stages set them.
set routing_adjustments {M2 0.30 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.10}

set threads 8
