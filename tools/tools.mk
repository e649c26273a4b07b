# Tool commands

# Synthesis: $(SYNTHESIZE) TOP FILE_LIST SDC OUT_DIR, with LIBERTY_FILES and MACRO_LIBERTY in the environment
SYNTH_TOOL := gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout: $(LAYOUT) SCRIPT runs a script of OpenROAD commands and exits
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -exit

# Simulation
SIM_TOOL := poppy
SIMULATE = $(SIM_TOOL) sim

# Simulation beside other work, on at most SIM_THREADS threads
SIM_THREADS ?= 3
SIMULATE_SHARED = $(SIMULATE) --threads $(SIM_THREADS)

# Equivalence of a layout netlist against the RTL
EQUIV_TOOL := eqcheck
EQUIV_WALL_S := 900
EQUIV_THREADS := 8

# equivalence,LEVEL,NETLIST,SCAN_OUTPUT_PORT
# The reference leaves out the scan outputs, which the RTL ties low and the layout stitches, and scan_en is held
# low, so the chains are compared in functional mode only. The checker refuses links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
define equivalence
	@rm -rf $(FLOW_BUILD)/$(1)/equiv && mkdir -p $(FLOW_BUILD)/$(1)/equiv/in
	@echo "$(1) equivalence: reference from the RTL, log in $(FLOW_BUILD)/$(1)/equiv/equiv.log"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY_$(1)),--lib $(lib)) \
	    --remove-port $(3) --threads $(EQUIV_THREADS) \
	    --findings $(FLOW_BUILD)/$(1)/equiv/in/findings.txt -o $(FLOW_BUILD)/$(1)/equiv/in/ref.v \
	    $$(cat $(FLOW_BUILD)/$(1)/synth/files.f | grep -v '/macros/') 2> $(FLOW_BUILD)/$(1)/equiv/ref.log
	@cp $(2) $(FLOW_BUILD)/$(1)/equiv/in/net.v
	@cp -r $(FLOW_BUILD)/$(1)/synth/stages $(FLOW_BUILD)/$(1)/equiv/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY_$(1)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(FLOW_BUILD)/$(1)/equiv/job.yaml
	@echo "$(1) equivalence: $(2) against the RTL"
	@cd $(realpath $(FLOW_BUILD))/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep Verdict run.log; exit $$status
endef
