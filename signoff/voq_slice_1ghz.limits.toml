kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the 48,000 planned

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # reset input to its synchroniser

# CLOCK
# The 1.0 GHz grade. Uncertainty does not shrink with the period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL
# Each keeps its share of the period, since the neighbours move to the same clock.
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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
# One cell of 512 bits each way every two cycles of 1.0 ns.
[[goal]]
figure = "bench_ingress_gbps"
min = 256.0

[[goal]]
figure = "bench_egress_gbps"
min = 256.0

[[goal]]
figure = "bench_max_grant_to_egress_cycles"
max = 10

[[goal]]
figure = "bench_max_ingress_to_status_cycles"
max = 7

# OUTLINE
# The 900 MHz grade's outline, unchanged.
[[goal]]
figure = "die_area_um2"
max = 70000
