# SIMULATOR
# Four-state simulation. $(1) is the top module. Design files without a time unit take the bench's, and
# every run takes the level's defines.
check_simulate = poppy sim --timescale 1ns/1ps --seed 1 --top $(1)$(foreach define,$(CHECKS_DEFINES), +define+$(define))

# Activity of the bench's dut written as SAIF: $(1) file, $(2) start and $(3) end of the window in ps.
# The run is cut at the end of the window.
check_activity = --activity $(1) --activity-scope voq_tb.dut --activity-from $(2) -timeout $(3)

# Run with delays from SDF: $(1) top, $(2) delay set (min or max), $(3) SDF file, $(4) list of
# violations. Wire delays to the dut's output ports are annotated too. Timing checks only report and
# leave the exit status alone, so the summary below counts them.
check_simulate_sdf = $(call check_simulate,$(1)) --threads 4 --build-threads 4 \
	-sdf $(2):voq_tb.dut=$(3) -sdf_port_wires -tchk_report $(4)

# The annotation and timing-check figures of such a run, as patterns for scripts/latency_sdf.py.
check_sdf_summary = \
	--pattern 'sdf_cells=^\[sdf\] .*: cells [0-9]+/([0-9]+) matched' \
	--pattern 'sdf_cells_matched=^\[sdf\] .*: cells ([0-9]+)/[0-9]+ matched' \
	--pattern 'sdf_cells_not_found=^\[sdf\] .*: cells [0-9]+/[0-9]+ matched \(([0-9]+) not found' \
	--pattern 'sdf_cell_type_mismatches=^\[sdf\] .* not found, ([0-9]+) CELLTYPE mismatch' \
	--pattern 'path_delays=^\[sdf\] .*; IOPATH ([0-9]+) \(' \
	--pattern 'path_delays_applied=^\[sdf\] .*; IOPATH [0-9]+ \(([0-9]+) applied\)' \
	--pattern 'wire_delays=^\[sdf\] .*; INTERCONNECT/PORT ([0-9]+) \(' \
	--pattern 'wire_delays_applied=^\[sdf\] .*; INTERCONNECT/PORT [0-9]+ \(([0-9]+) applied,' \
	--pattern 'wire_delays_unresolved=^\[sdf\] .*; INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, ([0-9]+) unresolved\)' \
	--pattern 'timing_checks=^\[sdf\] .*; TIMINGCHECK ([0-9]+) \(' \
	--pattern 'timing_checks_applied=^\[sdf\] .*; TIMINGCHECK [0-9]+ \(([0-9]+) applied\)' \
	--pattern 'skipped=^\[sdf\] .*; skipped constructs ([0-9]+);' \
	--pattern 'parse_errors=^\[sdf\] .*; parse errors ([0-9]+);' \
	--pattern 'macros=^\[sdf\] .*; macro shells: [0-9]+/([0-9]+) matched' \
	--pattern 'macros_matched=^\[sdf\] .*; macro shells: ([0-9]+)/[0-9]+ matched' \
	--pattern 'violations=^\[tchk\] timing checks .*: ([0-9]+) violation'

# LAYOUT TOOL
# Runs a Tcl script of the checks and exits with its status.
CHECK_LAYOUT_TOOL := laypnr -no_splash -exit

# ROUTE START
# Lines of the layout tool's stage logs that scripts/route_start.py reads: the end of any command,
# the end of a global route, the start of detailed routing, the count of gcell edges over their
# adjusted capacity, the warning that a route stored no such excess, any message of the global router,
# and the messages of it that say nothing of excesses: the start of an incremental reroute, and the
# set-up, resource, iteration, congestion-table and summary lines of a full route, which the route
# stage runs again where an incremental update leaves an excess. An iteration's overflow line is not
# the route's result: a route that ends over capacity says so in the excess line. The
# bad input of route-start-fault is an excerpt of such a log; that of route-start-silent-fault is a
# route stage's log from the clock-lead trial of 2026-12-26, whose routes left no excess and which the
# flow's statement of the markers did not yet follow.
route_start_patterns = --command '^\[INFO LPN-0001\] [a-z_]+:' --global '^\[INFO LPN-0001\] global_route:' \
	--detailed '^\[INFO DRT-0194\]' --excess '^\[INFO GRT-9010\] ([0-9]+) gcell edges' \
	--clean '^\[WARNING GRT-1279\] This global route stored no congestion markers' \
	--message '^\[[A-Z]+ GRT-[0-9]+\]' --known '^\[INFO GRT-0752\] Incremental routing' \
	--known '^\[INFO GRT-(0001|0002|0003|0004|0014|0018|0019|0020|0021|0022|0023|0053|0088|0096|0101|0102|0111|0303|9011|9038)\] '
ROUTE_START_FAULT_LOG := tools/cases/route_start_excess.log
ROUTE_START_SILENT_LOG := tools/cases/route_start_silent.log
