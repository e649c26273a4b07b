# Hylia-BF

.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/flow.mk
include model/model.mk
include tb/tb.mk
include tests/own/own.mk
include flow/handoff.mk
include flow/hold.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: help ci ci-bench check-flow-faults signoff

help:
	@echo "make model              reference model, delay check and test vectors"
	@echo "make sim                testbench runs in Verilator"
	@echo "make ci                 what every landing runs"
	@echo "make bf_part-place      partition through placement (hylia_bf-place for the top)"
	@echo "make bf_part-final      partition through routing and GDS"
	@echo "make bf_part-timing     the partition's timing of record (hylia_bf-timing for the top)"
	@echo "make signoff            both levels to GDS, their whole sign-off and the own checks"
	@echo "make handoff            the hand-off views of both levels, read back, after make signoff"
	@echo "make hold-classes       the hold buffers of each final layout by class"
	@echo "make hylia_bf-ir-shifts the top's static drop with the bump arrays moved by half their pitch"

# Sign-off's design, bench, coverage and mutant checks of the sources
ci-bench:
	$(SIGNOFF) run signoff/hylia_bf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

# The flow's stopping checks on planted faults
check-flow-faults: bf_part-place
	@mkdir -p $(FLOW_BUILD)/flow/faults
	CHECK_DB=$(FLOW_BUILD)/bf_part/place/bf_part.odb CHECK_SDC=$(FLOW_BUILD)/bf_part/flow.sdc \
	    CHECK_DIR=$(FLOW_BUILD)/flow/faults $(LAYOUT) tests/flow/check_flow_faults.tcl

# Every landing
ci: ci-bench ci-flow check-flow-faults
	@echo "ci: all checks passed"

# Static drop with the bump arrays as committed and moved by half their pitch east and north
# Each run reads the final layout as it stands and the partition's whole run, so it comes after both. The moved
# arrays' configurations are written under build/ by signoff/bumps.py.
IR_SHIFTS := east:25:0 north:0:25
IR_JOBS ?= 2
.PHONY: hylia_bf-ir-shifts
hylia_bf-ir-shifts:
	@mkdir -p $(FLOW_BUILD)/signoff/bumps
	@for shift in $(IR_SHIFTS); do \
	    IFS=: read name x y <<< "$$shift"; \
	    $(PYTHON) signoff/bumps.py --config signoff/hylia_bf.toml --shift $$x $$y \
	        > $(FLOW_BUILD)/signoff/bumps/hylia_bf_$$name.toml || exit 1; \
	done
	@pids=""; \
	for config in signoff/hylia_bf.toml $(foreach shift,$(IR_SHIFTS),$(FLOW_BUILD)/signoff/bumps/hylia_bf_$(word 1,$(subst :, ,$(shift))).toml); do \
	    name=$$(basename $$config .toml); \
	    echo "ir: $$config, log in $(FLOW_BUILD)/signoff/ir_$$name.log"; \
	    $(SIGNOFF) run $$config --only ir -j $(IR_JOBS) --out $(FLOW_BUILD)/signoff/ir_$$name \
	        > $(FLOW_BUILD)/signoff/ir_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "drop/\|error\|SIGNOFF" $(FLOW_BUILD)/signoff/ir_*.log; \
	exit $$failed

# Every result from the committed files
# Both levels are built to GDS, each is signed off whole, the partition first because the top counts its run, and
# the own checks then read the layouts and the sign-off reports. Each level's timing of record is read before its
# sign-off run. The partition's sign-off run reads only its final layout, so it runs beside the top's layout,
# which reads that layout too and writes only under the top's folders; its log is in build/signoff.
signoff:
	$(MAKE) --no-print-directory bf_part-timing
	@mkdir -p $(FLOW_BUILD)/signoff
	@echo "signoff: bf_part's whole run beside the top's layout, log in $(FLOW_BUILD)/signoff/bf_part_full.log"
	@$(MAKE) --no-print-directory bf_part-signoff > $(FLOW_BUILD)/signoff/bf_part_full.log 2>&1 & part=$$!; \
	top=0; $(MAKE) --no-print-directory hylia_bf-place && $(MAKE) --no-print-directory hylia_bf-timing || top=1; \
	wait $$part; part_status=$$?; tail -n 12 $(FLOW_BUILD)/signoff/bf_part_full.log; \
	if [ $$part_status -ne 0 ]; then echo "signoff: bf_part's whole run FAILED"; exit 1; fi; \
	if [ $$top -ne 0 ]; then echo "signoff: the top's layout FAILED"; exit 1; fi
	$(MAKE) --no-print-directory hylia_bf-signoff
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-bad
	@echo "signoff: both levels signed off and every own check passed"
