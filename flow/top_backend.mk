# Clock tree, routing and finishing of the top

TOP_BUILD := $(FLOW_BUILD)/hylia_bf
ROUTED_PART := $(FLOW_BUILD)/bf_part/final
ROUTED_ABSTRACT := $(ROUTED_PART)/abstract
TOP_HOOKS := tools/top_layout_hooks.tcl
TOP_ENV = FLOW_LEVEL=hylia_bf FLOW_HOOKS=$(TOP_HOOKS) FLOW_SDC=$(TOP_BUILD)/flow.sdc FLOW_BLOCK_DIR=$(ROUTED_ABSTRACT)
TOP_LIB := $(FLOW_LIB) flow/lib/backend.tcl $(LAYOUT_HOOKS) $(TOP_HOOKS) flow/hylia_bf/setup.tcl
TOP_VIEWS := $(addprefix $(ROUTED_ABSTRACT)/bf_part_,slow.lib fast.lib typical.lib)

.PHONY: bf_part-routed-abstract hylia_bf-cts hylia_bf-global hylia_bf-route hylia_bf-eco hylia_bf-hold hylia_bf-final \
    hylia_bf-route-picture hylia_bf-signoff

# Abstract of the routed partition
# The views are written again whenever the routed partition changes, one corner a session, with the built tree
# and the extracted wires. The targets below start from the partition's saved result as it stands and never rerun
# its stages.
ROUTED_ABSTRACT_INPUTS = $(ROUTED_PART)/bf_part.odb $(ROUTED_PART)/extract/bf_part.spef $(ABSTRACT_DIR)/model.sdc $(FLOW_LIB) \
    flow/lib/stage_abstract.tcl flow/bf_part/setup.tcl $(LAYOUT_HOOKS)
routed_abstract = $(call stage,bf_part,final/abstract/$(1),$(ROUTED_ABSTRACT_INPUTS),\
    FLOW_LEVEL=bf_part FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_STAGE_DIR=$(ROUTED_ABSTRACT) FLOW_CORNER=$(2) FLOW_DB=$(ROUTED_PART)/bf_part.odb \
    FLOW_SPEF=$(ROUTED_PART)/extract/bf_part.spef FLOW_SDC=$(ABSTRACT_DIR)/model.sdc $(LAYOUT) flow/lib/stage_abstract.tcl)

bf_part-routed-abstract: $(ABSTRACT_DIR)/model.sdc
	$(call routed_abstract,slow,SS)
	$(call routed_abstract,fast,FF)
	$(call routed_abstract,typical,TT)
	@cmp -s $(ABSTRACT_DIR)/bf_part.lef $(ROUTED_ABSTRACT)/bf_part.lef || \
	    { echo "bf_part abstract: the routed LEF differs from the one the top was placed with"; \
	      diff $(ABSTRACT_DIR)/bf_part.lef $(ROUTED_ABSTRACT)/bf_part.lef | head -n 20; exit 1; }

# Clock trees and repair, from the placed top as it stands (hylia_bf-place rebuilds it)
hylia_bf-cts: bf_part-routed-abstract
	$(call stage,hylia_bf,cts,$(TOP_BUILD)/place/hylia_bf.odb $(TOP_BUILD)/flow.sdc $(TOP_LIB) $(TOP_VIEWS) \
	    flow/lib/stage_cts.tcl flow/hylia_bf/clock.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/cts FLOW_DB=$(TOP_BUILD)/place/hylia_bf.odb \
	    FLOW_SCAN_ORDER=$(SCAN_ORDER_hylia_bf) \
	    $(LAYOUT) flow/lib/stage_cts.tcl)

hylia_bf-global: hylia_bf-cts
	$(call stage,hylia_bf,route/global,$(TOP_BUILD)/cts/hylia_bf.odb $(TOP_BUILD)/flow.sdc $(TOP_LIB) $(TOP_VIEWS) \
	    flow/lib/stage_global.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/route/global FLOW_DB=$(TOP_BUILD)/cts/hylia_bf.odb \
	    $(LAYOUT) flow/lib/stage_global.tcl)

hylia_bf-route: hylia_bf-global
	$(call stage,hylia_bf,route,$(TOP_BUILD)/route/global/hylia_bf.odb $(TOP_BUILD)/flow.sdc $(TOP_LIB) $(TOP_VIEWS) \
	    flow/lib/stage_route.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/route FLOW_DB=$(TOP_BUILD)/route/global/hylia_bf.odb \
	    $(LAYOUT) flow/lib/stage_route.tcl)

# Last repairs on the routed top, on exact parasitics
hylia_bf-eco: hylia_bf-route
	$(call stage,hylia_bf,route/eco,$(TOP_BUILD)/route/hylia_bf.odb $(TOP_BUILD)/flow.sdc $(TOP_LIB) $(TOP_VIEWS) \
	    flow/hylia_bf/eco.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/route/eco FLOW_DB=$(TOP_BUILD)/route/hylia_bf.odb \
	    $(LAYOUT) flow/hylia_bf/eco.tcl)

# Hold of the input ports at the fast corner, read in a session of its own with the committed constraints
hylia_bf-hold: hylia_bf-eco
	$(call stage,hylia_bf,route/hold,$(TOP_BUILD)/route/eco/hylia_bf.odb $(TOP_BUILD)/route/eco/hylia_bf.spef \
	    constraints/hylia_bf.func.sdc $(TOP_LIB) $(TOP_VIEWS) flow/hylia_bf/port_hold.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/route/hold FLOW_DB=$(TOP_BUILD)/route/eco/hylia_bf.odb \
	    FLOW_SPEF=$(TOP_BUILD)/route/eco/hylia_bf.spef FLOW_MODE_SDC=constraints/hylia_bf.func.sdc \
	    $(LAYOUT) flow/hylia_bf/port_hold.tcl)

# Fill, netlist, parasitics and the GDS
# The GDS holds the routed partition four times, from its own merged GDS, and the platform's cells. The SRAMs have
# no layout in the platform and stay black boxes, as do the register files inside the partition. The reader looks
# for a relative LEF path beside the DEF, so the partition's LEF is named by its full path: without its size, the
# reader drew the mirrored partitions one partition's width too far west.
TOP_LEFS := $(PART_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
    $(abspath $(ROUTED_ABSTRACT)/bf_part.lef)
hylia_bf-final: hylia_bf-hold
	$(call stage,hylia_bf,final,$(TOP_BUILD)/route/hold/hylia_bf.odb $(TOP_BUILD)/flow.sdc $(TOP_LIB) $(TOP_VIEWS) \
	    flow/lib/stage_finish.tcl,\
	    $(TOP_ENV) FLOW_STAGE_DIR=$(TOP_BUILD)/final FLOW_DB=$(TOP_BUILD)/route/hold/hylia_bf.odb \
	    $(LAYOUT) flow/lib/stage_finish.tcl)
	$(call stage,hylia_bf,final/gds,$(TOP_BUILD)/final/hylia_bf.def $(ROUTED_PART)/bf_part.gds flow/lib/gds_merge.py,\
	    klayout -zz -rd in_def=$(TOP_BUILD)/final/hylia_bf.def -rd top=hylia_bf \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TOP_LEFS)" -rd "gds_files=$(PART_GDS)" \
	    -rd block_gds=$(ROUTED_PART)/bf_part.gds -rd "allow_empty=fake(ram|regfile).*" \
	    -rd out_file=$(TOP_BUILD)/final/hylia_bf.gds -r flow/lib/gds_merge.py)
	$(call extract,hylia_bf,$(TOP_LEFS))

TOP_PICTURE := runs/pictures/hylia_bf_route.png
hylia_bf-route-picture: hylia_bf-final
	FLOW_LEVEL=hylia_bf FLOW_DEF=$(TOP_BUILD)/final/hylia_bf.def FLOW_PICTURE=$(TOP_BUILD)/final/hylia_bf.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl
	@mkdir -p $(dir $(TOP_PICTURE))
	convert $(TOP_BUILD)/final/hylia_bf.png -resize 800x800 -colors 128 $(TOP_PICTURE)
	@ls -l $(TOP_PICTURE)

hylia_bf-signoff: hylia_bf-final
	signoff run signoff/hylia_bf.toml --out $(FLOW_BUILD)/signoff/hylia_bf_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
