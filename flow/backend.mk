# Clock tree, routing and finishing of the partition

LAYOUT_HOOKS := tools/layout_hooks.tcl
BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl $(LAYOUT_HOOKS) flow/bf_part/setup.tcl
PART_BUILD := $(FLOW_BUILD)/bf_part
PART_ENV = FLOW_LEVEL=bf_part FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_SDC=$(PART_BUILD)/flow.sdc

.PHONY: bf_part-cts bf_part-global bf_part-route bf_part-eco bf_part-final bf_part-route-picture bf_part-signoff

bf_part-cts: bf_part-place
	$(call stage,bf_part,cts,$(PART_BUILD)/place/bf_part.odb $(PART_BUILD)/flow.sdc $(BACKEND_LIB) \
	    flow/lib/stage_cts.tcl flow/bf_part/clock.tcl,\
	    $(PART_ENV) FLOW_STAGE_DIR=$(PART_BUILD)/cts FLOW_DB=$(PART_BUILD)/place/bf_part.odb \
	    FLOW_SCAN_ORDER=$(SCAN_ORDER_bf_part) \
	    $(LAYOUT) flow/lib/stage_cts.tcl)

bf_part-global: bf_part-cts
	$(call stage,bf_part,route/global,$(PART_BUILD)/cts/bf_part.odb $(PART_BUILD)/flow.sdc $(BACKEND_LIB) \
	    flow/lib/stage_global.tcl,\
	    $(PART_ENV) FLOW_STAGE_DIR=$(PART_BUILD)/route/global FLOW_DB=$(PART_BUILD)/cts/bf_part.odb \
	    $(LAYOUT) flow/lib/stage_global.tcl)

bf_part-route: bf_part-global
	$(call stage,bf_part,route,$(PART_BUILD)/route/global/bf_part.odb $(PART_BUILD)/flow.sdc $(BACKEND_LIB) \
	    flow/lib/stage_route.tcl,\
	    $(PART_ENV) FLOW_STAGE_DIR=$(PART_BUILD)/route FLOW_DB=$(PART_BUILD)/route/global/bf_part.odb \
	    $(LAYOUT) flow/lib/stage_route.tcl)

# Last repairs on the routed partition, on exact parasitics
bf_part-eco: bf_part-route
	$(call stage,bf_part,route/eco,$(PART_BUILD)/route/bf_part.odb $(PART_BUILD)/flow.sdc $(BACKEND_LIB) \
	    flow/bf_part/eco.tcl,\
	    $(PART_ENV) FLOW_STAGE_DIR=$(PART_BUILD)/route/eco FLOW_DB=$(PART_BUILD)/route/bf_part.odb \
	    $(LAYOUT) flow/bf_part/eco.tcl)

bf_part-final: bf_part-eco
	$(call stage,bf_part,final,$(PART_BUILD)/route/eco/bf_part.odb $(PART_BUILD)/flow.sdc $(BACKEND_LIB) \
	    flow/lib/stage_finish.tcl,\
	    $(PART_ENV) FLOW_STAGE_DIR=$(PART_BUILD)/final FLOW_DB=$(PART_BUILD)/route/eco/bf_part.odb \
	    $(LAYOUT) flow/lib/stage_finish.tcl)
	$(call stage,bf_part,final/gds,$(PART_BUILD)/final/bf_part.def flow/lib/gds_merge.py,\
	    klayout -zz -rd in_def=$(PART_BUILD)/final/bf_part.def -rd top=bf_part \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(PART_LEFS)" -rd "gds_files=$(PART_GDS)" \
	    -rd "allow_empty=fakeregfile_.*" -rd out_file=$(PART_BUILD)/final/bf_part.gds -r flow/lib/gds_merge.py)
	$(call extract,bf_part,$(PART_LEFS))

# The register files have no layout in the platform, so they stay black boxes in the GDS.
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PART_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Picture of the routed partition, reduced to a small file for the run records
ROUTE_PICTURE := runs/pictures/bf_part_route.png
bf_part-route-picture: bf_part-final
	FLOW_LEVEL=bf_part FLOW_DEF=$(PART_BUILD)/final/bf_part.def FLOW_PICTURE=$(PART_BUILD)/final/bf_part.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl
	@mkdir -p $(dir $(ROUTE_PICTURE))
	convert $(PART_BUILD)/final/bf_part.png -resize 800x800 -colors 128 $(ROUTE_PICTURE)
	@ls -l $(ROUTE_PICTURE)

# Sign-off of the routed partition, in its own folder
# SIGNOFF_FLAGS=--record writes the figures of a new layout to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
bf_part-signoff: bf_part-final
	signoff run signoff/bf_part.toml --out $(FLOW_BUILD)/signoff/bf_part_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
