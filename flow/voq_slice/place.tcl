source flow/voq_slice/setup.tcl
source flow/lib/scan.tcl
open_stage scan

# GLOBAL PLACEMENT
# Most of the core is macros, and the logic strip is far from full, so the density target only keeps
# related logic together.
global_placement -timing_driven -routability_driven -density 0.55
save_stage global_place

# SCAN CHAINS
stitch_scan_chains 16 scan_in scan_out

# DETAILED PLACEMENT AND REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

check_supplies
save_stage place
report_stage place
