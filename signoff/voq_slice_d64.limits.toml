kind = "block"
kit = "asap7"
cells = 70000                      # ceiling: twice the 35,000 planned at 64 destinations

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # reset input to its synchroniser

# CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVE AND LOAD
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ingress_gbps"
min = 230.0

[[goal]]
figure = "bench_egress_gbps"
min = 230.0

[[goal]]
figure = "bench_max_grant_to_egress_cycles"
max = 10

[[goal]]
figure = "bench_max_ingress_to_status_cycles"
max = 7

# OUTLINE
# 50% utilisation at die aspect 2.45: 27,587 um2 of macros and up to 6,232 um2 of cells and taps
# (about 5,800 planned) over a core of 613 rows by 7,568 sites, with its 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 69000
