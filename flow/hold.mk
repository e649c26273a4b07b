# Hold buffer classes

# Databases and output folders
# The final layouts are read as they stand in HOLD_BUILD, and no stage runs again.
HOLD_BUILD ?= $(FLOW_BUILD)
HOLD_LEVELS ?= $(LEVELS)
HOLD_THREADS ?= 4
HOLD_OUT_bf_part ?= $(HOLD_BUILD)/bf_part/final
HOLD_OUT_hylia_bf ?= $(HOLD_BUILD)/hylia_bf/final
HOLD_HOOKS_bf_part := $(LAYOUT_HOOKS)
HOLD_HOOKS_hylia_bf := $(TOP_HOOKS)

.PHONY: hold-classes $(addprefix hold-classes-,$(LEVELS))

hold-classes: $(addprefix hold-classes-,$(HOLD_LEVELS))

# hold_rules,LEVEL
# The top is timed on the routed partition's views from the same tree.
define hold_rules
hold-classes-$(1):
	@mkdir -p $$(HOLD_OUT_$(1))
	@echo "$(1) hold classes: log in $$(HOLD_OUT_$(1))/hold_classes.log"
	@set -o pipefail; FLOW_LEVEL=$(1) FLOW_HOOKS=$$(HOLD_HOOKS_$(1)) FLOW_THREADS=$$(HOLD_THREADS) \
	    FLOW_DB=$$(HOLD_BUILD)/$(1)/final/$(1).odb FLOW_SPEF=$$(HOLD_BUILD)/$(1)/final/extract/$(1).spef \
	    FLOW_SDC=$$(HOLD_BUILD)/$(1)/flow.sdc FLOW_BLOCK_DIR=$$(HOLD_BUILD)/bf_part/final/abstract \
	    FLOW_STAGE_DIR=$$(HOLD_OUT_$(1)) $$(LAYOUT) flow/lib/hold_classes.tcl 2>&1 \
	    | tee $$(HOLD_OUT_$(1))/hold_classes.log | grep --line-buffered -E '^(hold:|Error)' \
	    || { tail -n 5 $$(HOLD_OUT_$(1))/hold_classes.log; echo "$(1) hold classes: FAILED"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call hold_rules,$(level))))
