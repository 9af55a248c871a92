set design voq_slice_d64

# SOURCES
# The derivative reads the 64-word queue-state wrapper and its own top in place of the base's.
set rtl_files [lsort [concat [lsearch -all -inline -not [glob rtl/*.sv] rtl/voq_qstate_rf.sv] [glob rtl/d64/*.sv]]]

# MACROS
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set queue_state_master fakeregfile_64x64
set slice_prefix u_slice.

# OUTLINE
set core_rows 604
set core_sites 7462
set die_area_limit 69000.0
set added_shares {station1 0.5 station2 0.5}
set pair_offsets {link -78.0 qstate 78.0}

# TIMING
# The part has one grade, 900 MHz, and keeps the base's spare-cell reserve at it.
set layout_grade 900mhz
set setup_reserve 70

# CLOCK TREE
# On the first layout the descriptor macros' extracted leads came 2 to 12 ps under their estimates
# corrected by the base's 24 ps, 6.4 ps under on average (runs/37).
set desc_clock_error 17.6
