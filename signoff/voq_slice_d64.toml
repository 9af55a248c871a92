include = [
    "signoff/voq_slice_d64.limits.toml",
    "signoff/voq_slice_d64.power.toml",
    "signoff/voq_slice.common.toml",
]
design = "design_d64.json"

# MODES
# The 64-destination part has one grade, 900 MHz, and the base's constraints.
[[mode]]
name = "func"
sdc = ["constraints/voq_slice.sdc"]
vars = { VOQ_MODE = "func", VOQ_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.sdc"]
vars = { VOQ_MODE = "shift", VOQ_GRADE = "900mhz" }

# LAYOUT
# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/voq_slice_d64"

[files]
synth = "$layout/synth/voq_slice_d64.v"
def = "$layout/final/voq_slice_d64.def"
gds = "$layout/final/voq_slice_d64.gds"

# QUEUE-STATE MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SPARE-CELL RESERVE
# Every functional path keeps 70 ps at SS, the time that a metal-only change through the spare cells
# may spend (plan, Spare cells).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070

# POWER AND AREA
# The base's bounds at 900 MHz: release 2.0's power less macros at the workload and its cell area.
[[goal]]
figure = "power_less_macros_mw"
value = "power_mw - macro_power_mw"
max = 21.806

[[goal]]
figure = "cell_area_um2"
max = 6125

# HAND-OFF VIEWS
# The committed abstract and timing models equal those that make views builds from the final layout.
[[rebuilt]]
committed = "views/voq_slice_d64.lef"
built = "build/voq_slice_d64/views/voq_slice_d64.lef"

[[rebuilt]]
committed = "views/voq_slice_d64_SS.lib"
built = "build/voq_slice_d64/views/voq_slice_d64_SS.lib"

[[rebuilt]]
committed = "views/voq_slice_d64_TT.lib"
built = "build/voq_slice_d64/views/voq_slice_d64_TT.lib"

[[rebuilt]]
committed = "views/voq_slice_d64_FF.lib"
built = "build/voq_slice_d64/views/voq_slice_d64_FF.lib"
