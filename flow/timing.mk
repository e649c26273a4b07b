# Timing of record of the final layouts
# Each level is timed in one session a corner and mode, plainly, on the final stage's extraction, with the
# constraints of the mode. The worst of the sessions is the level's timing of record in final/timing.txt.

TIMING_CORNERS := SS FF TT
TIMING_MODES := func shift
TIMING_ENV_bf_part := FLOW_HOOKS=$(LAYOUT_HOOKS)
TIMING_ENV_hylia_bf := FLOW_HOOKS=$(TOP_HOOKS) FLOW_BLOCK_DIR=$(ROUTED_ABSTRACT)
TIMING_INPUTS_bf_part := $(FLOW_LIB) $(LAYOUT_HOOKS) flow/bf_part/setup.tcl
TIMING_INPUTS_hylia_bf := $(FLOW_LIB) $(TOP_LIB) $(TOP_VIEWS)

# timing_session,LEVEL,MODE,CORNER
define timing_session
.PHONY: $(1)-timing-$(2)-$(3)
$(1)-timing-$(2)-$(3):
	$$(call stage,$(1),final/timing/$(2)_$(3),$(FLOW_BUILD)/$(1)/final/$(1).odb $(FLOW_BUILD)/$(1)/final/extract/$(1).spef \
	    constraints/$(1).$(2).sdc flow/lib/stage_timing.tcl $(TIMING_INPUTS_$(1)),\
	    FLOW_LEVEL=$(1) $(TIMING_ENV_$(1)) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1)/final/timing/$(2)_$(3) \
	    FLOW_CORNER=$(3) FLOW_MODE=$(2) FLOW_DB=$(FLOW_BUILD)/$(1)/final/$(1).odb \
	    FLOW_SPEF=$(FLOW_BUILD)/$(1)/final/extract/$(1).spef FLOW_MODE_SDC=constraints/$(1).$(2).sdc \
	    $(LAYOUT) flow/lib/stage_timing.tcl)
endef

# timing_level,LEVEL: the sessions run side by side under make -j, after the final stage
define timing_level
.PHONY: $(1)-timing
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(1),$(mode),$(corner)))))
$(1)-timing: $(1)-final
	$$(MAKE) --no-print-directory -j 3 $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(1)-timing-$(mode)-$(corner)))
	@awk '{ if (!($$$$1 in worst) || $$$$2 < worst[$$$$1]) worst[$$$$1] = $$$$2 } END { for (figure in worst) printf "%s %.1f\n", figure, worst[figure] }' \
	    $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_BUILD)/$(1)/final/timing/$(mode)_$(corner)/slack_$(mode)_$(shell echo $(corner) | tr A-Z a-z).txt)) \
	    | sort > $(FLOW_BUILD)/$(1)/final/timing.txt
	@sed 's/^/$(1) timing of record: /' $(FLOW_BUILD)/$(1)/final/timing.txt
endef
$(foreach level,$(LEVELS),$(eval $(call timing_level,$(level))))
