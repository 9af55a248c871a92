ifndef FINISH_LAYOUT
include tools/finish.mk
endif

FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(FLOW_BUILD)/views
FINISH_PLATFORM := $(FLOW_HOME)/platforms/asap7

# FINISH
# The finishing stage starts from the ECO's database where the flow has that stage, else from the
# routed one.
FINISH_FROM := $(if $(filter eco,$(FLOW_STAGES))$(wildcard $(FLOW_BUILD)/eco/$(FLOW_DESIGN).odb),eco,route)
FINISH_SOURCE ?= $(FLOW_BUILD)/$(FINISH_FROM)/$(FLOW_DESIGN).odb

final_inputs := $(FINISH_SOURCE) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/config.tcl tools/finish.mk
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
# Each corner has a session of its own.
VIEWS_CORNERS := SS TT FF
views_inputs := $(FINAL_DIR)/$(FLOW_DESIGN).odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/abstract.tcl \
	$(FLOW_SCRIPTS)/config.tcl constraints/$(FLOW_DESIGN).sdc tools/finish.mk

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib: $(views_inputs)
	@mkdir -p $(@D)
	@echo "views $*: $(VIEWS_DIR)/log_$*.txt"
	@VIEWS_CORNER=$* $(FINISH_LAYOUT) $(FLOW_SCRIPTS)/views.tcl > $(VIEWS_DIR)/log_$*.txt 2>&1 || \
		{ grep -v RCX-0572 $(VIEWS_DIR)/log_$*.txt | tail -30; exit 1; }
	@grep "^worst slack\|^abstract" $(VIEWS_DIR)/log_$*.txt

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef: $(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib ;

$(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).sdc: $(VIEWS_DIR)/$(FLOW_DESIGN)_SS.lib ;

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).v: $(FINAL_DIR)/$(FLOW_DESIGN).v
	cp $< $@

# LAYOUT PICTURE
# The README's picture is committed, and this rule draws it again from the latest DEF.
PICTURE_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,$(FLOW_BUILD)/$(stage)/$(FLOW_DESIGN).def)))

picture:
	@test -n "$(PICTURE_DEF)" || { echo "no DEF under $(FLOW_BUILD) to draw"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 1 -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture_log.txt 2>&1 || \
		{ tail -20 $(FLOW_BUILD)/picture_log.txt; exit 1; }

.PHONY: final gds views picture signoff
final: $(FINAL_DIR)/$(FLOW_DESIGN).odb
gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds
views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib \
	$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef) $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.lef .sdc .gds .v)

# POWER SOURCES
# The bump positions come from the final DEF and the macro figures from the power estimate. The
# result is committed, so a change shows in the next commit.
FINISH_MACRO_POWER := build/checks/power/macro_mw.toml

$(FINISH_MACRO_POWER): build/checks/power/workload.saif
	$(MAKE) --no-print-directory power-estimate

signoff/$(FLOW_DESIGN).power.toml: $(FINAL_DIR)/$(FLOW_DESIGN).odb $(FINISH_MACRO_POWER) scripts/bump_sources.py
	python3 scripts/bump_sources.py $(FINAL_DIR)/$(FLOW_DESIGN).def $(FINISH_MACRO_POWER) $@

# SIGN-OFF
# Every stage is rebuilt as far as its inputs changed, then the sign-off command and the project's own
# checks run. All of them run even after a failure, and the target fails if any of them failed. The
# sign-off command has a line of its own, so that make -n does not start it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_CHECKS := scan-shift reset-x slvt-share bus-plan clock-report
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(FLOW_BUILD)/signoff_failed.txt

signoff: $(FINAL_DIR)/$(FLOW_DESIGN).gds signoff/$(FLOW_DESIGN).power.toml
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(FLOW_DESIGN) || echo sign-off >> $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed"
