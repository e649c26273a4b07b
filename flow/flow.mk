# Layout flow

FLOW_BUILD ?= build
export FLOW_BUILD
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# Libraries
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_liberty = $(foreach vt,RVT LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBERTY := $(call corner_liberty,SS)

# Levels
LEVELS := bf_part hylia_bf
MACRO_LIBERTY_bf_part := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
MACRO_LIBERTY_hylia_bf := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_2048x39.lib \
    $(FLOW_BUILD)/bf_part/abstract/bf_part_slow.lib
SYNTH_BLACKBOXES_hylia_bf := bf_part
# The top is synthesized against the partition's timing view, so paths into and out of the partitions are timed
SYNTH_NEEDS_hylia_bf := bf_part-abstract
SYNTH_INPUTS_hylia_bf := $(FLOW_BUILD)/bf_part/abstract/bf_part_slow.lib
LAYOUT_INPUTS_hylia_bf := $(addprefix $(FLOW_BUILD)/bf_part/abstract/,bf_part.lef bf_part_slow.lib scan_chains.txt)
CLOCKS_bf_part := clk
CLOCKS_hylia_bf := clk hclk

# The RTL file list of a level, from its design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Layout scripts that every stage reads
FLOW_LIB := flow/lib/settings.tcl flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/report.tcl

# Run a stage when the content of its inputs has changed
# stage,LEVEL,STAGE,INPUT_FILES,COMMAND
define stage
	@mkdir -p $(FLOW_BUILD)/$(1)/$(2)
	@set -e; stamp=$(FLOW_BUILD)/$(1)/$(2)/inputs.sha256; \
	sums=$$(sha256sum $(3)); \
	sum=$$(printf '%s\n%s\n' '$(subst ','\'',$(4))' "$$sums" | sha256sum | cut -c1-64); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    echo "$(1) $(2): inputs unchanged, database kept"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): running, log in $(FLOW_BUILD)/$(1)/$(2)/run.log"; \
	    if ( $(4) ) > $(FLOW_BUILD)/$(1)/$(2)/run.log 2>&1; then \
	        echo $$sum > $$stamp; \
	        grep -h '^figure:\|^check:\|^scan:\|^floorplan:' $(FLOW_BUILD)/$(1)/$(2)/run.log || true; \
	    else \
	        tail -n 25 $(FLOW_BUILD)/$(1)/$(2)/run.log; \
	        echo "$(1) $(2): FAILED"; exit 1; \
	    fi; \
	fi
endef

# Extraction of record, after the final stage
# On run 009's partition the layout tool's own extraction gave 8.6% more wire capacitance than the kit's rules
# give in OpenROAD (46.6 against 42.9 pF), so the SPEF that timing, the abstract and the hand-off read is OpenROAD's.
EXTRACT := FLOW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
    openroad -no_splash -exit flow/lib/stage_extract.tcl
extract = $(call stage,$(1),final/extract,$(FLOW_BUILD)/$(1)/final/$(1).def flow/lib/stage_extract.tcl $(2),\
    FLOW_TOP=$(1) FLOW_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def FLOW_LEFS="$(2)" \
    FLOW_SPEF=$(FLOW_BUILD)/$(1)/final/extract/$(1).spef $(EXTRACT))

# Scan chain order after the clock tree: leaf (by clock leaf, the default) or location (as stitched after
# placement), for both levels or for one (SCAN_ORDER_bf_part, SCAN_ORDER_hylia_bf)
SCAN_ORDER ?= leaf
SCAN_ORDER_bf_part ?= $(SCAN_ORDER)
SCAN_ORDER_hylia_bf ?= $(SCAN_ORDER)

# Stages of one level
PORT_HOLD_MARGIN_bf_part := 10
PORT_HOLD_MARGIN_hylia_bf := 10
# The layout tool's slews read up to 13% under sign-off's on heavily loaded nets: one BUFx2 driving 26 inverters
# read within 320 ps in the flow and 361 ps in sign-off.
FLOW_MAX_SLEW := 270
PORT_SETUP_MARGIN_hylia_bf := 15
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture $(1)-equiv

FILES_$(1) ?= $$(call design_files,$(1))

# Leave scan_en free in layout, so that the shift paths get their hold repair too. Give the top's ports margins of
# their own: with both corners loaded, the port budgets refer to another register than in sign-off's sessions of one
# corner, and the top's col_ready paths read setup 13 ps better in the flow than there, and its scan outputs hold
# 9 ps better. The partition's ports differed by 5.4 ps of hold: with hold repaired to its margin alone, its
# load address inputs read -0.04 ps in the timing of record, so the partition's ports get the same margin. The
# top's input ends that still miss hold at the fast corner's own reading get their delay in the port hold ECO.
# A negative minimum delay tightens hold on an input and an output alike, so both get -min minus the margin.
$(FLOW_BUILD)/$(1)/flow.sdc: constraints/$(1).func.sdc flow/flow.mk
	@mkdir -p $$(@D)
	sed -e '/^set_case_analysis .*scan_en/d' \
	    $(if $(PORT_HOLD_MARGIN_$(1)),-e 's/^\(set_[a-z]*put_delay .*\) -min 0 /\1 -min -$(PORT_HOLD_MARGIN_$(1)) /') \
	    $(if $(PORT_SETUP_MARGIN_$(1)),-e 's/^\(set_[a-z]*put_delay .*\) -max \([0-9.]*\) /\1 -max [expr {\2 + $(PORT_SETUP_MARGIN_$(1))}] /') \
	    $$< > $$@
	printf '%s\n' '' '# Keep slews under $(FLOW_MAX_SLEW) ps, against the cells'"'"' 320 ps' \
	    'set_max_transition $(FLOW_MAX_SLEW) [current_design]' >> $$@

$(1)-synth: $$(SYNTH_NEEDS_$(1))
	@mkdir -p $(FLOW_BUILD)/$(1)/synth
	@printf '%s\n' $$(FILES_$(1)) > $(FLOW_BUILD)/$(1)/synth/files.f
	$$(call stage,$(1),synth,$$(FILES_$(1)) constraints/$(1).func.sdc tools/synth.tcl $$(SYNTH_INPUTS_$(1)),\
	    LIBERTY_FILES="$$(SLOW_LIBERTY)" MACRO_LIBERTY="$$(MACRO_LIBERTY_$(1))" SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	    $$(SYNTHESIZE) $(1) $(FLOW_BUILD)/$(1)/synth/files.f constraints/$(1).func.sdc $(FLOW_BUILD)/$(1)/synth)

$(1)-floorplan: $(1)-synth $(FLOW_BUILD)/$(1)/flow.sdc
	$$(call stage,$(1),floorplan,$(FLOW_BUILD)/$(1)/synth/$(1).v $(FLOW_BUILD)/$(1)/flow.sdc $$(FLOW_LIB) \
	    flow/lib/stage_floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(LAYOUT_INPUTS_$(1)),\
	    FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1)/floorplan FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v \
	    FLOW_SDC=$(FLOW_BUILD)/$(1)/flow.sdc $$(LAYOUT) flow/lib/stage_floorplan.tcl)

$(1)-place: $(1)-floorplan
	$$(call stage,$(1),place,$(FLOW_BUILD)/$(1)/floorplan/$(1).odb $(FLOW_BUILD)/$(1)/flow.sdc $$(FLOW_LIB) \
	    flow/lib/stage_place.tcl flow/$(1)/setup.tcl $$(LAYOUT_INPUTS_$(1)),\
	    FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1)/place FLOW_DB=$(FLOW_BUILD)/$(1)/floorplan/$(1).odb \
	    FLOW_SDC=$(FLOW_BUILD)/$(1)/flow.sdc $$(LAYOUT) flow/lib/stage_place.tcl)

$(1)-equiv: $(1)-place
	$$(call equivalence,$(1),$(FLOW_BUILD)/$(1)/place/$(1)_equiv.v,scan_out)

$(1)-picture: $(1)-place
	FLOW_LEVEL=$(1) FLOW_DEF=$(FLOW_BUILD)/$(1)/place/$(1).def FLOW_PICTURE=$(FLOW_BUILD)/$(1)/place/$(1).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract
# The top takes the placed partition as a black box with a physical view and one timing view a corner. The views
# are written from constraints without the input driver, because the timing model would count that driver into
# every arc from a port.
.PHONY: bf_part-abstract
ABSTRACT_DIR := $(FLOW_BUILD)/bf_part/abstract
ABSTRACT_INPUTS = $(FLOW_BUILD)/bf_part/place/bf_part.odb $(ABSTRACT_DIR)/model.sdc $(FLOW_LIB) \
    flow/lib/stage_abstract.tcl flow/bf_part/setup.tcl $(LAYOUT_HOOKS)

$(ABSTRACT_DIR)/model.sdc: constraints/bf_part.func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_case_analysis .*scan_en/d' -e '/^set_driving_cell/d' $< > $@

bf_part-abstract: bf_part-place $(ABSTRACT_DIR)/model.sdc
	$(call stage,bf_part,abstract/slow,$(ABSTRACT_INPUTS),\
	    FLOW_LEVEL=bf_part FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_STAGE_DIR=$(ABSTRACT_DIR) FLOW_CORNER=SS FLOW_DB=$(FLOW_BUILD)/bf_part/place/bf_part.odb \
	    FLOW_SDC=$(ABSTRACT_DIR)/model.sdc $(LAYOUT) flow/lib/stage_abstract.tcl)
	$(call stage,bf_part,abstract/fast,$(ABSTRACT_INPUTS),\
	    FLOW_LEVEL=bf_part FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_STAGE_DIR=$(ABSTRACT_DIR) FLOW_CORNER=FF FLOW_DB=$(FLOW_BUILD)/bf_part/place/bf_part.odb \
	    FLOW_SDC=$(ABSTRACT_DIR)/model.sdc $(LAYOUT) flow/lib/stage_abstract.tcl)
	$(call stage,bf_part,abstract/typical,$(ABSTRACT_INPUTS),\
	    FLOW_LEVEL=bf_part FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_STAGE_DIR=$(ABSTRACT_DIR) FLOW_CORNER=TT FLOW_DB=$(FLOW_BUILD)/bf_part/place/bf_part.odb \
	    FLOW_SDC=$(ABSTRACT_DIR)/model.sdc $(LAYOUT) flow/lib/stage_abstract.tcl)

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan check-floorplan-top check-floorplan-bad
check-floorplan: bf_part-place
	CHECK_LEVEL=bf_part CHECK_DEF=$(FLOW_BUILD)/bf_part/place/bf_part.def $(LAYOUT) tests/flow/check_floorplan.tcl

check-floorplan-top: hylia_bf-place
	CHECK_LEVEL=hylia_bf CHECK_DEF=$(FLOW_BUILD)/hylia_bf/place/hylia_bf.def $(LAYOUT) tests/flow/check_floorplan.tcl

# The check must fail on a known bad partition: a turned register file, a file facing west, a pin on the west
# edge and one on M7, a cell in a keep-out and a single scan chain.
BAD_PART_FAULTS := "FAIL pin layers" "FAIL pin sides" "FAIL pin span" "FAIL macro orientation" "FAIL macro pins" \
    "FAIL halos" "FAIL utilization" "FAIL scan: 1 chains"
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/flow
	@if CHECK_LEVEL=bf_part CHECK_DEF=tests/flow/cases/bad_part.def $(LAYOUT) tests/flow/check_floorplan.tcl \
	        > $(FLOW_BUILD)/flow/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@for fault in $(BAD_PART_FAULTS); do \
	    grep -q "$$fault" $(FLOW_BUILD)/flow/check_floorplan_bad.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every planted fault was found"

# Continuous integration
# The partition is built through placement, proved equal to its RTL and held to the floorplan targets. The top is
# placed on the partition's abstract and held to its own targets. Each level's constraints are judged early on its
# placed DEF.
.PHONY: ci-flow
ci-flow: bf_part-place bf_part-equiv check-floorplan check-floorplan-bad check-floorplan-top
	signoff run signoff/bf_part.toml --early $(FLOW_BUILD)/bf_part/place/bf_part.def
	signoff run signoff/hylia_bf.toml --early $(FLOW_BUILD)/hylia_bf/place/hylia_bf.def

include flow/backend.mk
include flow/top_backend.mk
include flow/timing.mk
