# SIMULATOR
# Four-state simulation. $(1) is the top module. Design files without a time unit take the bench's.
check_simulate = poppy sim --timescale 1ns/1ps --seed 1 --top $(1)

# Activity of the bench's dut written as SAIF: $(1) file, $(2) start and $(3) end of the window in ps.
# The run is cut at the end of the window.
check_activity = --activity $(1) --activity-scope voq_tb.dut --activity-from $(2) -timeout $(3)

# LAYOUT TOOL
# Runs a Tcl script of the checks and exits with its status.
CHECK_LAYOUT_TOOL := laypnr -no_splash -exit
