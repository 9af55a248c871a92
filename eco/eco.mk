# METAL-ONLY ECO
# The base layout is built from the sources as they stand. An ECO's RTL and bench changes are a patch
# that make applies to a copy of the sources, and its layout is a script on the base's final database
# that wires spare cells. The ECO's results go to build/voq_slice_eco, as the base's go to
# build/voq_slice, and its own sign-off configurations judge them, one for each speed grade. A change
# names its patch and script with ECO_NAME (eco/NAME.patch, eco/NAME.tcl) and brings
# signoff/voq_slice_eco.toml and signoff/voq_slice_1ghz_eco.toml with their [frozen] tables. No ECO
# is open on the current base, so ECO_NAME is empty and make signoff signs off the base.
# The rules serve the base alone. An ECO is made on a released layout, whose final DEF hash
# eco/base_def.sha256 holds, and the derivative has no released layout yet.
ifeq ($(LEVEL),voq_slice)
ECO_NAME ?=
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_CHANGE := eco/$(ECO_NAME).tcl
ECO_SOURCE := build/eco/source
ECO_BUILD := build/$(FLOW_DESIGN)_eco
ECO_BASE := build/$(FLOW_DESIGN)/final/$(FLOW_DESIGN).odb
ECO_BASE_DEF ?= build/$(FLOW_DESIGN)/final/$(FLOW_DESIGN).def
ECO_CONFIG := signoff/$(FLOW_DESIGN)_eco.toml
ECO_CONFIG_1GHZ := signoff/$(FLOW_DESIGN)_1ghz_eco.toml

# PATCHED SOURCES
# The copy holds every source that synthesis, the bench and the project's checks read, and is made
# afresh when a copied file or the patch changes.
ECO_COPIED := Makefile design.json rtl tb tests macros constraints flow tools scripts model doc eco
eco_copied_files = $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_SOURCE).sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(eco_copied_files) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_SOURCE).sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py $@ $(ECO_SOURCE) build/eco/design.json

# SYNTHESIS OF THE PATCHED RTL
# Synthesis runs in the copy and writes to the ECO's folder, and runs again when the content of one of
# its inputs in the copy changes. Equivalence compares the ECO's layout with this netlist. The calls
# of make on the ECO's folder below need no synthesis, so these rules stand only in the first call.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
eco_synth_inputs := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)) constraints/$(FLOW_DESIGN).sdc \
	$(FLOW_SCRIPTS)/config.tcl tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SOURCE)/design.json flow-force
	@mkdir -p $(@D)
	@sha256sum $(eco_synth_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth/$(FLOW_DESIGN).v: $(ECO_BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL: $(@D)/log.txt"
	@cd $(ECO_SOURCE) && FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) $(SYNTHESIS) > $(CURDIR)/$(@D)/log.txt 2>&1 || \
		{ tail -30 $(CURDIR)/$(@D)/log.txt; exit 1; }
	@cat $(@D)/summary.txt
endif

# LAYOUT
# The stage reads the base's final database and writes its own, and ends with the router's stage
# checks.
metal_eco_inputs := $(ECO_BASE) $(FLOW_SCRIPTS)/metal_eco.tcl flow/lib/eco.tcl flow/lib/bus.tcl $(ECO_CHANGE) \
	$(FLOW_COMMON)

$(ECO_BUILD)/metal_eco/inputs.sha256: $(metal_eco_inputs) flow-force
	@mkdir -p $(@D)
	@sha256sum $(metal_eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/metal_eco/$(FLOW_DESIGN).odb: $(ECO_BUILD)/metal_eco/inputs.sha256
	@echo "metal_eco: $(@D)/log.txt"
	@FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_CHANGE) \
		STAGE_SCRIPT=$(FLOW_SCRIPTS)/metal_eco.tcl $(LAYOUT) > $(@D)/log.txt 2>&1 || \
		{ tail -40 $(@D)/log.txt; exit 1; }
	@grep "um from its target\|^nets routed again" $(@D)/log.txt
	@cat $(@D)/figures.txt

# The stage must stop, and name the nearest spare, when no free spare of a kind lies within its reach.
# The bad input is a change that asks for more spare gates of one kind beside one register than the
# clusters within reach hold. The spares are placed with the logic, so the placed database serves, and
# CI runs it.
metal-eco-fault: $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb
	@mkdir -p $(ECO_BUILD)/fault/metal_eco
	$(call checks_expect_failure,$(ECO_BUILD)/fault/log.txt,\
		FLOW_BUILD=$(ECO_BUILD)/fault ECO_BASE=$< ECO_CHANGE=tests/cases/eco_spares_exhausted.tcl \
		STAGE_SCRIPT=$(FLOW_SCRIPTS)/metal_eco.tcl $(LAYOUT),no free spare .* lies within)

# BASE
# The base that make builds must be the released base, byte for byte, since an ECO is made on it.
# eco/base_def.sha256 holds the SHA-256 of that base's final DEF, written by make eco-base-record
# from the release run's layout.
ECO_BASE_SHA256 := eco/base_def.sha256

eco-base-check:
	@test -f $(ECO_BASE_DEF) || { echo "no base layout $(ECO_BASE_DEF)"; exit 1; }
	@echo "$$(cut -d' ' -f1 $(ECO_BASE_SHA256))  $(ECO_BASE_DEF)" | sha256sum -c - || \
		{ echo "the base layout is not the one that the ECO was made on"; exit 1; }

eco-base-record: $(ECO_BASE_DEF)
	echo "$$(sha256sum $(ECO_BASE_DEF) | cut -d' ' -f1)  final DEF of the released base, written by make eco-base-record" \
		> $(ECO_BASE_SHA256)

# The placed layout's DEF, which is not the base's final one, must fail the comparison.
eco-base-check-fault: $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb
	$(call checks_expect_failure,$(ECO_BUILD)/fault/base_check.log,\
		$(MAKE) --no-print-directory eco-base-check ECO_BASE_DEF=$(FLOW_BUILD)/place/$(FLOW_DESIGN).def,not the one)

# FINISH, VIEWS AND SIGN-OFF
# The ECO's layout is finished, viewed and signed off by the base's own rules, on its own folder and
# with its own configuration. The project's checks run in the patched copy, on the ECO's layout, and
# the base's check runs beside them.
eco_make = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) \
	FINISH_SOURCE=$(ECO_BUILD)/metal_eco/$(FLOW_DESIGN).odb CONFIG=$(ECO_CONFIG) CONFIG_1GHZ=$(ECO_CONFIG_1GHZ)
eco_checks_make = CHECK_GIT_DIR=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO_SOURCE) FLOW_BUILD=build/$(FLOW_DESIGN) \
	CHECKS_LAYOUTS=$(CURDIR)/$(ECO_BUILD) ROUTE_START_STAGES=metal_eco ECO_BASE_DEF=$(CURDIR)/$(ECO_BASE_DEF)

.PHONY: eco-source eco-synth metal-eco metal-eco-fault eco-base-check eco-base-record eco-base-check-fault \
	eco-final eco-views eco-views-commit eco-picture eco-function signoff-current signoff-base
# make signoff-current signs off the base's current release: the ECO's layout while one is open, else the
# base. make signoff-base signs off the base layout with its own configuration.
ifneq ($(ECO_NAME),)
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth/$(FLOW_DESIGN).v
metal-eco: $(ECO_BUILD)/metal_eco/$(FLOW_DESIGN).odb
eco-final: metal-eco
	$(eco_make) gds
eco-views: eco-final
	$(eco_make) views
eco-views-commit: eco-final
	$(eco_make) views-commit
eco-picture: eco-final
	$(eco_make) picture

# The function groups of sign-off on the patched sources: the bench with the ECO's runs, coverage and
# mutants.
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out build/signoff/function_eco

signoff-current: metal-eco eco-synth
	$(eco_make) SIGNOFF_OUT=build/signoff/$(FLOW_DESIGN)_eco SIGNOFF_OUT_1GHZ=build/signoff/$(FLOW_DESIGN)_1ghz_eco \
		SIGNOFF_POWER= \
		SIGNOFF_CHECKS="$(SIGNOFF_CHECKS) eco-base-check" SIGNOFF_CHECK_MAKE="$(eco_checks_make)" signoff-layout
else
signoff-current: signoff-base

eco-source eco-synth metal-eco eco-final eco-views eco-views-commit eco-picture eco-function: eco-none
endif

signoff-base:
	$(MAKE) --no-print-directory signoff-layout

.PHONY: eco-none
eco-none:
	@echo "no ECO is open: name its patch and script with ECO_NAME"; exit 1
else
ECO_TARGETS := eco-source eco-synth metal-eco metal-eco-fault eco-base-check eco-base-record eco-base-check-fault \
	eco-final eco-views eco-views-commit eco-picture eco-function signoff-current signoff-base

.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "$@ serves the base alone: make $@"; exit 1
endif
