include = [
    "signoff/voq_slice.limits.toml",
    "signoff/voq_slice.power.toml",
    "signoff/voq_slice.common.toml",
    "signoff/voq_slice.views.toml",
]
design = "design.json"

# MODES
# The 900 MHz grade.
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
layout = "build/voq_slice"

[files]
synth = "$layout/synth/voq_slice.v"
def = "$layout/final/voq_slice.def"
gds = "$layout/final/voq_slice.gds"

# TARGETS OF THE POWER RECOVERY
# Release 1.3, the ECO on release 1.2's layout, drew 24.229 mW less macros at the workload (runs/21)
# and had 6,125 um2 of standard cells. Release 2.0 draws at most 90% of that and has no more cells.
[[goal]]
figure = "power_less_macros_mw"
value = "power_mw - macro_power_mw"
max = 21.806

[[goal]]
figure = "cell_area_um2"
max = 6125

# FAULTS OF THE INGRESS PAUSE
# Each puts a fault into the pause logic, and the bench must fail on it.
[[fault]]
name = "pause_ready_term"
build = "patch -s -p1 < tests/cases/pause_fault_a_ready_term.patch"
fails = "bench"

[[fault]]
name = "pause_inside_cell"
build = "patch -s -p1 < tests/cases/pause_fault_b_inside_cell.patch"
fails = "bench"

[[fault]]
name = "pause_reset_lost"
build = "patch -s -p1 < tests/cases/pause_fault_c_reset_lost.patch"
fails = "bench"

[[fault]]
name = "pause_read_back"
build = "patch -s -p1 < tests/cases/pause_fault_d_read_back.patch"
fails = "bench"

[[fault]]
name = "pause_late_edge"
build = "patch -s -p1 < tests/cases/pause_fault_e_late_edge.patch"
fails = "bench"

[[fault]]
name = "busy_without_discard"
build = "patch -s -p1 < tests/cases/pause_fault_f_busy_discard.patch"
fails = "bench"

[[fault]]
name = "busy_stuck"
build = "patch -s -p1 < tests/cases/pause_fault_g_busy_stuck.patch"
fails = "bench"

# FAULT OF THE CREDIT COUNT
# The count counts credits returned before the first CREDITS write after a reset, as before release
# 5.1, and the bench's resets run must fail on it.
[[fault]]
name = "credits_before_write"
build = "patch -s -p1 < tests/cases/credits_before_write.patch"
fails = "bench"
