set design voq_slice
# Results go to build/voq_slice, or to the folder that FLOW_BUILD names, such as an ECO's.
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is allowed for up to a quarter of the cells.
set vt_flavours {LVT SLVT}
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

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

# SETUP RESERVE
# Setup repair aims at this slack in picoseconds at SS and 1.0 GHz, the time that a metal-only change
# through the spare cells may spend on any path (plan, Spare cells).
set setup_reserve 70

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Global routing holds back a share of each layer for the detailed router: much on M2 and M3, where the
# cells' pins are reached, little on the upper layers that carry the buses. The placer would read these
# too, so only the routing stages set them.
set routing_adjustments {M2 0.30 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.10}

set threads 8
