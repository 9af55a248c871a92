source flow/voq_slice/setup.tcl
open_stage place

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
report_clock_skew

# The port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands.
set ::clock_tree_built 1
apply_settings
estimate_parasitics -placement

# REPAIR
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
check_placement

check_supplies
save_stage cts
report_stage cts
report_clock_skew
