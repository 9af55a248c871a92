# VOQ SLICE BUILD
# Every result is rebuilt from committed files. Results go to build/.

SHELL := /bin/bash
SIGNOFF_THREADS ?= 8

# PARTS
# The base part, voq_slice, has 128 destinations and the derivative, voq_slice_d64, has 64. Each has
# its own layout, and a make call builds the part that LEVEL names. make signoff takes both.
LEVEL ?= voq_slice
LEVELS := voq_slice voq_slice_d64
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)', expected one of $(LEVELS))
endif
DESIGN := $(LEVEL)
CONFIG := signoff/$(DESIGN).toml
CONFIG_1GHZ := signoff/$(DESIGN)_1ghz.toml

# SPEED GRADES
# The base's layout is signed off at two grades, each as a level of its own, and the derivative's at
# 900 MHz. The constraints take the grade from VOQ_GRADE, so every rule that reads them names its
# grade. Each layout is built at the grade that its settings name.
ifeq ($(LEVEL),voq_slice)
GRADES := 900mhz 1ghz
grade_level_900mhz := $(DESIGN)
grade_level_1ghz := $(DESIGN)_1ghz
LAYOUT_SETTINGS := flow/voq_slice/config.tcl
else
GRADES := 900mhz
grade_level_900mhz := $(DESIGN)
LAYOUT_SETTINGS := flow/$(DESIGN)/config.tcl
endif
grade_period_ns_900mhz := 1.111
grade_period_ns_1ghz := 1.0
LAYOUT_GRADE := $(shell sed -n 's/^set layout_grade \([0-9a-z]*\)$$/\1/p' $(LAYOUT_SETTINGS))
ifeq ($(filter $(LAYOUT_GRADE),$(GRADES)),)
$(error $(LAYOUT_SETTINGS) sets no grade of $(GRADES) for the layout)
endif

include tools/tools.mk
include flow/flow.mk
include flow/finish.mk
include tools/equiv.mk

.PHONY: all ci signoff signoff-function signoff-early signoff-function-1ghz signoff-early-1ghz signoff-full

all: groute

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF GROUPS
# The results of a level other than the base go to folders with its suffix.
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function$(LEVEL_SUFFIX)

signoff-early: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/$(DESIGN).def -j $(SIGNOFF_THREADS) --out build/signoff/early$(LEVEL_SUFFIX)

# The 1.0 GHz level's bench runs at its own period. Coverage and mutants do not depend on the period,
# so the first level's runs serve both. The derivative has no such grade.
ifneq ($(filter 1ghz,$(GRADES)),)
signoff-function-1ghz:
	signoff run $(CONFIG_1GHZ) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/function_1ghz

signoff-early-1ghz: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run $(CONFIG_1GHZ) --early $(FLOW_BUILD)/place/$(DESIGN).def -j $(SIGNOFF_THREADS) \
		--out build/signoff/early_1ghz
else
signoff-function-1ghz signoff-early-1ghz:
	@echo "$(DESIGN) has no 1.0 GHz grade: its grades are $(GRADES)"; exit 1
endif

# SIGN-OFF
# make signoff signs off both parts, one after the other, since one sign-off run takes up to 36 GB of
# memory: the base as it stands (an open ECO's layout, else the base layout, eco/eco.mk), then the
# derivative in its own folder, whatever folder the call names for the base. The derivative runs even
# when the base fails, and the target fails if either failed. At the derivative's level, make signoff
# signs off the derivative alone.
ifeq ($(LEVEL),voq_slice)
signoff:
	@failed=; \
	$(MAKE) --no-print-directory signoff-current || failed="$$failed voq_slice"; \
	$(MAKE) --no-print-directory LEVEL=voq_slice_d64 FLOW_BUILD=build/voq_slice_d64 signoff || \
		failed="$$failed voq_slice_d64"; \
	if [ -n "$$failed" ]; then echo "make signoff failed at$$failed"; exit 1; fi
else
signoff: signoff-layout
endif

include scripts/checks.mk
include tests/bench_faults.mk
include model/model.mk
include eco/eco.mk
