# BENCH STOPS
# The bench stops when the queues that a case names coincide, and when it would drive a destination
# or queue that the part does not have, which the port would fold onto another one. Each bad case is
# a patch to a copy of the bench, run on the RTL of the level that LEVEL names. Its target passes when
# the run fails with the stop's own message.
.PHONY: bench-faults bench-queues-fault bench-segment-dest-fault bench-link-dest-fault bench-grant-queue-fault

BENCH_FAULTS_DIR ?= $(CHECKS_BUILD)/bench_faults

bench-faults: bench-queues-fault bench-segment-dest-fault bench-link-dest-fault bench-grant-queue-fault

# $(1) patch, $(2) run, $(3) the stop's message
define bench_fault
	@rm -rf $(BENCH_FAULTS_DIR)/$(1)
	@mkdir -p $(BENCH_FAULTS_DIR)/$(1)
	@cp -r tb $(BENCH_FAULTS_DIR)/$(1)/
	patch -s -p1 -d $(BENCH_FAULTS_DIR)/$(1) < tests/cases/$(1).patch
	$(call checks_expect_failure,$(BENCH_FAULTS_DIR)/$(1)/run.log,\
		$(call check_simulate,voq_tb) $(CHECKS_MACRO_MODELS) $(CHECKS_RTL) \
		$(addprefix $(BENCH_FAULTS_DIR)/$(1)/,$(shell cat tb/bench.f)) +test=$(2),$(3))
endef

# The parity wait case's flushed destination on that of its first other queue, the fold of d+77 at 64
bench-queues-fault:
	$(call bench_fault,bench_queues_coincide,ecc,the queues that parity wait case 0 names coincide)

# Destinations and queues one size too high, which the ports would fold onto the intended ones
bench-segment-dest-fault:
	$(call bench_fault,bench_segment_dest_out_of_range,latency,driven on seg_dest)

bench-link-dest-fault:
	$(call bench_fault,bench_link_dest_out_of_range,regs,driven on lnk_dest)

bench-grant-queue-fault:
	$(call bench_fault,bench_grant_queue_out_of_range,latency,driven on sch_grant_queue)
