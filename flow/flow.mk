ifndef LAYOUT
include tools/tools.mk
endif

export FLOW_HOME ?= /opt/orfs/flow

# LEVEL
# Both parts are built by the scripts of flow/voq_slice. The derivative's settings, in a file of its
# own, replace the base's where the parts differ, and the scripts read the level from VOQ_LEVEL.
LEVEL ?= voq_slice
FLOW_DESIGN := $(LEVEL)
export VOQ_LEVEL := $(LEVEL)
FLOW_LEVEL_SETTINGS := $(if $(filter-out voq_slice,$(LEVEL)),flow/$(LEVEL)/config.tcl)

# A result or committed file that is not named after its level takes the level's suffix, _d64 for the
# derivative and none for the base: build/checks_d64 beside build/checks, doc/pin_table_d64.rst
# beside doc/pin_table.rst.
LEVEL_SUFFIX := $(patsubst voq_slice%,%,$(LEVEL))

# The stage scripts take their results folder from FLOW_BUILD, so an ECO's layout can have a folder of its
# own.
FLOW_BUILD := build/$(FLOW_DESIGN)
export FLOW_BUILD
FLOW_SCRIPTS := flow/voq_slice
FLOW_STAGES := floorplan pdn scan place groute cts route eco
FLOW_COMMON := $(FLOW_SCRIPTS)/config.tcl $(FLOW_LEVEL_SETTINGS) $(FLOW_SCRIPTS)/setup.tcl flow/lib/stage.tcl \
	constraints/voq_slice.sdc tools/tools.mk tools/layout_stage.tcl

# SOURCES
# Each level reads its own body of the queue-state wrapper.
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
ifneq ($(FLOW_LEVEL_SETTINGS),)
FLOW_RTL := $(sort $(filter-out rtl/voq_qstate_rf.sv,$(FLOW_RTL)) $(wildcard rtl/d64/*.sv))
endif

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes, the previous stage's result included.
synth_inputs := $(FLOW_RTL) constraints/voq_slice.sdc $(FLOW_SCRIPTS)/config.tcl $(FLOW_LEVEL_SETTINGS) \
	tools/synth.tcl tools/tools.mk
floorplan_inputs := $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_COMMON)
pdn_inputs := $(FLOW_BUILD)/floorplan/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/pdn.tcl flow/lib/bus.tcl $(FLOW_COMMON)
scan_inputs := $(FLOW_BUILD)/pdn/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/scan.tcl flow/lib/scan.tcl $(FLOW_COMMON)
place_inputs := $(FLOW_BUILD)/scan/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/place.tcl flow/lib/scan.tcl flow/lib/bus.tcl \
	flow/lib/spares.tcl $(FLOW_COMMON)
groute_inputs := $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/groute.tcl flow/lib/bus.tcl $(FLOW_COMMON)
cts_inputs := $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/cts.tcl flow/lib/scan.tcl $(FLOW_COMMON)
route_inputs := $(FLOW_BUILD)/cts/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/route.tcl flow/lib/bus.tcl $(FLOW_COMMON)
eco_inputs := $(FLOW_BUILD)/route/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/eco.tcl flow/lib/bus.tcl $(FLOW_COMMON)

# The hash file is rewritten only when the hashes differ, so its date moves only with the content.
define flow_hash_rule
$(FLOW_BUILD)/$(1)/inputs.sha256: $$($(1)_inputs) flow-force
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth $(FLOW_STAGES),$(eval $(call flow_hash_rule,$(stage))))

# SYNTHESIS
$(FLOW_BUILD)/synth/$(FLOW_DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha256
	@echo "synthesis: $(FLOW_BUILD)/synth/log.txt"
	@$(SYNTHESIS) > $(FLOW_BUILD)/synth/log.txt 2>&1 || { tail -30 $(FLOW_BUILD)/synth/log.txt; exit 1; }
	@cat $(FLOW_BUILD)/synth/summary.txt

# LAYOUT STAGES
define flow_stage_rule
$(FLOW_BUILD)/$(1)/$(FLOW_DESIGN).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	@echo "$(1): $(FLOW_BUILD)/$(1)/log.txt"
	@STAGE_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl $(LAYOUT) > $(FLOW_BUILD)/$(1)/log.txt 2>&1 || \
		{ tail -40 $(FLOW_BUILD)/$(1)/log.txt; exit 1; }
	@test -f $(FLOW_BUILD)/$(1)/figures.txt && cat $(FLOW_BUILD)/$(1)/figures.txt || true
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rule,$(stage))))

.PHONY: synth $(FLOW_STAGES) check-floorplan check-floorplan-final check-floorplan-fault check-floorplan-outline-fault cts-lead-fault flow-force
synth: $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_BUILD)/$(stage)/$(FLOW_DESIGN).odb))

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/place/$(FLOW_DESIGN).def

# The same check on the final layout, which make signoff runs: the outline, the channel widths, the
# macros, the pins, the reserved M7 tracks and the scan chains, with fill cells left out of the
# utilisation and M1 taken as the router's pin access.
check-floorplan-final:
	@test -f $(FLOW_BUILD)/final/$(FLOW_DESIGN).def || { echo "no final layout in $(FLOW_BUILD)/final"; exit 1; }
	python3 scripts/check_floorplan.py --final $(FLOW_BUILD)/final/$(FLOW_DESIGN).def

# The check must reject the faulty floorplan kept among the test cases.
ifeq ($(LEVEL),voq_slice)
check-floorplan-fault:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_fault.def > $(FLOW_BUILD)/floorplan_fault.txt 2>&1; then \
		cat $(FLOW_BUILD)/floorplan_fault.txt; echo "the floorplan check passed a faulty floorplan"; exit 1; \
	else \
		cat $(FLOW_BUILD)/floorplan_fault.txt; echo "the floorplan check rejected the faulty floorplan, as it must"; \
	fi

# The check must also reject release 3.0's floorplan, whose die is 2.35 times as wide as it is tall,
# on the outline, both as it checks a placed layout and as it checks a final one.
check-floorplan-fault: check-floorplan-outline-fault
check-floorplan-outline-fault:
	@mkdir -p $(FLOW_BUILD)
	@for mode in placed final; do \
		flag=$$( [ $$mode = final ] && echo --final ); out=$(FLOW_BUILD)/floorplan_outline_$$mode.txt; \
		if python3 scripts/check_floorplan.py $$flag tests/cases/floorplan_outline_r30.def > $$out 2>&1; then \
			cat $$out; echo "the floorplan check ($$mode) passed release 3.0's outline"; exit 1; \
		elif grep -q "^FAIL outline: aspect" $$out; then \
			grep "^FAIL outline" $$out; echo "the floorplan check ($$mode) rejected release 3.0's outline, as it must"; \
		else \
			cat $$out; echo "the floorplan check ($$mode) failed release 3.0's floorplan, but not on its outline"; exit 1; \
		fi; \
	done
else
# The derivative's check must reject its placed floorplan with the die and rows 280 sites wider, a die
# of 69,438 um2, which the base's limit of 70,000 um2 would pass. The copy keeps the macros, two rows
# and the M7 tracks, so it fails on its cells, pins and chains too, and the check must name the die
# area among its failures, as it checks a placed layout and as it checks a final one.
check-floorplan-fault: check-floorplan-outline-fault
check-floorplan-outline-fault:
	@mkdir -p $(FLOW_BUILD)
	@for mode in placed final; do \
		flag=$$( [ $$mode = final ] && echo --final ); out=$(FLOW_BUILD)/floorplan_wide_die_$$mode.txt; \
		if python3 scripts/check_floorplan.py $$flag tests/cases/floorplan_wide_die_d64.def > $$out 2>&1; then \
			cat $$out; echo "the floorplan check ($$mode) passed a die over its area"; exit 1; \
		elif grep -q "^FAIL outline: die area" $$out; then \
			grep "^level\|^FAIL outline" $$out; echo "the floorplan check ($$mode) rejected the die over its area, as it must"; \
		else \
			cat $$out; echo "the floorplan check ($$mode) failed the wide die, but not on its area"; exit 1; \
		fi; \
	done
endif

# INGRESS BRANCH CAP
# The clock tree stage must stop when the ingress branch leads the register mean by more than its cap.
# It runs on a copy of the placed database in a folder of its own, so a stage that wrongly passes
# writes nothing into the flow's folders.
CTS_FAULT_BUILD := $(FLOW_BUILD)/fault/cts_lead

cts-lead-fault: $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb
	@rm -rf $(CTS_FAULT_BUILD) && mkdir -p $(CTS_FAULT_BUILD)/place
	@cp $< $(CTS_FAULT_BUILD)/place/
	@if FLOW_BUILD=$(CTS_FAULT_BUILD) CTS_CASE=tests/cases/ingress_lead_over_cap.tcl \
			STAGE_SCRIPT=$(FLOW_SCRIPTS)/cts.tcl $(LAYOUT) > $(CTS_FAULT_BUILD)/log.txt 2>&1; then \
		echo "the clock tree stage passed an ingress lead over its cap"; exit 1; \
	elif grep -q "over the cap of" $(CTS_FAULT_BUILD)/log.txt; then \
		grep "over the cap of" $(CTS_FAULT_BUILD)/log.txt; echo "the clock tree stage stopped on the lead, as it must"; \
	else \
		tail -20 $(CTS_FAULT_BUILD)/log.txt; echo "the clock tree stage stopped for another reason"; exit 1; \
	fi
