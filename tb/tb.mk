# Testbench runs

TB_TESTS  := workload latency extremes straddle syncpos compound ahb rst_core rst_fabric descriptor band clamped
TB_TOP    := hylia_bf_tb
TB_PERIOD := 0.88889
TB_SEED   ?= 1
TB_JOBS   ?= 2
TB_BUILD  := build/tb
TB_RTL    := $(wildcard rtl/*.v)
TB_MODELS := $(wildcard rtl/macros/*.v) tb/cells/ICGx1_ASAP7_75t_R.v
TB_SOURCES := $(TB_RTL) $(TB_MODELS) tb/hylia_bf_tb.sv
TB_VERILATED := $(TB_BUILD)/verilator/V$(TB_TOP)

VERILATOR ?= verilator

# The simulator's command comes from tools/tools.mk
SIMULATE ?= $(SIMULATOR)

.PHONY: sim sim-4state

$(TB_BUILD)/files.f: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_SOURCES) > $@

$(TB_VERILATED): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -O3 -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator $(TB_SOURCES)

# Run every test from the repository root; a run passes only when its last line is BENCH PASS.
# Verilator's closing report lines start with "- " and are left out of that judgement.
sim: $(TB_VERILATED)
	@failed=""; \
	for test in $(TB_TESTS); do \
	    log=$(TB_BUILD)/verilator_$$test.log; \
	    echo "sim: $$test"; \
	    start=$$(date +%s%N); \
	    $(TB_VERILATED) +test=$$test +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep '^FIGURE' $$log; \
	    printf 'sim: %-11s %-32s %6d ms\n' $$test "$$last" $$(( (end - start) / 1000000 )); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim: failed:$$failed"; exit 1; fi; \
	echo "sim: all $(words $(TB_TESTS)) runs pass"

sim-4state: $(TB_BUILD)/files.f
	@if [ -z "$(SIMULATE)" ]; then echo "sim-4state: no simulator command (SIMULATE), see tools/"; exit 1; fi
	@failed=""; \
	for test in $(TB_TESTS); do \
	    log=$(TB_BUILD)/4state_$$test.log; \
	    echo "sim-4state: $$test"; \
	    $(SIMULATE) --timescale 1ns/1ps -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed $(TB_SEED) \
	        +test=$$test +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    grep '^FIGURE' $$log; \
	    printf 'sim-4state: %-11s %s (exit %d)\n' $$test "$$last" $$status; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-4state: failed:$$failed"; exit 1; fi; \
	echo "sim-4state: all $(words $(TB_TESTS)) runs pass"
