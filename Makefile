# VOQ SLICE BUILD
# Every result is rebuilt from committed files. Results go to build/.

SHELL := /bin/bash
DESIGN := voq_slice
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/finish.mk
include tools/equiv.mk

.PHONY: all ci signoff signoff-function signoff-early signoff-full

all: groute

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF GROUPS
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

signoff-early: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/$(DESIGN).def -j $(SIGNOFF_THREADS) --out build/signoff/early

include scripts/checks.mk
include model/model.mk
include eco/eco.mk
