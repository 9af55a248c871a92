include = [
    "signoff/voq_slice_1ghz.limits.toml",
    "signoff/voq_slice_1ghz.power.toml",
    "signoff/voq_slice.common.toml",
    "signoff/voq_slice.views.toml",
]
design = "design_1ghz.json"

# MODES
# The 1.0 GHz grade of the same layout.
[[mode]]
name = "func"
sdc = ["constraints/voq_slice.sdc"]
vars = { VOQ_MODE = "func", VOQ_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.sdc"]
vars = { VOQ_MODE = "shift", VOQ_GRADE = "1ghz" }

# LAYOUT
# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/voq_slice"

[files]
synth = "$layout/synth/voq_slice.v"
def = "$layout/final/voq_slice.def"
gds = "$layout/final/voq_slice.gds"

# SPARE-CELL RESERVE
# Every functional path keeps 70 ps at SS, the time that a metal-only change through the spare cells
# may spend (plan, Spare cells).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070

# POWER AND AREA
# Release 2.0's bound of 21.806 mW less macros at 900 MHz, scaled by the clock to the 1.0 GHz workload,
# and release 2.0's cell area.
[[goal]]
figure = "power_less_macros_mw"
value = "power_mw - macro_power_mw"
max = 24.23

[[goal]]
figure = "cell_area_um2"
max = 6125
