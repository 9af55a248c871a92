ifndef FINISH_LAYOUT
include tools/finish.mk
endif

FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR ?= $(FLOW_BUILD)/views
FINISH_PLATFORM := $(FLOW_HOME)/platforms/asap7

# FINISH
# The finishing stage starts from the ECO's database where the flow has that stage, else from the
# routed one.
FINISH_FROM := $(if $(filter eco,$(FLOW_STAGES))$(wildcard $(FLOW_BUILD)/eco/$(FLOW_DESIGN).odb),eco,route)
FINISH_SOURCE ?= $(FLOW_BUILD)/$(FINISH_FROM)/$(FLOW_DESIGN).odb

final_inputs := $(strip $(FINISH_SOURCE) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/config.tcl $(FLOW_LEVEL_SETTINGS) \
	tools/finish.mk)
$(eval $(call flow_hash_rule,final))

$(FINAL_DIR)/$(FLOW_DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	@echo "finish: $(FINAL_DIR)/log.txt"
	@FINISH_DATABASE=$(FINISH_SOURCE) $(FINISH_LAYOUT) $(FLOW_SCRIPTS)/finish.tcl > $(FINAL_DIR)/log.txt 2>&1 || \
		{ tail -40 $(FINAL_DIR)/log.txt; exit 1; }
	@grep "^fill:" $(FINAL_DIR)/log.txt

$(FINAL_DIR)/$(FLOW_DESIGN).def $(FINAL_DIR)/$(FLOW_DESIGN).v $(FINAL_DIR)/lef_files.txt: \
	$(FINAL_DIR)/$(FLOW_DESIGN).odb ;

# GDS
# KLayout merges the cells' layouts into the final DEF with the platform's layer map, as the kit's own
# flow does. It finds the LEF files relative to the DEF, so the technology file is written beside it.
# The kit's SRAM macros have no layout. They stay empty cells, which sign-off takes as black boxes by
# their LEF pins, and any other empty cell stops the merge.
FINISH_CELL_GDS := $(sort $(wildcard $(FINISH_PLATFORM)/gds/asap7sc7p5t_28_*.gds))

$(FINAL_DIR)/$(FLOW_DESIGN).lyt: $(FINAL_DIR)/lef_files.txt $(FINISH_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FINISH_PLATFORM)/KLayout/asap7.lyt \
		--output $@ --lef-files $$(cat $<) --reference-dir $(FINAL_DIR)

$(FINAL_DIR)/$(FLOW_DESIGN).gds: $(FINAL_DIR)/$(FLOW_DESIGN).def $(FINAL_DIR)/$(FLOW_DESIGN).lyt
	@echo "gds: $(FINAL_DIR)/gds_log.txt"
	@rm -f $@
	@GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$< \
		-rd in_files="$(FINISH_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(word 2,$^) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds_log.txt 2>&1 || \
		{ tail -20 $(FINAL_DIR)/gds_log.txt; rm -f $@; exit 1; }
	@grep "ignored" $(FINAL_DIR)/gds_log.txt

# VIEWS
# Each corner has a session of its own, which writes the raw views under raw/. The hand-off views are
# made from them by a script that orders the abstract's pins, heads every file with its source and
# writes the constraints for integration. VIEWS_FROM may name another folder that holds a final
# layout, and VIEWS_DIR another output folder.
# One GDS, netlist, abstract, SPEF and timing model per corner serve both grades. The models are
# written with the constraints of the layout's grade, and integration gets the constraints of each
# grade and corner in a file of its own, since the port budgets count from a register that each
# corner's session chooses.
VIEWS_CORNERS := SS TT FF
VIEWS_FROM ?= $(FINAL_DIR)
VIEWS_COMMITTED := views
VIEWS_GRADE := $(LAYOUT_GRADE)
views_layout := $(VIEWS_FROM)/$(FLOW_DESIGN).odb
views_inputs := $(views_layout) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/abstract.tcl \
	$(FLOW_SCRIPTS)/config.tcl $(FLOW_LEVEL_SETTINGS) constraints/voq_slice.sdc tools/finish.mk
views_raw_libs := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/raw/$(FLOW_DESIGN)_$(corner).lib)
views_libs := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib)
views_grade_corners := $(foreach grade,$(GRADES),$(addprefix $(grade)_,$(VIEWS_CORNERS)))
views_raw_sdcs := $(foreach name,$(views_grade_corners),$(VIEWS_DIR)/raw/$(FLOW_DESIGN)_$(name).sdc)
views_sdcs := $(foreach name,$(views_grade_corners),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(name).sdc)
views_session = VIEWS_GRADE=$(VIEWS_GRADE) VIEWS_SDC_GRADES="$(GRADES)" VIEWS_DATABASE=$(views_layout) \
	$(FINISH_LAYOUT) $(FLOW_SCRIPTS)/views.tcl

$(VIEWS_DIR)/raw/$(FLOW_DESIGN)_%.lib: $(views_inputs)
	@mkdir -p $(@D)
	@echo "views $*: $(VIEWS_DIR)/log_$*.txt"
	@VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(views_session) > $(VIEWS_DIR)/log_$*.txt 2>&1 || \
		{ grep -v RCX-0572 $(VIEWS_DIR)/log_$*.txt | tail -30; exit 1; }
	@grep "^worst slack\|^abstract" $(VIEWS_DIR)/log_$*.txt

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef: $(VIEWS_DIR)/raw/$(FLOW_DESIGN)_%.lib ;

$(VIEWS_DIR)/raw/$(FLOW_DESIGN).lef: $(VIEWS_DIR)/raw/$(FLOW_DESIGN)_SS.lib ;

views_raw_sdc_rule = $(VIEWS_DIR)/raw/$(FLOW_DESIGN)_$(1)_%.sdc: $(VIEWS_DIR)/raw/$(FLOW_DESIGN)_%.lib ;
$(foreach grade,$(GRADES),$(eval $(call views_raw_sdc_rule,$(grade))))

$(VIEWS_DIR)/$(FLOW_DESIGN).lef $(views_sdcs) $(views_libs) &: $(views_raw_libs) \
		$(VIEWS_DIR)/raw/$(FLOW_DESIGN).lef $(views_raw_sdcs) $(VIEWS_FROM)/$(FLOW_DESIGN).def \
		$(VIEWS_FROM)/$(FLOW_DESIGN).v scripts/hand_off_views.py
	python3 scripts/hand_off_views.py --raw $(VIEWS_DIR)/raw --layout $(VIEWS_FROM)/$(FLOW_DESIGN).def \
		--netlist $(VIEWS_FROM)/$(FLOW_DESIGN).v --model-grade $(VIEWS_GRADE) --grades $(GRADES) --out $(VIEWS_DIR)

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(VIEWS_FROM)/$(FLOW_DESIGN).gds
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).v: $(VIEWS_FROM)/$(FLOW_DESIGN).v
	cp $< $@

# The abstract and the timing models are committed. views-commit copies the built ones there and
# renews the pin table of the integration notes. Sign-off compares the committed views with the
# built ones, so they are built before it runs.
views-commit: $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(views_libs)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(views_libs) $(VIEWS_COMMITTED)/
	$(MAKE) --no-print-directory pin-table

signoff-layout: views

# The abstract's checks must stop the views on a layout with an M7 wire over a reserved track, and on
# one with signal metal on M9.
VIEWS_ABSTRACT_FAULTS := abstract_reserved_track:"M7 metal over a reserved track" \
	abstract_m9_signal:"other than the supply straps have M9 metal"

views-abstract-fault: $(views_inputs)
	@for fault in $(VIEWS_ABSTRACT_FAULTS); do \
		case=$${fault%%:*}; message=$${fault#*:}; folder=$(VIEWS_DIR)/fault/$$case; mkdir -p $$folder; \
		if VIEWS_CASE=tests/cases/$$case.tcl VIEWS_CORNER=SS VIEWS_DIR=$$folder $(views_session) \
				> $$folder/log.txt 2>&1; then \
			echo "$$case: the views passed a bad layout"; exit 1; \
		elif grep -q "$$message" $$folder/log.txt; then \
			grep "$$message" $$folder/log.txt; echo "$$case: the views stopped, as they must"; \
		else \
			tail -20 $$folder/log.txt; echo "$$case: the views stopped for another reason"; exit 1; \
		fi; \
	done

# PIN TABLE
# The integration notes include the table of each part, which is generated from its committed abstract.
pin-table:
	python3 scripts/pin_table.py $(VIEWS_COMMITTED)/$(FLOW_DESIGN).lef doc/pin_table$(LEVEL_SUFFIX).rst

# The generator must refuse an abstract whose pins are out of order along their edge.
pin-table-fault:
	@mkdir -p $(VIEWS_DIR)
	@if python3 scripts/pin_table.py tests/cases/pin_order_swapped.lef $(VIEWS_DIR)/pin_table_fault.rst \
			> $(VIEWS_DIR)/pin_table_fault.txt 2>&1; then \
		cat $(VIEWS_DIR)/pin_table_fault.txt; echo "the pin table took pins out of order"; exit 1; \
	elif grep -q "not in name and bit order" $(VIEWS_DIR)/pin_table_fault.txt; then \
		cat $(VIEWS_DIR)/pin_table_fault.txt; echo "the pin table refused pins out of order, as it must"; \
	else \
		cat $(VIEWS_DIR)/pin_table_fault.txt; echo "the pin table stopped for another reason"; exit 1; \
	fi

# TIMING MODEL AGAINST LAYOUT
# The slow corner's model is timed as the top level will time it, inside a shell of the block's
# ports with the hand-off constraints, and the routed layout as sign-off times it. The comparison
# fails where one side times a port figure that the other does not, or where the two differ by more
# than the script's bound.
# Both sides take the constraints of the grade that the models were written at, so that each side
# sees the constraints that the models came from. The figures count from the clock edge with every
# port delay at 0, so the period and the port budgets of a grade do not enter them, and the models
# serve the other grade alike.
VIEWS_COMPARE_DIR := $(VIEWS_DIR)/compare
views_compare_inputs := $(views_libs) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef) \
	$(views_sdcs) $(VIEWS_DIR)/$(FLOW_DESIGN).v scripts/timing_model_compare.tcl

# $(1) is the output folder, $(2) a test case that changes the layout, $(3) the corner.
views_compare = mkdir -p $(1) && \
	COMPARE_SIDE=layout COMPARE_OUT=$(1) COMPARE_CASE=$(2) COMPARE_CORNER=$(3) COMPARE_LAYOUT=$(views_layout) \
		COMPARE_PARASITICS=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(3).spef COMPARE_GRADE=$(VIEWS_GRADE) \
		$(FINISH_LAYOUT) scripts/timing_model_compare.tcl > $(1)/layout.log 2>&1 && \
	COMPARE_SIDE=model COMPARE_OUT=$(1) COMPARE_CORNER=$(3) COMPARE_MODEL=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(3).lib \
		COMPARE_CONSTRAINTS=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(VIEWS_GRADE)_$(3).sdc \
		$(FINISH_LAYOUT) scripts/timing_model_compare.tcl > $(1)/model.log 2>&1

# DELIVERED CONSTRAINTS AGAINST THE PROJECT'S
# The delivered netlist with its parasitics and the delivered constraints of a grade and corner, and
# the routed layout with the same parasitics and the project's constraints at that grade, as sign-off
# times it. The comparison fails where a port's worst setup or hold slack differs by more than the
# script's bound, or where one side times a port that the other does not.
# $(1) is the output folder, $(2) the delivered constraints, $(3) the corner, $(4) the grade.
views_budgets = mkdir -p $(1) && \
	COMPARE_SIDE=project COMPARE_OUT=$(1) COMPARE_CORNER=$(3) COMPARE_GRADE=$(4) COMPARE_LAYOUT=$(views_layout) \
		COMPARE_PARASITICS=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(3).spef \
		$(FINISH_LAYOUT) scripts/timing_model_compare.tcl > $(1)/project.log 2>&1 && \
	COMPARE_SIDE=delivered COMPARE_OUT=$(1) COMPARE_CORNER=$(3) COMPARE_GRADE=$(4) \
		COMPARE_NETLIST=$(VIEWS_DIR)/$(FLOW_DESIGN).v COMPARE_PARASITICS=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(3).spef \
		COMPARE_CONSTRAINTS=$(2) $(FINISH_LAYOUT) scripts/timing_model_compare.tcl > $(1)/delivered.log 2>&1

# Each corner's model against the layout at that corner, then each grade's delivered constraints at
# that corner against the project's. The models are of the functional mode, the only one that a top
# level times against them.
views-compare: $(views_compare_inputs)
	@failed=; for corner in $(VIEWS_CORNERS); do \
		if $(call views_compare,$(VIEWS_COMPARE_DIR)/$$corner,,$$corner); then \
			cat $(VIEWS_COMPARE_DIR)/$$corner/timing_model.txt; \
		else \
			tail -n 20 $(VIEWS_COMPARE_DIR)/$$corner/layout.log $(VIEWS_COMPARE_DIR)/$$corner/model.log; \
			failed="$$failed $$corner"; \
		fi; \
		for grade in $(GRADES); do \
			folder=$(VIEWS_COMPARE_DIR)/$$corner/budgets_$$grade; \
			if $(call views_budgets,$$folder,$(VIEWS_DIR)/$(FLOW_DESIGN)_$${grade}_$$corner.sdc,$$corner,$$grade); then \
				echo; cat $$folder/budgets.txt; tail -n 1 $$folder/delivered.log; echo; \
			else \
				tail -n 20 $$folder/project.log $$folder/delivered.log; \
				failed="$$failed $$corner/$$grade"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "views-compare failed at$$failed"; exit 1; fi

# The layout's clock root is weakened after the model was written.
views-compare-fault: $(views_compare_inputs)
	@if $(call views_compare,$(VIEWS_COMPARE_DIR)/fault,tests/cases/timing_model_stale.tcl,SS); then \
		cat $(VIEWS_COMPARE_DIR)/fault/timing_model.txt; echo "the comparison passed a stale model"; exit 1; \
	elif grep -q "differs from the layout" $(VIEWS_COMPARE_DIR)/fault/model.log; then \
		grep "differs from the layout" $(VIEWS_COMPARE_DIR)/fault/model.log | head -3; \
		echo "the comparison failed a stale model, as it must"; \
	else \
		tail -n 20 $(VIEWS_COMPARE_DIR)/fault/layout.log $(VIEWS_COMPARE_DIR)/fault/model.log; \
		echo "the comparison stopped for another reason"; exit 1; \
	fi

# Delivered constraints whose port delays have lost their reference pin, so that every budget counts
# from the clock port, a whole insertion delay ahead of the registers. Outputs then lose setup at SS
# and inputs lose hold at FF.
VIEWS_BUDGET_FAULT_DIR := $(VIEWS_COMPARE_DIR)/budget_fault
VIEWS_BUDGET_FAULT_GRADE := $(firstword $(GRADES))

views-compare-budget-fault: $(views_compare_inputs)
	@for corner in SS FF; do \
		folder=$(VIEWS_BUDGET_FAULT_DIR)/$$corner; mkdir -p $$folder; \
		delivered=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(VIEWS_BUDGET_FAULT_GRADE)_$$corner.sdc; \
		sed -E -f tests/cases/hand_off_sdc_unreferenced.sed $$delivered > $$folder/unreferenced.sdc || exit 1; \
		if cmp -s $$delivered $$folder/unreferenced.sdc; then \
			echo "$$corner: the fault case left $$delivered as it was"; exit 1; \
		elif $(call views_budgets,$$folder,$$folder/unreferenced.sdc,$$corner,$(VIEWS_BUDGET_FAULT_GRADE)); then \
			cat $$folder/budgets.txt; echo "$$corner: the comparison passed constraints without the reference pin"; exit 1; \
		elif grep -q "off the project's" $$folder/delivered.log; then \
			sed -n '/^Interface/,/^$$/p' $$folder/delivered.log; grep "off the project's" $$folder/delivered.log; \
			echo "$$corner: the comparison failed constraints without the reference pin, as it must"; \
		else \
			tail -n 20 $$folder/project.log $$folder/delivered.log; \
			echo "$$corner: the comparison stopped for another reason"; exit 1; \
		fi; \
	done

# LAYOUT PICTURE
# The README's picture of each part is committed, and this rule draws it again from the latest DEF.
PICTURE_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,$(FLOW_BUILD)/$(stage)/$(FLOW_DESIGN).def)))

picture:
	@test -n "$(PICTURE_DEF)" || { echo "no DEF under $(FLOW_BUILD) to draw"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=doc/layout$(LEVEL_SUFFIX).png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 1 -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture_log.txt 2>&1 || \
		{ tail -20 $(FLOW_BUILD)/picture_log.txt; exit 1; }

.PHONY: final gds views views-commit views-abstract-fault pin-table pin-table-fault views-compare views-compare-fault \
	views-compare-budget-fault picture signoff-layout
final: $(FINAL_DIR)/$(FLOW_DESIGN).odb
gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds
views: $(views_libs) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef) \
	$(views_sdcs) $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.lef .gds .v)

# POWER SOURCES
# The bump positions come from the final DEF and the macro figures from the power estimate at each
# grade, one file per level. The results are committed, so a change shows in the next commit.
finish_power_dir = build/checks$(LEVEL_SUFFIX)/power/$(1)
finish_macro_power = $(finish_power_dir)/macro_mw.toml

define finish_power_rules
$(call finish_macro_power,$(1)): $(finish_power_dir)/workload.saif
	$$(MAKE) --no-print-directory power-estimate-$(1)

signoff/$(grade_level_$(1)).power.toml: $(FINAL_DIR)/$(FLOW_DESIGN).odb $(call finish_macro_power,$(1)) \
		scripts/bump_sources.py
	python3 scripts/bump_sources.py $(FINAL_DIR)/$(FLOW_DESIGN).def $(call finish_macro_power,$(1)) $$@
endef
$(foreach grade,$(GRADES),$(eval $(call finish_power_rules,$(grade))))

# SIGN-OFF
# Every stage is rebuilt as far as its inputs changed, then the sign-off command for each level of the
# layout's grades and the project's own checks run. All of them run even after a failure, and the
# target fails if any of them failed. Each sign-off command has a line of its own, so that make -n does
# not start it. The levels run one after the other, since one run takes up to 36 GB of memory.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, and applies to every level. An ECO's
# layout passes its own configurations, output folders and make call for the checks, and the base's
# power sources.
# The in-flight table check runs at the base level only, whose runs hold the table of either part
# (scripts/checks.mk).
SIGNOFF_CHECKS ?= $(filter-out $(if $(LEVEL_SUFFIX),table-bound),scan-shift reset-x slvt-share bus-plan \
	clock-report table-bound latency-sdf route-start hold-cells views-compare views-compare-budget-fault \
	worst-paths spare-reach check-floorplan-final check-floorplan-fault)
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(FLOW_BUILD)/signoff_failed.txt
SIGNOFF_OUT ?= build/signoff/$(grade_level_900mhz)
SIGNOFF_OUT_1GHZ ?= build/signoff/$(grade_level_1ghz)
SIGNOFF_POWER ?= $(foreach grade,$(GRADES),signoff/$(grade_level_$(grade)).power.toml)
SIGNOFF_CHECK_MAKE ?= $(MAKE) --no-print-directory

# The configuration, the output folder and the name in the list of failures of each grade's level.
signoff_config_900mhz = $(CONFIG)
signoff_out_900mhz = $(SIGNOFF_OUT)
signoff_name_900mhz := sign-off
signoff_config_1ghz = $(CONFIG_1GHZ)
signoff_out_1ghz = $(SIGNOFF_OUT_1GHZ)
signoff_name_1ghz := sign-off-1ghz
SIGNOFF_OUTS = $(foreach grade,$(GRADES),$(signoff_out_$(grade)))

define signoff_level
	signoff run $(signoff_config_$(1)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(signoff_out_$(1)) || \
		echo $(signoff_name_$(1)) >> $(SIGNOFF_FAILED)

endef

signoff-layout: $(FINAL_DIR)/$(FLOW_DESIGN).gds $(SIGNOFF_POWER)
	@rm -f $(SIGNOFF_FAILED)
	$(foreach grade,$(GRADES),$(call signoff_level,$(grade)))
	@for check in $(SIGNOFF_CHECKS); do \
		$(SIGNOFF_CHECK_MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed"
