ifndef CHECK_LAYOUT_TOOL
include tools/checks.mk
endif

export FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := build/checks$(LEVEL_SUFFIX)
CHECKS_LAYOUTS ?= $(FLOW_BUILD)
CHECKS_RTL := $(FLOW_RTL)

# MODELS AND DEFINES
# Each level simulates the models of its own macros beside the clock gate's. The bench and the
# checks' own benches take the level's defines from its design file, which names the derivative's
# size.
CHECKS_MACROS := $(shell echo 'source $(FLOW_SCRIPTS)/config.tcl; puts $$sram_masters' | \
	FLOW_HOME=$(FLOW_HOME) VOQ_LEVEL=$(LEVEL) tclsh)
CHECKS_MACRO_MODELS := $(sort macros/ICGx1_ASAP7_75t_L.sv $(addprefix macros/,$(addsuffix .sv,$(CHECKS_MACROS))))
CHECKS_DESIGN_FILE := design$(LEVEL_SUFFIX).json
CHECKS_DEFINES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"].get("defines", []))' \
	$(CHECKS_DESIGN_FILE))

# LAYOUT STAGES
# A check takes the latest of its stages that exists, unless its variable names a database.
checks_latest = $(firstword $(foreach stage,$(1),$(wildcard $(CHECKS_LAYOUTS)/$(stage)/$(FLOW_DESIGN).odb)))
SLVT_LAYOUT ?= $(call checks_latest,final route cts groute place)
SCAN_LAYOUT ?= $(call checks_latest,final route cts groute place)
BUS_LAYOUT ?= $(call checks_latest,final eco route)
CLOCK_LAYOUT ?= $(call checks_latest,final route cts)
SCAN_NETLIST ?=
POWER_NETLIST ?= $(CHECKS_LAYOUTS)/synth/$(FLOW_DESIGN).v
RESET_X_NETLIST ?= $(CHECKS_LAYOUTS)/synth/$(FLOW_DESIGN).v

.PHONY: checks reset-x reset-x-fault slvt-share slvt-share-fault power-estimate power-estimate-fault \
	scan-shift scan-shift-fault bus-plan bus-plan-fault bus-summary clock-report clock-report-fault \
	clock-report-window-fault

checks: reset-x slvt-share scan-shift bus-plan

# A fault target passes when its check fails on the bad input with the message given, and fails
# when the check passes or stops for another reason.
define checks_expect_failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then \
		tail -20 $(1); echo "the check passed a bad input"; exit 1; \
	elif grep -q -e '$(3)' $(1); then \
		grep -e '$(3)' $(1) | head -5; echo "the check rejected the bad input, as it must"; \
	else \
		tail -20 $(1); echo "the check stopped for another reason than the bad input"; exit 1; \
	fi
endef

# CELL MODELS
# Gate-level runs take the cells' functions from the kit's Liberty files. Clock gates have none
# there, so every size of clock gate in a netlist gets the project's model under its own name.
CHECKS_LIBERTY := $(sort $(foreach vt,LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

$(CHECKS_BUILD)/cells/cells.v: $(CHECKS_LIBERTY)
	@mkdir -p $(@D)
	@test -n "$(CHECKS_LIBERTY)" || { echo "no Liberty files of the kit in $(FLOW_HOME)"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
		-p "$(foreach file,$^,read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@"

checks_clock_gates = grep -o '\bICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*\b' $(1) | sort -u | \
	grep -v '^ICGx1_ASAP7_75t_L$$' | while read master; do \
		sed "s/ICGx1_ASAP7_75t_L/$$master/" macros/ICGx1_ASAP7_75t_L.sv; \
	done > $(2)

# RESET-X
# The four-state reset run on the RTL and on the synthesized netlist.
RESET_X_DIR := $(CHECKS_BUILD)/reset_x

reset-x: $(CHECKS_BUILD)/cells/cells.v
	@mkdir -p $(RESET_X_DIR)
	$(call check_simulate,reset_x_tb) $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) tests/reset_x_tb.sv \
		> $(RESET_X_DIR)/rtl.log 2>&1 || { tail -30 $(RESET_X_DIR)/rtl.log; exit 1; }
	@grep "^reset-x" $(RESET_X_DIR)/rtl.log
	@test -f $(RESET_X_NETLIST) || { echo "no netlist $(RESET_X_NETLIST)"; exit 1; }
	@$(call checks_clock_gates,$(RESET_X_NETLIST),$(RESET_X_DIR)/clock_gates.v)
	$(call check_simulate,reset_x_tb) $< $(RESET_X_DIR)/clock_gates.v $(CHECKS_MACRO_MODELS) \
		$(RESET_X_NETLIST) tests/reset_x_tb.sv \
		> $(RESET_X_DIR)/netlist.log 2>&1 || { tail -30 $(RESET_X_DIR)/netlist.log; exit 1; }
	@grep "^reset-x" $(RESET_X_DIR)/netlist.log

# The RTL with one reset taken out, from the patch among the test cases. The run reads the copies of
# the level's own files.
reset-x-fault:
	@rm -rf $(RESET_X_DIR)/fault
	@mkdir -p $(RESET_X_DIR)/fault
	@cp -r rtl $(RESET_X_DIR)/fault/
	patch -s -p1 -d $(RESET_X_DIR)/fault < tests/cases/reset_x_lost_reset.patch
	$(call checks_expect_failure,$(RESET_X_DIR)/fault/run.log,\
		$(call check_simulate,reset_x_tb) $(CHECKS_MACRO_MODELS) $(addprefix $(RESET_X_DIR)/fault/,$(CHECKS_RTL)) \
		tests/reset_x_tb.sv,control outputs unknown after reset)

# SLVT SHARE
SLVT_DIR := $(CHECKS_BUILD)/slvt

slvt-share:
	CHECK_LAYOUT=$(SLVT_LAYOUT) CHECK_OUT=$(SLVT_DIR) $(CHECK_LAYOUT_TOOL) scripts/slvt_share.tcl

slvt-share-fault:
	$(call checks_expect_failure,$(SLVT_DIR)/fault.log,\
		CHECK_LAYOUT=$(SLVT_LAYOUT) CHECK_OUT=$(SLVT_DIR)/fault CHECK_CASE=tests/cases/slvt_share_excess.tcl \
		$(CHECK_LAYOUT_TOOL) scripts/slvt_share.tcl,above the specification)

# POWER ESTIMATE
# The workload runs first on the RTL to find its measured window, then on the netlist, whose
# activity in that window is written for the power report. Each grade has its own folder, with the
# bench at the grade's period.
POWER_DIR := $(CHECKS_BUILD)/power
POWER_ESTIMATES := $(addprefix power-estimate-,$(GRADES))

$(POWER_DIR)/%/window.txt: $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) tb/bench.f $(shell cat tb/bench.f)
	@test -n "$(grade_period_ns_$*)" || { echo "no period for the grade '$*'"; exit 1; }
	@mkdir -p $(@D)
	-$(call check_simulate,voq_tb) $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) -f tb/bench.f +test=workload \
		+period_ns=$(grade_period_ns_$*) > $(@D)/workload_rtl.log 2>&1
	@grep -h "^BENCH\|^summary" $(@D)/workload_rtl.log || true
	python3 scripts/workload_window.py $(@D)/workload_rtl.log $@ --period-ns $(grade_period_ns_$*)

$(POWER_DIR)/%/workload.saif: $(POWER_DIR)/%/window.txt $(CHECKS_BUILD)/cells/cells.v $(POWER_NETLIST)
	@$(call checks_clock_gates,$(POWER_NETLIST),$(@D)/clock_gates.v)
	-$(call check_simulate,voq_tb) $(CHECKS_BUILD)/cells/cells.v $(@D)/clock_gates.v $(CHECKS_MACRO_MODELS) \
		$(POWER_NETLIST) -f tb/bench.f +test=workload +period_ns=$(grade_period_ns_$*) \
		$(call check_activity,$@.new,$(word 1,$(file <$<)),$(word 2,$(file <$<))) \
		> $(@D)/workload_netlist.log 2>&1
	python3 scripts/workload_window.py $(@D)/workload_netlist.log $(@D)/window_netlist.txt \
		--period-ns $(grade_period_ns_$*) --reference $(@D)/workload_rtl.log
	mv $@.new $@

.PHONY: $(POWER_ESTIMATES)
power-estimate: $(POWER_ESTIMATES)

$(POWER_ESTIMATES): power-estimate-%: $(POWER_DIR)/%/workload.saif
	CHECK_NETLIST=$(POWER_NETLIST) CHECK_ACTIVITY=$< CHECK_GRADE=$* CHECK_OUT=$(POWER_DIR)/$* \
		$(CHECK_LAYOUT_TOOL) scripts/power_estimate.tcl

# Power less macros of a placed or routed layout at each grade, with the workload's activity of the
# synthesized netlist, for trials before sign-off.
POWER_STAGE_LAYOUT ?= $(call checks_latest,cts place)
POWER_STAGES := $(addprefix power-stage-,$(GRADES))

.PHONY: power-stage $(POWER_STAGES)
power-stage: $(POWER_STAGES)

$(POWER_STAGES): power-stage-%: $(POWER_DIR)/%/workload.saif
	@test -n "$(POWER_STAGE_LAYOUT)" || { echo "no placed layout under $(CHECKS_LAYOUTS)"; exit 1; }
	CHECK_LAYOUT=$(POWER_STAGE_LAYOUT) CHECK_ACTIVITY=$< CHECK_GRADE=$* CHECK_OUT=$(POWER_DIR)/$*/stage \
		$(CHECK_LAYOUT_TOOL) scripts/power_stage.tcl

# Activity written for the RTL's hierarchy does not fit the flat netlist.
power-estimate-fault:
	$(call checks_expect_failure,$(POWER_DIR)/fault.log,\
		CHECK_NETLIST=$(POWER_NETLIST) CHECK_ACTIVITY=tests/cases/power_rtl_activity.saif CHECK_GRADE=$(LAYOUT_GRADE) \
		CHECK_OUT=$(POWER_DIR)/fault $(CHECK_LAYOUT_TOOL) scripts/power_estimate.tcl,macro pins have no activity)

# SCAN SHIFT
# The netlist is written from the layout, unless SCAN_NETLIST names one. Chains are traced in it,
# and the shift run checks every chain against its trace.
SCAN_DIR := $(CHECKS_BUILD)/scan

define checks_scan_shift
	@mkdir -p $(1)
	$(if $(and $(SCAN_NETLIST),$(if $(2),,yes)),\
		cp $(SCAN_NETLIST) $(1)/$(FLOW_DESIGN).v,\
		CHECK_LAYOUT=$(SCAN_LAYOUT) CHECK_OUT=$(1) CHECK_NETLIST_NAME=$(FLOW_DESIGN).v CHECK_CASE=$(2) \
		$(CHECK_LAYOUT_TOOL) scripts/write_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; })
	@$(call checks_clock_gates,$(1)/$(FLOW_DESIGN).v,$(1)/clock_gates.v)
	python3 scripts/scan_chains.py $(1)/$(FLOW_DESIGN).v --models $(CHECKS_BUILD)/cells/cells.v \
		$(1)/clock_gates.v $(CHECKS_MACRO_MODELS) --table $(1)/chains.txt --plusargs $(1)/chains.f
endef

scan-shift: $(CHECKS_BUILD)/cells/cells.v
	$(call checks_scan_shift,$(SCAN_DIR),)
	$(call check_simulate,scan_shift_tb) $< $(SCAN_DIR)/clock_gates.v $(CHECKS_MACRO_MODELS) \
		$(SCAN_DIR)/$(FLOW_DESIGN).v tests/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f \
		> $(SCAN_DIR)/shift.log 2>&1 || { tail -30 $(SCAN_DIR)/shift.log; exit 1; }
	@grep "^chain\|PASS" $(SCAN_DIR)/shift.log

# The netlist of the layout with one flop of chain 5 cut off from the scan enable.
scan-shift-fault: $(CHECKS_BUILD)/cells/cells.v
	$(call checks_scan_shift,$(SCAN_DIR)/fault,tests/cases/scan_chain_broken.tcl)
	$(call checks_expect_failure,$(SCAN_DIR)/fault/shift.log,\
		$(call check_simulate,scan_shift_tb) $< $(SCAN_DIR)/fault/clock_gates.v $(CHECKS_MACRO_MODELS) \
		$(SCAN_DIR)/fault/$(FLOW_DESIGN).v tests/scan_shift_tb.sv -f $(SCAN_DIR)/fault/chains.f,\
		bits left the chains wrong)

# BUS PLAN
# The table is a generated document, committed with its generator. It needs a routed layout. The
# segments are traced and timed for setup at SS with the layout's grade, then timed for setup at SS
# with each other grade and for hold at FF, each in a session of its own, and a last step writes the
# table.
BUS_DIR := $(CHECKS_BUILD)/bus_plan
BUS_PLAN := doc/bus_plan_table$(LEVEL_SUFFIX).rst
BUS_OTHER_GRADES := $(filter-out $(LAYOUT_GRADE),$(GRADES))
bus_session = CHECK_LAYOUT=$(BUS_LAYOUT) CHECK_OUT=$(BUS_DIR) $(CHECK_LAYOUT_TOOL)

bus-plan:
	@test -n "$(BUS_LAYOUT)" || { echo "no routed layout under $(CHECKS_LAYOUTS), so the bus plan cannot be measured"; exit 1; }
	@rm -f $(BUS_DIR)/segments_ss.tcl $(BUS_DIR)/setup_ss_*.tcl $(BUS_DIR)/hold_ff.tcl $(BUS_DIR)/bus_plan.rst
	CHECK_GRADE=$(LAYOUT_GRADE) $(bus_session) scripts/bus_plan.tcl
	for grade in $(BUS_OTHER_GRADES); do \
		CHECK_GRADE=$$grade CHECK_CORNER=SS $(bus_session) scripts/bus_slack.tcl || exit 1; \
	done
	CHECK_GRADE=$(LAYOUT_GRADE) CHECK_CORNER=FF $(bus_session) scripts/bus_slack.tcl
	CHECK_LAYOUT=$(BUS_LAYOUT) CHECK_OUT=$(BUS_DIR) BUS_GRADES="$(GRADES)" tclsh scripts/bus_table.tcl
	cp $(BUS_DIR)/bus_plan.rst $(BUS_PLAN)

bus-plan-fault:
	$(call checks_expect_failure,$(BUS_DIR)/fault.log,\
		CHECK_LAYOUT=$(BUS_LAYOUT) CHECK_OUT=$(BUS_DIR)/fault CHECK_CASE=tests/cases/bus_plan_cut.tcl \
		CHECK_GRADE=$(LAYOUT_GRADE) $(CHECK_LAYOUT_TOOL) scripts/bus_plan.tcl,cannot be traced)

# The figures that the bus plan's notes quote, measured again on the layout of the table. It takes the
# setup slacks of every grade and the hold slacks from the last bus-plan run, which must have been on
# the same layout.
bus-summary:
	@test -n "$(BUS_LAYOUT)" || { echo "no routed layout under $(CHECKS_LAYOUTS), so the bus plan cannot be measured"; exit 1; }
	CHECK_LAYOUT=$(BUS_LAYOUT) CHECK_OUT=$(BUS_DIR)/summary CHECK_GRADE=$(LAYOUT_GRADE) BUS_RESULTS=$(BUS_DIR) \
		BUS_GRADES="$(GRADES)" $(CHECK_LAYOUT_TOOL) scripts/bus_summary.tcl

# CLOCK REPORT
# The tree is timed with the flow's own settings, at the layout's grade. Its arrivals and slews do not
# depend on the period, so one run serves both grades.
CLOCK_DIR := $(CHECKS_BUILD)/clock

clock-report:
	CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_OUT=$(CLOCK_DIR) $(CHECK_LAYOUT_TOOL) scripts/clock_report.tcl

clock-report-fault:
	$(call checks_expect_failure,$(CLOCK_DIR)/fault.log,\
		CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_OUT=$(CLOCK_DIR)/fault CHECK_CASE=tests/cases/clock_tree_removed.tcl \
		$(CHECK_LAYOUT_TOOL) scripts/clock_report.tcl,no clock tree)

# A macro clock pin that comes after the register mean must fail the plan's window.
clock-report-window-fault:
	$(call checks_expect_failure,$(CLOCK_DIR)/window_fault.log,\
		CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_OUT=$(CLOCK_DIR)/window_fault CHECK_CASE=tests/cases/macro_clock_late.tcl \
		$(CHECK_LAYOUT_TOOL) scripts/clock_report.tcl,outside the plan.s window)

# IN-FLIGHT TABLE BOUND
# The bench's runs with a checker bound into the queue-state pipeline, which holds its in-flight table
# to the specification's bound. The sign-off bench may not look inside the design, so these runs stand
# beside it, in the four-state simulator and in Verilator, which sign-off builds the bench with. The
# RTL runs without delays, so the bench's own period serves both grades.
# The check runs at the base level only. The in-flight table, its entries and their timers do not
# depend on the number of destinations, so the base's runs hold the derivative's table too, and a
# second set of runs would cost as much time again.
.PHONY: table-bound table-bound-fault

TABLE_DIR := $(CHECKS_BUILD)/table_bound
TABLE_BENCH := $(shell cat tb/bench.f) tb/voq_table_checker.sv
TABLE_RUNS := $(shell sed -n 's/^ *"+test=\([a-z]*\)",*$$/\1/p' design.json)

# A run passes when the checker announced itself and the bench passed.
define table_judge
	grep -q "^table checker at" $(1) && grep -q "^BENCH PASS" $(1) && echo "$(2): BENCH PASS" || \
		{ grep "^MISMATCH\|^BENCH\|rror" $(1) | head -10; echo "$(2): failed, see $(1)"; exit 1; }
endef

ifeq ($(LEVEL),voq_slice)
table-bound:
	@test -n "$(TABLE_RUNS)" || { echo "no runs found in design.json"; exit 1; }
	@rm -rf $(TABLE_DIR)/four_state $(TABLE_DIR)/verilator
	@mkdir -p $(TABLE_DIR)/four_state $(TABLE_DIR)/verilator
	@for run in $(TABLE_RUNS); do \
		$(call check_simulate,voq_tb) $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) $(TABLE_BENCH) +test=$$run \
			> $(TABLE_DIR)/four_state/$$run.log 2>&1; \
		$(call table_judge,$(TABLE_DIR)/four_state/$$run.log,four-state $$run); \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module voq_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--Mdir $(TABLE_DIR)/verilator/obj -o bench $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) $(TABLE_BENCH) \
		> $(TABLE_DIR)/verilator/build.log 2>&1 || { tail -30 $(TABLE_DIR)/verilator/build.log; exit 1; }
	@for run in $(TABLE_RUNS); do \
		$(TABLE_DIR)/verilator/obj/bench +verilator+seed+1 +test=$$run > $(TABLE_DIR)/verilator/$$run.log 2>&1; \
		$(call table_judge,$(TABLE_DIR)/verilator/$$run.log,verilator $$run); \
	done

# Two copies of the RTL: one with the table an entry short of the bound, and one whose dequeue entries
# live an edge longer, so that five are live at once.
table-bound-fault:
	@rm -rf $(TABLE_DIR)/fault
	@for case in table_entry_short table_life_long; do \
		mkdir -p $(TABLE_DIR)/fault/$$case && cp -r rtl $(TABLE_DIR)/fault/$$case/ && \
		patch -s -p1 -d $(TABLE_DIR)/fault/$$case < tests/cases/$$case.patch || exit 1; \
	done
	$(call checks_expect_failure,$(TABLE_DIR)/fault/table_entry_short/run.log,\
		$(call check_simulate,voq_tb) $(CHECKS_MACRO_MODELS) $(TABLE_DIR)/fault/table_entry_short/rtl/*.sv \
		$(TABLE_BENCH) +test=workload,finds no free entry)
	$(call checks_expect_failure,$(TABLE_DIR)/fault/table_life_long/run.log,\
		$(call check_simulate,voq_tb) $(CHECKS_MACRO_MODELS) $(TABLE_DIR)/fault/table_life_long/rtl/*.sv \
		$(TABLE_BENCH) +test=workload,live entries in the in-flight table)
else
table-bound table-bound-fault:
	@echo "$@ runs at the base level only, whose runs hold the table of either part: make $@"; exit 1
endif

# LATENCY WITH DELAYS
# The latency run on the final netlist with the SDF of its routed layout, the max delays at SS and the
# min delays at FF for hold, at the period of each grade. SDF_LAYOUT_DIR may name another folder with a
# final database and netlist.
.PHONY: latency-sdf latency-sdf-corner latency-sdf-fault

SDF_LAYOUT_DIR ?= $(CHECKS_LAYOUTS)/final
SDF_DIR := $(CHECKS_BUILD)/latency_sdf
SDF_MACROS := $(basename $(notdir $(filter macros/fake%,$(CHECKS_MACRO_MODELS))))
SDF_DELAYS_SS := max
SDF_DELAYS_FF := min
SDF_CORNER ?= SS
SDF_GRADE ?=
SDF_OUT ?= $(SDF_DIR)
SDF_CASE ?=

# One grade and corner into SDF_OUT, with a test case SDF_CASE that changes the layout's timing before
# the SDF is written.
latency-sdf-corner:
	@test -n "$(grade_period_ns_$(SDF_GRADE))" || { echo "SDF_GRADE '$(SDF_GRADE)' is none of $(GRADES)"; exit 1; }
	@test -f $(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).odb -a -f $(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).v || \
		{ echo "no final layout and netlist in $(SDF_LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(SDF_OUT)
	@rm -f $(addprefix $(SDF_OUT)/,$(FLOW_DESIGN)_$(SDF_CORNER).sdf latency_$(SDF_CORNER).log status_$(SDF_CORNER).txt \
		violations_$(SDF_CORNER).txt)
	python3 scripts/timed_cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SDF_OUT)/cells.v \
		--netlist $(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).v --macros $(SDF_MACROS)
	CHECK_LAYOUT=$(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).odb CHECK_CORNER=$(SDF_CORNER) CHECK_GRADE=$(SDF_GRADE) CHECK_OUT=$(SDF_OUT) \
		CHECK_CASE=$(SDF_CASE) $(CHECK_LAYOUT_TOOL) scripts/write_sdf.tcl > $(SDF_OUT)/sdf_$(SDF_CORNER).log 2>&1 || \
		{ tail -20 $(SDF_OUT)/sdf_$(SDF_CORNER).log; exit 1; }
	@grep "^parasitics\|^worst slack\|^test case" $(SDF_OUT)/sdf_$(SDF_CORNER).log
	$(call check_simulate_sdf,voq_tb,$(SDF_DELAYS_$(SDF_CORNER)),$(SDF_OUT)/$(FLOW_DESIGN)_$(SDF_CORNER).sdf,\
		$(SDF_OUT)/violations_$(SDF_CORNER).txt) $(SDF_OUT)/cells.v $(addprefix macros/,$(addsuffix .sv,$(SDF_MACROS))) \
		$(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).v -f tb/bench.f +test=latency +period_ns=$(grade_period_ns_$(SDF_GRADE)) \
		> $(SDF_OUT)/latency_$(SDF_CORNER).log 2>&1; echo $$? > $(SDF_OUT)/status_$(SDF_CORNER).txt
	@python3 scripts/latency_sdf.py --label "$(SDF_GRADE) $(SDF_CORNER) $(SDF_DELAYS_$(SDF_CORNER))" \
		--period-ns $(grade_period_ns_$(SDF_GRADE)) \
		--log $(SDF_OUT)/latency_$(SDF_CORNER).log --status $$(cat $(SDF_OUT)/status_$(SDF_CORNER).txt) \
		--sdf $(SDF_OUT)/$(FLOW_DESIGN)_$(SDF_CORNER).sdf --netlist $(SDF_LAYOUT_DIR)/$(FLOW_DESIGN).v \
		--models $(SDF_OUT)/cells.v --macros $(SDF_MACROS) $(check_sdf_summary) || \
		{ head -4 $(SDF_OUT)/violations_$(SDF_CORNER).txt 2>/dev/null; exit 1; }

latency-sdf:
	@failed=; \
	for grade in $(GRADES); do \
		for corner in SS FF; do \
			$(MAKE) --no-print-directory latency-sdf-corner SDF_GRADE=$$grade SDF_CORNER=$$corner \
				SDF_OUT=$(SDF_DIR)/$$grade SDF_CASE= || failed="$$failed $$grade/$$corner"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "latency-sdf failed at$$failed"; exit 1; fi

# The setup time of one flop that toggles on every edge is raised in the SS delays to most of a period.
latency-sdf-fault:
	$(call checks_expect_failure,$(SDF_DIR)/fault/run.log,\
		$(MAKE) --no-print-directory latency-sdf-corner SDF_GRADE=$(LAYOUT_GRADE) SDF_CORNER=SS SDF_OUT=$(SDF_DIR)/fault \
		SDF_CASE=tests/cases/latency_sdf_late_stamp.tcl,timing check violations)

# STRIP USAGE
# The global route's usage of the logic strip where detailed routing starts, for the run records: for
# each east-west layer, the tracks of a global-routing cell and the mean and largest count of nets whose
# guide crosses a cell, over the strip and on M6 over each register file pair. It is a report and passes
# whenever the database can be read.
.PHONY: strip-usage
STRIP_USAGE_DIR := $(CHECKS_BUILD)/strip_usage

strip-usage:
	@mkdir -p $(STRIP_USAGE_DIR)
	USAGE_DATABASE=$(CHECKS_LAYOUTS)/groute_cts/$(FLOW_DESIGN).odb USAGE_OUT=$(STRIP_USAGE_DIR)/usage.txt \
		$(CHECK_LAYOUT_TOOL) scripts/strip_usage.tcl > $(STRIP_USAGE_DIR)/log.txt 2>&1 || \
		{ tail -20 $(STRIP_USAGE_DIR)/log.txt; exit 1; }
	@cat $(STRIP_USAGE_DIR)/usage.txt

# SPARE REACH
# What a metal-only change through the spare cells costs, from the final layout's extracted wire and
# the kit's SS tables, and the leg that the setup reserve of 70 ps buys (plan, Spare cells). The bad
# input is a missing parasitics file.
.PHONY: spare-reach spare-reach-fault
SPARE_REACH_DIR := $(CHECKS_BUILD)/spare_reach
SPARE_REACH_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SPARE_REACH_DEF ?= $(CHECKS_LAYOUTS)/final/$(FLOW_DESIGN).def

spare-reach:
	@mkdir -p $(SPARE_REACH_DIR)
	python3 scripts/spare_reach.py $(SPARE_REACH_SPEF) $(SPARE_REACH_DEF) > $(SPARE_REACH_DIR)/spare_reach.txt
	@cat $(SPARE_REACH_DIR)/spare_reach.txt

spare-reach-fault:
	$(call checks_expect_failure,$(SPARE_REACH_DIR)/fault.log,\
		python3 scripts/spare_reach.py $(SPARE_REACH_DIR)/none.spef $(SPARE_REACH_DEF),no input)

# HOLD CELLS
# The final layout has at most 1,500 hold buffers, the plan's bound, and the count by share is
# printed with it. The bad input is the clock-tree stage's layout held to a bound of 100.
.PHONY: hold-cells hold-cells-fault
HOLD_CELLS_MAX ?= 1500
HOLD_CELLS_DEF ?= $(CHECKS_LAYOUTS)/final/$(FLOW_DESIGN).def

hold-cells:
	python3 scripts/hold_shares.py --max $(HOLD_CELLS_MAX) $(HOLD_CELLS_DEF)

hold-cells-fault:
	$(call checks_expect_failure,$(CHECKS_BUILD)/hold_cells/fault.log,\
		python3 scripts/hold_shares.py --max 100 $(CHECKS_LAYOUTS)/cts/$(FLOW_DESIGN).def,more than 100)

# ROUTE START
# Every detailed route of the route and ECO stages starts from a global route in which no gcell edge
# exceeds its adjusted capacity, the flow's rule. ROUTE_START_STAGES names the stages whose logs are
# read.
# The stage scripts state after each global route whether the layout holds any congestion marker
# (report_route_markers in flow/lib/stage.tcl); the check reads their statement that it holds none.
.PHONY: route-start route-start-fault route-start-silent-fault
ROUTE_START_DIR := $(CHECKS_BUILD)/route_start

ROUTE_START_STAGES ?= route eco
route_start_statement := --statement '^global route markers: none$$'

route-start:
	python3 scripts/route_start.py $(route_start_patterns) $(route_start_statement) \
		$(foreach stage,$(ROUTE_START_STAGES),$(CHECKS_LAYOUTS)/$(stage)/log.txt)

# The bad input is the route stage's log where detailed routing began with 15 edges over capacity.
route-start-fault:
	$(call checks_expect_failure,$(ROUTE_START_DIR)/fault.log,\
		python3 scripts/route_start.py $(route_start_patterns) $(route_start_statement) $(ROUTE_START_FAULT_LOG),over capacity where detailed)

# The bad input is a route stage's log whose global routes left no excess and no marker, written before
# the flow stated the markers: the router says nothing there, and the check must not take that for a
# pass.
route-start-silent-fault:
	$(call checks_expect_failure,$(ROUTE_START_DIR)/silent_fault.log,\
		python3 scripts/route_start.py $(route_start_patterns) $(route_start_statement) $(ROUTE_START_SILENT_LOG),says neither its excesses)

# WORST PATHS
# The worst setup path at SS and hold path at FF of each mode, and the worst setup endpoints by group,
# quoted from the own timing reports of each level's sign-off run.
.PHONY: worst-paths worst-paths-fault
WORST_PATHS_OUT ?= $(SIGNOFF_OUTS)

worst-paths:
	python3 scripts/worst_paths.py $(WORST_PATHS_OUT)

# The bad inputs are a run folder without reports and a setup report whose path lost its slack line.
worst-paths-fault:
	$(call checks_expect_failure,$(CHECKS_BUILD)/worst_paths/missing.log,\
		python3 scripts/worst_paths.py $(CHECKS_BUILD)/worst_paths/no_run --modes func,No such file)
	$(call checks_expect_failure,$(CHECKS_BUILD)/worst_paths/no_slack.log,\
		python3 scripts/worst_paths.py tests/cases/worst_paths_no_slack --modes func,a path without a slack line)
