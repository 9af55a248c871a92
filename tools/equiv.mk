ifndef FLOW_BUILD
include flow/flow.mk
endif
ifndef CHECK_LAYOUT_TOOL
include tools/checks.mk
endif

# PLACED NETLIST AGAINST THE RTL
EQUIV_DIR := build/equiv$(LEVEL_SUFFIX)
EQUIV_LAYOUT := $(FLOW_BUILD)/place/$(FLOW_DESIGN).odb
EQUIV_STAGES := $(FLOW_BUILD)/synth/stages
EQUIV_RTL := $(FLOW_RTL)
EQUIV_THREADS := 4
EQUIV_WALL_S := 300
EQUIV_FAULT_CASE := tests/cases/equiv_gate_changed.tcl

# Slow corner libraries of synthesis
EQUIV_LIBERTY = $(shell echo 'source $(FLOW_SCRIPTS)/config.tcl; puts $$liberty_files(SS)' | tclsh)

equiv_comma := ,
equiv_space := $(subst ,, )

.PHONY: equiv-place equiv-place-fault equiv-force

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in the layout, so both sides drop them.
# The reference and the job are written afresh for every run, since a proof against a stale reference
# would pass unseen.
$(EQUIV_DIR)/reference/reference.v: equiv-force
	@mkdir -p $(@D)
	@test -n "$(strip $(EQUIV_LIBERTY))" || { echo "no libraries from $(FLOW_SCRIPTS)/config.tcl"; exit 1; }
	gatesyn ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $@ \
		$(filter %_pkg.sv,$(EQUIV_RTL)) $(filter-out %_pkg.sv,$(EQUIV_RTL)) \
		> $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; rm -f $@; exit 1; }

# JOB
# Registers are matched by behaviour (mode replace). Many registers of the reference are words with
# generated names, and a one-to-one pairing left them without a partner and gave no answer. An x of
# the RTL may stand for any value that serves (golden_x dont_care): the queue-state pipeline reads its
# five-entry in-flight table with a 3-bit index, and an index of 5 to 7, which the table's bound
# excludes but a power-up state can hold, reads x. With golden_x free, which asks the netlist to agree
# with every value of such an x, the check found no register relation within 900 s; with dont_care it
# proved the placed netlist in about 3 minutes. Nothing may be dropped or guessed. The inner netlists
# of synthesis only guide the search.
define equiv_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$(FLOW_DESIGN).v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(FLOW_DESIGN)'
verilog_design2_top: '$(FLOW_DESIGN)'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))]
mode: replace
golden_x: dont_care
coarse_cells: true
no_guess: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$(realpath $(EQUIV_STAGES))']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# Make expands the whole recipe before it runs, so the file is written ahead of the test and goes
# again when the test fails.
$(EQUIV_DIR)/job.yaml: equiv-force | $(EQUIV_DIR)
	$(file >$@,$(equiv_job))
	@test -d $(EQUIV_STAGES) || { echo "no inner netlists of synthesis in $(EQUIV_STAGES)"; rm -f $@; exit 1; }

$(EQUIV_DIR):
	mkdir -p $@

equiv-force:

# RUN
# $(1) is the run's folder and $(2) a test case that changes the layout before the netlist is written.
# The checker refuses inputs in its working folder or behind a symbolic link (build/ is one), so it
# works in the real path of the folder, with the netlist and the reference one folder below.
define equiv_run
	@rm -rf $(1)
	@mkdir -p $(1)/inputs
	CHECK_LAYOUT=$(EQUIV_LAYOUT) CHECK_OUT=$(1)/inputs CHECK_NETLIST_NAME=layout.v CHECK_CASE=$(2) \
		$(CHECK_LAYOUT_TOOL) scripts/write_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' \
		$(1)/inputs/layout.v > $(1)/inputs/$(FLOW_DESIGN).v
	@grep -q '^ wire \[[0-9]*:0\] scan_out;$$' $(1)/inputs/$(FLOW_DESIGN).v || \
		{ echo "scan_out was not taken off the netlist"; exit 1; }
	cp $(EQUIV_DIR)/reference/reference.v $(EQUIV_DIR)/reference/reference.v.boxes $(1)/inputs/
	cp $(EQUIV_DIR)/job.yaml $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h "Verdict\|Found difference" $(1)/run.log || tail -20 $(1)/run.log
endef

# Only exit 0 is a proof. Exit 2 is no answer within the budget, which can hide a real fault.
equiv-place: $(EQUIV_LAYOUT) $(EQUIV_DIR)/reference/reference.v $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR)/place,)
	@test "$$(cat $(EQUIV_DIR)/place/status)" = 0 || \
		{ echo "the placed netlist is not proved equal to the RTL (exit $$(cat $(EQUIV_DIR)/place/status))"; exit 1; }

# The same run on a netlist with one gate changed must end in a difference (exit 1), and fails on a
# proof or on any other end.
equiv-place-fault: $(EQUIV_LAYOUT) $(EQUIV_DIR)/reference/reference.v $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_CASE)
	$(call equiv_run,$(EQUIV_DIR)/fault,$(EQUIV_FAULT_CASE))
	@grep -h "changed from" $(EQUIV_DIR)/fault/netlist.log
	@case "$$(cat $(EQUIV_DIR)/fault/status)" in \
		1) echo "the check found the changed gate, as it must";; \
		0) echo "the check proved a netlist with a changed gate"; exit 1;; \
		*) echo "the check stopped for another reason than the changed gate (exit $$(cat $(EQUIV_DIR)/fault/status))"; exit 1;; \
	esac

# RELEASE 4.0 NETLIST AGAINST THE RTL
# At NUM_DEST = 128 the RTL must elaborate to the logic that release 4.0 signed off. Release 4.0's
# sources are taken from its commit and synthesized by its own script in a folder of their own, and
# that netlist is proved equal to the present RTL. The scan outputs are tied low on both sides, so no
# port is removed and scan_en is left free. It applies to checkouts up to 5f2dc48 (release 5.0):
# release 5.1 changes the credit count's logic.
EQUIV_RELEASE_COMMIT := 6bf10b1
EQUIV_RELEASE_DIR := build/equiv_release
EQUIV_RELEASE_TOP := voq_slice
EQUIV_RELEASE_RTL := $(sort $(wildcard rtl/*.sv))

# The checker refuses a path through a symbolic link, so the hints name the real folder.
define equiv_release_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/release.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(EQUIV_RELEASE_TOP)'
verilog_design2_top: '$(EQUIV_RELEASE_TOP)'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))]
mode: replace
golden_x: dont_care
coarse_cells: true
no_guess: true
clock: ['clk']
hints: ['$(realpath $(EQUIV_RELEASE_DIR))/release/synth/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

.PHONY: equiv-release

$(EQUIV_RELEASE_DIR):
	mkdir -p $@

# Make expands the recipe, and so writes the job, once the folder exists and before the first line
# runs. Only exit 0 is a proof.
ifneq ($(LEVEL_SUFFIX),)
equiv-release:
	@echo "release $(EQUIV_RELEASE_COMMIT) is of the base part: run equiv-release without LEVEL"; exit 1
else
equiv-release: | $(EQUIV_RELEASE_DIR)
	$(file >$(EQUIV_RELEASE_DIR)/job.yaml,$(equiv_release_job))
	@test -n "$(strip $(EQUIV_LIBERTY))" || { echo "no libraries from $(FLOW_SCRIPTS)/config.tcl"; exit 1; }
	@rm -rf $(EQUIV_RELEASE_DIR)/source $(EQUIV_RELEASE_DIR)/release $(EQUIV_RELEASE_DIR)/run
	@mkdir -p $(EQUIV_RELEASE_DIR)/source $(EQUIV_RELEASE_DIR)/run/inputs
	git archive $(EQUIV_RELEASE_COMMIT) rtl constraints tools flow | tar -x -C $(EQUIV_RELEASE_DIR)/source
	cd $(EQUIV_RELEASE_DIR)/source && FLOW_BUILD=$(realpath $(EQUIV_RELEASE_DIR))/release gatesyn tools/synth.tcl \
		> ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	cp $(EQUIV_RELEASE_DIR)/release/synth/$(EQUIV_RELEASE_TOP).v $(EQUIV_RELEASE_DIR)/run/inputs/release.v
	@sha256sum $(EQUIV_RELEASE_DIR)/run/inputs/release.v
	gatesyn ref --top $(EQUIV_RELEASE_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) \
		--findings $(EQUIV_RELEASE_DIR)/findings.txt -o $(EQUIV_RELEASE_DIR)/run/inputs/reference.v \
		$(filter %_pkg.sv,$(EQUIV_RELEASE_RTL)) $(filter-out %_pkg.sv,$(EQUIV_RELEASE_RTL)) \
		> $(EQUIV_RELEASE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_RELEASE_DIR)/reference.log; exit 1; }
	cp $(EQUIV_RELEASE_DIR)/job.yaml $(EQUIV_RELEASE_DIR)/run/job.yaml
	cd "$$(realpath $(EQUIV_RELEASE_DIR)/run)" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h "Verdict\|Found difference" $(EQUIV_RELEASE_DIR)/run/run.log || tail -20 $(EQUIV_RELEASE_DIR)/run/run.log
	@test "$$(cat $(EQUIV_RELEASE_DIR)/run/status)" = 0 || \
		{ echo "the RTL is not proved equal to release $(EQUIV_RELEASE_COMMIT) (exit $$(cat $(EQUIV_RELEASE_DIR)/run/status))"; exit 1; }
endif
