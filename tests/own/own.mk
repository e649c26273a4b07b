# Own checks of both levels

OWN_BUILD := $(FLOW_BUILD)/own
OWN_THREADS := 3

# Partition, routed
OWN_PART_DIR ?= $(FLOW_BUILD)/bf_part/final
OWN_PART_NETLIST ?= $(OWN_PART_DIR)/bf_part.v
OWN_PART_DEF ?= $(OWN_PART_DIR)/bf_part.def
OWN_PART_SPEF ?= $(OWN_PART_DIR)/extract/bf_part.spef
OWN_PART_LEF ?= $(FLOW_BUILD)/bf_part/abstract/bf_part.lef
OWN_PART_CHAINS ?= $(FLOW_BUILD)/bf_part/abstract/scan_chains.txt
OWN_PARTITIONS := u_part_sw u_part_nw u_part_se u_part_ne

# Top, routed where it is, else placed
# Without the top's SPEF, flat timing runs on placement parasitics and says that its figures are estimates.
OWN_TOP_FINAL := $(FLOW_BUILD)/hylia_bf/final
OWN_TOP_PLACE := $(FLOW_BUILD)/hylia_bf/place
OWN_TOP_NETLIST ?= $(firstword $(wildcard $(OWN_TOP_FINAL)/hylia_bf.v) $(OWN_TOP_PLACE)/hylia_bf.v)
OWN_TOP_DEF ?= $(firstword $(wildcard $(OWN_TOP_FINAL)/hylia_bf.def) $(OWN_TOP_PLACE)/hylia_bf.def)
OWN_TOP_SPEF ?= $(OWN_TOP_FINAL)/extract/hylia_bf.spef
OWN_TOP_DB ?= $(OWN_TOP_PLACE)/hylia_bf.odb

# Sign-off reports and the testbench's latency run
# Take the latency run from the four-state simulator, because the Verilator build leaves out the RTL's immediate
# assertions.
OWN_PART_REPORT ?= $(FLOW_BUILD)/signoff/bf_part_full/report.json
OWN_TOP_REPORT ?= $(FLOW_BUILD)/signoff/hylia_bf_full/report.json
OWN_LATENCY_LOG ?= build/tb/4state_latency.log

# Views and models
OWN_MACRO_LIBERTY := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_32x46.lib \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_2048x39.lib
OWN_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OWN_PART_LEFS := $(OWN_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
OWN_MACRO_MODELS := $(wildcard rtl/macros/*.v)
OWN_CLOCK_GATE_MODEL := tb/cells/ICGx1_ASAP7_75t_R.v
OWN_TARGETS := $(PYTHON) tests/own/targets.py
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN_CHECKS := own-scan-part own-scan-top own-xprop-top own-xprop-part own-flat-timing own-utilization \
    own-channels own-slvt-part own-slvt-top own-ir-part own-ir-top own-latency

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)

# Cell models of both levels' netlists, from Liberty
$(OWN_BUILD)/cells.v: $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST) tests/own/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/own/cell_models.py --liberty $(SLOW_LIBERTY) --netlist $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST) --out $@

# Scan shift at 100 MHz through every chain
# own_scan,NAME,TOP,NETLISTS,CLOCKS,CELL_MODELS,MORE_ARGUMENTS
define own_scan
	@rm -rf $(OWN_BUILD)/$(1) && mkdir -p $(OWN_BUILD)/$(1)
	@$(PYTHON) tests/own/scan_chains.py --top $(2) --netlist $(3) --clocks $(4) $(6) --out $(OWN_BUILD)/$(1)
	@set -o pipefail; $(SIMULATE_SHARED) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	    +incdir+$(OWN_BUILD)/$(1) $(5) $(OWN_MACRO_MODELS) $(3) tests/own/scan_shift_tb.sv 2>&1 \
	    | tee $(OWN_BUILD)/$(1)/sim.log | grep '^scan_shift: [cF]\|SCAN SHIFT'
	@grep -q '^SCAN SHIFT PASS' $(OWN_BUILD)/$(1)/sim.log
endef

own-scan-part: $(OWN_BUILD)/cells.v
	$(call own_scan,scan_part,bf_part,$(OWN_PART_NETLIST),clk,$(OWN_BUILD)/cells.v,--recorded $(OWN_PART_CHAINS))

own-scan-top: $(OWN_BUILD)/cells.v
	$(call own_scan,scan_top,hylia_bf,$(OWN_TOP_NETLIST) $(OWN_PART_NETLIST),clk hclk,$(OWN_BUILD)/cells.v,)

# Four-state simulation from an all-X start through reset
# The bench holds both resets low for 16 cycles unless OWN_XPROP_STIMULUS names a file of control lines.
# own_xprop,NAME,FILES
OWN_XPROP_LOGS ?= $(OWN_BUILD)/xprop
define own_xprop
	@mkdir -p $(OWN_XPROP_LOGS)
	@set -o pipefail; $(SIMULATE_SHARED) --timescale 1ns/1ps --top xprop_tb $(2) tests/own/xprop_tb.sv \
	    $(if $(OWN_XPROP_STIMULUS),+stimulus=$(OWN_XPROP_STIMULUS)) 2>&1 \
	    | tee $(OWN_XPROP_LOGS)/$(1).log | grep '^xprop\|XPROP'
	@grep -q '^XPROP PASS' $(OWN_XPROP_LOGS)/$(1).log
endef

own-xprop-top:
	$(call own_xprop,top,$(call design_files,hylia_bf) $(OWN_MACRO_MODELS) $(OWN_CLOCK_GATE_MODEL))

own-xprop-part: $(OWN_BUILD)/cells.v
	$(call own_xprop,part,-nospecify -DPARTITION $(OWN_BUILD)/cells.v $(OWN_MACRO_MODELS) $(OWN_PART_NETLIST))

# Flat timing across both levels, one corner and one mode a session
# own_flat,CORNER,LIBERTY_CORNER,MODE,SDC,TOP,NETLISTS,TOP_SPEF,PART_SPEF,PARTITIONS,ESTIMATE,REPORT_DIR
define own_flat
OWN_CORNER=$(1) OWN_MODE=$(3) OWN_SDC=$(strip $(4)) OWN_TOP=$(strip $(5)) OWN_NETLISTS="$(strip $(6))" \
    OWN_TOP_SPEF=$(strip $(7)) OWN_PART_SPEF=$(strip $(8)) OWN_PARTITIONS="$(strip $(9))" OWN_ESTIMATE=$(strip $(10)) \
    OWN_REPORT_DIR=$(strip $(11)) OWN_THREADS=$(OWN_THREADS) \
    OWN_LIBERTY="$(call corner_liberty,$(2)) $(OWN_MACRO_LIBERTY)" \
    $(LAYOUT) tests/own/flat_timing.tcl > $(strip $(11))/$(1)_$(3).log 2>&1; \
    status=$$?; grep '^flat_timing' $(strip $(11))/$(1)_$(3).log; \
    if [ $$status -ne 0 ] || ! grep -q '^flat_timing.*: pass' $(strip $(11))/$(1)_$(3).log; then failed="$$failed $(1)/$(3)"; fi
endef

OWN_TIMING := $(OWN_BUILD)/timing
OWN_ESTIMATE_SPEF := $(OWN_TIMING)/hylia_bf_estimate.spef

# The block's budgets at one corner
# Flat timing holds the netlist to the port budgets that the top's sign-off and its views give: the top's SDC,
# resolved at that corner on the top's routed layout with the partition's timing views, names the top register
# nearest the mean arrival of the top's own registers. Read on the flat netlist, at_mean_arrival would count
# the partitions' registers too and pick one inside a partition. Before the top is routed the budgets count from
# the ideal clock, and the constraints are read as they are.
FLAT_BUDGET_NOTE := Port budgets count from the register that the top SDC names at this corner: the one nearest the mean arrival of the top registers alone.
# own_top_sdc,MODE,CORNER
define own_top_sdc
( HANDOFF_THREADS=$(OWN_THREADS) FLOW_HOOKS=$(TOP_HOOKS) HANDOFF_TOP=hylia_bf HANDOFF_CORNER=$(2) \
    HANDOFF_DB=$(OWN_TOP_FINAL)/hylia_bf.odb HANDOFF_MACRO_LIBERTY="$(HANDOFF_TOP_MACRO_LIBERTY)" \
    HANDOFF_BLOCK_LIBERTY=$(ROUTED_ABSTRACT)/bf_part_CORNER.lib HANDOFF_SPEF=$(OWN_TOP_SPEF) \
    HANDOFF_SDC=constraints/hylia_bf.$(1).sdc HANDOFF_GENERATOR="make own-flat-timing" \
    HANDOFF_BUDGET_NOTE="$(FLAT_BUDGET_NOTE)" HANDOFF_OUT=$(OWN_TIMING)/hylia_bf.$(1).$(2).sdc \
    $(LAYOUT) flow/lib/handoff_sdc.tcl > $(OWN_TIMING)/hylia_bf.$(1).$(2).sdc.log 2>&1 \
    || { tail -n 20 $(OWN_TIMING)/hylia_bf.$(1).$(2).sdc.log; echo "own-flat-timing: FAIL: no $(1) budgets at $(2)"; } ) &
endef

own-flat-timing:
	@mkdir -p $(OWN_TIMING) && rm -f $(OWN_TIMING)/*.txt $(OWN_TIMING)/*.log $(OWN_TIMING)/*.sdc
	@set -e; \
	if [ -f $(OWN_TOP_SPEF) ]; then \
	    spef=$(OWN_TOP_SPEF); estimate=0; \
	    $(foreach corner,slow fast,$(foreach mode,func shift,$(call own_top_sdc,$(mode),$(corner)))) wait; \
	    for corner in slow fast; do for mode in func shift; do \
	        grep -h '^handoff.*budgets on' $(OWN_TIMING)/hylia_bf.$$mode.$$corner.sdc.log | sed "s/^handoff/own-flat-timing/"; \
	        if ! grep -q '^handoff.*none through the helper' $(OWN_TIMING)/hylia_bf.$$mode.$$corner.sdc.log; then \
	            echo "own-flat-timing: FAIL: the $$mode budgets at $$corner were not written"; exit 1; fi; \
	    done; done; \
	else \
	    echo "own-flat-timing: no $(OWN_TOP_SPEF) yet, so the top's parasitics are estimated from $(OWN_TOP_DB)"; \
	    OWN_DB=$(OWN_TOP_DB) OWN_SPEF=$(OWN_ESTIMATE_SPEF) OWN_THREADS=$(OWN_THREADS) \
	        OWN_LIBERTY="$(SLOW_LIBERTY) $(OWN_MACRO_LIBERTY) $(FLOW_BUILD)/bf_part/abstract/bf_part_slow.lib" \
	        $(LAYOUT) tests/own/top_parasitics.tcl > $(OWN_TIMING)/estimate.log 2>&1 \
	        || { tail -n 20 $(OWN_TIMING)/estimate.log; exit 1; }; \
	    grep '^top_parasitics' $(OWN_TIMING)/estimate.log; \
	    spef=$(OWN_ESTIMATE_SPEF); estimate=1; \
	    for corner in slow fast; do for mode in func shift; do \
	        cp constraints/hylia_bf.$$mode.sdc $(OWN_TIMING)/hylia_bf.$$mode.$$corner.sdc; done; done; \
	fi; \
	set +e; failed=""; \
	$(foreach corner,slow:SS fast:FF,$(foreach mode,func shift,\
	    $(call own_flat,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(mode),\
	    $(OWN_TIMING)/hylia_bf.$(mode).$(word 1,$(subst :, ,$(corner))).sdc,hylia_bf,$(OWN_PART_NETLIST) $(OWN_TOP_NETLIST),$$spef,$(OWN_PART_SPEF),\
	    $(OWN_PARTITIONS),$$estimate,$(OWN_TIMING));)) \
	echo "own-flat-timing: summary"; cat $(OWN_TIMING)/slow_func.txt $(OWN_TIMING)/slow_shift.txt \
	    $(OWN_TIMING)/fast_func.txt $(OWN_TIMING)/fast_shift.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "own-flat-timing: FAIL:$$failed"; exit 1; fi; \
	echo "own-flat-timing: pass"

# Targets of the specification that sign-off does not measure
own-utilization:
	@$(OWN_TARGETS) utilization --def $(OWN_PART_DEF) --lef $(OWN_PART_LEFS)

own-channels:
	@$(OWN_TARGETS) channels --def $(OWN_TOP_DEF) --lef $(OWN_PART_LEF) --master bf_part --limit 10

own-slvt-part:
	@$(OWN_TARGETS) threshold --netlist $(OWN_PART_NETLIST) --limit 32

own-slvt-top:
	@$(OWN_TARGETS) threshold --netlist $(OWN_TOP_NETLIST) --limit 32

own-ir-part:
	@$(OWN_TARGETS) ir --report $(OWN_PART_REPORT) --level bf_part --limit 0.5

own-ir-top:
	@$(OWN_TARGETS) ir --report $(OWN_TOP_REPORT) --level hylia_bf --limit 2.5

own-latency:
	@$(OWN_MAKE) sim-4state TB_TESTS=latency
	@$(OWN_TARGETS) latency --log $(OWN_LATENCY_LOG)

# Every check, with a summary at the end
own-checks:
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/summary.new; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(OWN_MAKE) $$check; then result=pass; else result=FAIL; failed="$$failed $$check"; fi; \
	    printf '%-18s %s\n' $$check $$result >> $(OWN_BUILD)/summary.new; \
	done; \
	mv $(OWN_BUILD)/summary.new $(OWN_BUILD)/summary.txt; \
	echo "== own-checks summary"; cat $(OWN_BUILD)/summary.txt; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) checks pass"

# Each check must fail on its bad input, and for the planted reason
# own_bad,NAME,EXPECTED_TEXT,COMMAND
OWN_CASES := tests/own/cases
OWN_BAD := $(OWN_BUILD)/bad
define own_bad
	@echo "== $(1)"
	@if ( $(3) ) > $(OWN_BAD)/$(1).log 2>&1; then \
	    cat $(OWN_BAD)/$(1).log; echo "own-checks-bad: $(1) passed a bad input"; exit 1; \
	fi; \
	grep -h 'FAIL' $(OWN_BAD)/$(1).log | head -n 6; \
	if ! grep -q '$(2)' $(OWN_BAD)/$(1).log; then \
	    echo "own-checks-bad: $(1) failed without '$(2)', see $(OWN_BAD)/$(1).log"; exit 1; \
	fi
	@echo "own-checks-bad: $(1) fails as it should"
endef

own-checks-bad:
	@mkdir -p $(OWN_BAD)
	@$(PYTHON) tests/own/cell_models.py --liberty $(SLOW_LIBERTY) --netlist $(OWN_CASES)/scan_stuck.v \
	    --out $(OWN_BAD)/cells.v > $(OWN_BAD)/cell_models.log
	$(call own_bad,scan-stuck,FAIL chain 1,$(OWN_MAKE) own-bad-scan OWN_BAD_NETLIST=$(OWN_CASES)/scan_stuck.v)
	$(call own_bad,scan-broken,chain 1: broken,$(OWN_MAKE) own-bad-scan OWN_BAD_NETLIST=$(OWN_CASES)/scan_broken.v)
	$(call own_bad,xprop-top,XPROP FAIL,$(OWN_MAKE) own-xprop-top \
	    OWN_XPROP_LOGS=$(OWN_BAD)/xprop OWN_XPROP_STIMULUS=$(OWN_CASES)/xprop_no_core_reset.mem)
	$(call own_bad,xprop-part,XPROP FAIL,$(OWN_MAKE) own-xprop-part \
	    OWN_XPROP_LOGS=$(OWN_BAD)/xprop OWN_XPROP_STIMULUS=$(OWN_CASES)/xprop_part_no_reset.mem)
	$(call own_bad,flat-timing,FAIL: negative slack,rm -rf $(OWN_BAD)/timing && mkdir -p $(OWN_BAD)/timing && \
	    $(call own_flat,slow,SS,func,$(OWN_CASES)/flat_tight.sdc,flat_top,$(OWN_CASES)/flat_part.v $(OWN_CASES)/flat_top.v,\
	    $(OWN_CASES)/flat_top.spef,$(OWN_CASES)/flat_part.spef,u_a u_b,0,$(OWN_BAD)/timing); [ -z "$$failed" ])
	$(call own_bad,utilization,lies outside 51% to 57%,$(OWN_TARGETS) utilization --def $(OWN_CASES)/util_dense.def \
	    --lef $(OWN_CELL_LEFS))
	$(call own_bad,channels,channels wider than 10 um,$(OWN_TARGETS) channels --def $(OWN_CASES)/channel_11um.def \
	    --lef $(OWN_CASES)/part_outline.lef --master bf_part --limit 10)
	$(call own_bad,slvt,SLVT takes 40.0%,$(OWN_TARGETS) threshold --netlist $(OWN_CASES)/slvt_heavy.v --limit 32)
	$(call own_bad,ir-over,exceeds 0.5%,$(OWN_TARGETS) ir --report $(OWN_CASES)/ir_over.json --level bf_part --limit 0.5)
	$(call own_bad,ir-missing,no IR report,$(OWN_TARGETS) ir --report $(OWN_BAD)/no_such_run/report.json --level bf_part \
	    --limit 0.5)
	$(call own_bad,latency,error lines in the run,$(OWN_TARGETS) latency --log $(OWN_CASES)/latency_fail.log)
	@echo "own-checks-bad: every check failed on its bad input"

.PHONY: own-bad-scan
own-bad-scan:
	$(call own_scan,bad/scan,scan_case,$(OWN_BAD_NETLIST),clk,$(OWN_BAD)/cells.v,)
