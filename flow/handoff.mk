# Hand-off views

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PART := $(HANDOFF)/bf_part
HANDOFF_TOP := $(HANDOFF)/hylia_bf
HANDOFF_FLAT := $(HANDOFF)/flat
HANDOFF_WORKLOAD := $(HANDOFF)/workload
HANDOFF_RESULTS := $(HANDOFF)/readback
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_REPORT := $(PYTHON) flow/lib/handoff_report.py
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
PART_SIGNOFF := $(FLOW_BUILD)/signoff/bf_part_full
TOP_SIGNOFF := $(FLOW_BUILD)/signoff/hylia_bf_full

# Final results, each with the folder of the stage that wrote it
# A stage leaves its stamp only once it has finished, so a result without a stamp, or newer than it, is being
# rebuilt and is not handed off.
HANDOFF_SOURCES := \
    $(foreach file,bf_part.odb bf_part.v,$(PART_BUILD)/final/$(file):$(PART_BUILD)/final) \
    $(PART_BUILD)/final/extract/bf_part.spef:$(PART_BUILD)/final/extract \
    $(PART_BUILD)/final/bf_part.gds:$(PART_BUILD)/final/gds \
    $(ROUTED_ABSTRACT)/bf_part.lef:$(ROUTED_ABSTRACT)/slow \
    $(foreach corner,$(HANDOFF_CORNERS),$(ROUTED_ABSTRACT)/bf_part_$(corner).lib:$(ROUTED_ABSTRACT)/$(corner)) \
    $(foreach file,hylia_bf.odb hylia_bf.def hylia_bf.v,$(TOP_BUILD)/final/$(file):$(TOP_BUILD)/final) \
    $(TOP_BUILD)/final/extract/hylia_bf.spef:$(TOP_BUILD)/final/extract \
    $(TOP_BUILD)/final/hylia_bf.gds:$(TOP_BUILD)/final/gds
HANDOFF_SIGNOFF_REPORTS := $(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json
HANDOFF_OWN_FIGURES := $(foreach corner,slow fast,$(HANDOFF_MODES:%=$(OWN_TIMING)/$(corner)_%.txt))

# Views
HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode).%.sdc))
HANDOFF_PART_VIEWS := $(addprefix $(HANDOFF_PART)/,bf_part.gds bf_part.lef $(HANDOFF_CORNERS:%=bf_part_%.lib) bf_part.v \
    $(HANDOFF_CORNERS:%=bf_part_%.spef) $(HANDOFF_SDC_VIEWS:%=bf_part.%) port_budgets.txt)
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/,hylia_bf.gds hylia_bf.lef $(HANDOFF_CORNERS:%=hylia_bf_%.lib) \
    hylia_bf.v $(HANDOFF_CORNERS:%=hylia_bf_%.spef) $(HANDOFF_SDC_VIEWS:%=hylia_bf.%))
HANDOFF_FLAT_VIEWS := $(addprefix $(HANDOFF_FLAT)/,hylia_bf_flat.v $(HANDOFF_SDC_VIEWS:%=hylia_bf_flat.%) \
    $(HANDOFF_MODES:%=timing/slow_%_setup.txt) $(HANDOFF_MODES:%=timing/fast_%_hold.txt))
HANDOFF_WORKLOAD_VIEWS := $(addprefix $(HANDOFF_WORKLOAD)/,figures.txt hylia_bf_activity.tcl)
HANDOFF_VIEWS := $(HANDOFF_PART_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_FLAT_VIEWS) $(HANDOFF_WORKLOAD_VIEWS)

# Views of the kit and the macros, read as they are
HANDOFF_TOP_MACRO_LIBERTY := $(filter-out $(FLOW_BUILD)/%,$(MACRO_LIBERTY_hylia_bf))
HANDOFF_TOP_LEFS := $(filter-out $(abspath $(ROUTED_ABSTRACT)/bf_part.lef),$(TOP_LEFS))

# handoff_session,NAME,COMMAND: one session with its log, false on a failure
handoff_session = echo "handoff: $(1), log in $(HANDOFF_LOGS)/$(1).log"; \
    if ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then grep -h '^handoff\|^readback' $(HANDOFF_LOGS)/$(1).log; \
    else grep -h '^handoff\|^readback\|ERROR\|^Error' $(HANDOFF_LOGS)/$(1).log | tail -n 20 | grep . || \
        tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) FAILED"; false; fi

.PHONY: handoff handoff-inputs handoff-sdc handoff-top-views handoff-flat-timing handoff-tables handoff-check \
    handoff-readback handoff-check-bad

# Every view from the final databases, read back
handoff:
	@$(HANDOFF_MAKE) handoff-inputs
	@$(HANDOFF_MAKE) handoff-sdc
	@$(HANDOFF_MAKE) handoff-top-views
	@$(HANDOFF_MAKE) handoff-flat-timing
	@$(HANDOFF_MAKE) handoff-tables
	@$(HANDOFF_MAKE) handoff-check
	@$(HANDOFF_MAKE) handoff-check-bad

# Copy the final results and check them against the sign-off runs
# The checks that need no copy come first, so that a refused hand-off leaves the last one in place.
handoff-inputs:
	@for file in $(HANDOFF_SIGNOFF_REPORTS) $(HANDOFF_OWN_FIGURES) \
	        $(foreach pair,$(HANDOFF_SOURCES),$(firstword $(subst :, ,$(pair)))); do \
	    if [ ! -s $$file ]; then echo "handoff: $$file is missing; run 'make signoff' first"; exit 1; fi; \
	done
	@for file in $(HANDOFF_OWN_FIGURES); do \
	    if [ $$file -ot $(PART_BUILD)/final/extract/bf_part.spef ] || [ $$file -ot $(TOP_BUILD)/final/extract/hylia_bf.spef ]; then \
	        echo "handoff: $$file is older than the final layouts; run 'make own-flat-timing' first"; exit 1; fi; \
	done
	@for pair in $(HANDOFF_SOURCES); do \
	    file=$${pair%%:*}; stamp=$${pair##*:}/inputs.sha256; \
	    if [ ! -f $$stamp ] || [ $$file -nt $$stamp ]; then echo "handoff: $$file is being rebuilt"; exit 1; fi; \
	done
	@for run in $(PART_SIGNOFF) $(TOP_SIGNOFF); do $(HANDOFF_REPORT) inputs --run $$run || exit 1; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_FLAT) \
	    $(HANDOFF_WORKLOAD) $(HANDOFF_RESULTS)
	@echo "handoff: copying the final results into $(HANDOFF)"
	@cp $(PART_BUILD)/final/bf_part.odb $(TOP_BUILD)/final/hylia_bf.odb $(TOP_BUILD)/final/hylia_bf.def $(HANDOFF_WORK)/
	@cp $(PART_BUILD)/final/bf_part.gds $(PART_BUILD)/final/bf_part.v $(ROUTED_ABSTRACT)/bf_part.lef \
	    $(HANDOFF_CORNERS:%=$(ROUTED_ABSTRACT)/bf_part_%.lib) $(HANDOFF_PART)/
	@cp $(TOP_BUILD)/final/hylia_bf.gds $(TOP_BUILD)/final/hylia_bf.v $(HANDOFF_TOP)/
	@# ASAP7's extraction rules hold one RC corner, so each corner's SPEF is the same extraction.
	@for corner in $(HANDOFF_CORNERS); do \
	    cp $(PART_BUILD)/final/extract/bf_part.spef $(HANDOFF_PART)/bf_part_$$corner.spef; \
	    cp $(TOP_BUILD)/final/extract/hylia_bf.spef $(HANDOFF_TOP)/hylia_bf_$$corner.spef; \
	done
	@for pair in $(HANDOFF_SOURCES); do \
	    file=$${pair%%:*}; stamp=$${pair##*:}/inputs.sha256; \
	    if [ ! -f $$stamp ] || [ $$file -nt $$stamp ]; then echo "handoff: $$file changed while it was copied"; exit 1; fi; \
	done
	@$(HANDOFF_REPORT) inputs --run $(PART_SIGNOFF) --copy $(PART_BUILD)/final/bf_part.gds=$(HANDOFF_PART)/bf_part.gds
	@$(HANDOFF_REPORT) inputs --run $(TOP_SIGNOFF) --keep $(HANDOFF_WORK)/hylia_bf_signoff \
	    --copy $(TOP_BUILD)/final/hylia_bf.def=$(HANDOFF_WORK)/hylia_bf.def \
	    $(TOP_BUILD)/final/hylia_bf.gds=$(HANDOFF_TOP)/hylia_bf.gds \
	    $(PART_BUILD)/final/bf_part.gds=$(HANDOFF_PART)/bf_part.gds \
	    $(ROUTED_ABSTRACT)/bf_part.lef=$(HANDOFF_PART)/bf_part.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(ROUTED_ABSTRACT)/bf_part_$(corner).lib=$(HANDOFF_PART)/bf_part_$(corner).lib)
	@# Join both levels' netlists into one file, the partition's module first.
	@{ echo "// hylia_bf and its bf_part partition in one netlist, joined by make handoff from the routed netlists"; \
	    cat $(HANDOFF_PART)/bf_part.v $(HANDOFF_TOP)/hylia_bf.v; } > $(HANDOFF_FLAT)/hylia_bf_flat.v
	@modules=$$(grep -c '^module ' $(HANDOFF_FLAT)/hylia_bf_flat.v); \
	    if [ $$modules -ne 2 ]; then echo "handoff: the flat netlist holds $$modules modules, not bf_part and hylia_bf"; exit 1; fi
	@echo "handoff: flat netlist $(HANDOFF_FLAT)/hylia_bf_flat.v"

# Stand-alone SDC of each level, mode and corner, and of the flat netlist
# The flat netlist is held to the block's own budgets: its SDC is the top's stand-alone SDC of the same mode and
# corner, so that each budget names the top register that the top's SDC names. Read flat, at_mean_arrival would
# take the mean over the partitions' registers too, pick a register inside a partition and so promise the SoC
# another interface than the block's views do.
handoff-sdc:
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,bf_part.$$mode.$$corner.sdc,HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	        HANDOFF_TOP=bf_part HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_WORK)/bf_part.odb \
	        HANDOFF_MACRO_LIBERTY="$(MACRO_LIBERTY_bf_part)" HANDOFF_SPEF=$(HANDOFF_PART)/bf_part_CORNER.spef \
	        HANDOFF_SDC=constraints/bf_part.$$mode.sdc HANDOFF_OUT=$(HANDOFF_PART)/bf_part.$$mode.$$corner.sdc \
	        $(LAYOUT) flow/lib/handoff_sdc.tcl) || exit 1; \
	    $(call handoff_session,hylia_bf.$$mode.$$corner.sdc,HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=$(TOP_HOOKS) \
	        HANDOFF_TOP=hylia_bf HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_WORK)/hylia_bf.odb \
	        HANDOFF_MACRO_LIBERTY="$(HANDOFF_TOP_MACRO_LIBERTY)" HANDOFF_BLOCK_LIBERTY=$(HANDOFF_PART)/bf_part_CORNER.lib \
	        HANDOFF_SPEF=$(HANDOFF_TOP)/hylia_bf_CORNER.spef HANDOFF_SDC=constraints/hylia_bf.$$mode.sdc \
	        HANDOFF_OUT=$(HANDOFF_TOP)/hylia_bf.$$mode.$$corner.sdc $(LAYOUT) flow/lib/handoff_sdc.tcl) || exit 1; \
	    $(call handoff_session,hylia_bf_flat.$$mode.$$corner.sdc,HANDOFF_THREADS=$(HANDOFF_THREADS) \
	        HANDOFF_TOP=hylia_bf HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$(HANDOFF_FLAT)/hylia_bf_flat.v \
	        HANDOFF_MACRO_LIBERTY="$(OWN_MACRO_LIBERTY)" HANDOFF_SPEF=$(HANDOFF_TOP)/hylia_bf_CORNER.spef \
	        HANDOFF_PARTITIONS="$(OWN_PARTITIONS)" HANDOFF_PART_SPEF=$(HANDOFF_PART)/bf_part_CORNER.spef \
	        HANDOFF_SDC=$(HANDOFF_TOP)/hylia_bf.$$mode.$$corner.sdc HANDOFF_BUDGET_NOTE="$(FLAT_BUDGET_NOTE)" \
	        HANDOFF_OUT=$(HANDOFF_FLAT)/hylia_bf_flat.$$mode.$$corner.sdc $(LAYOUT) flow/lib/handoff_sdc.tcl) || exit 1; \
	done; done

# Block views of the top for the SoC's own timing, one corner a session
# The constraints lose the input driver, which the model would count into every arc from a port, and leave
# scan_en free, as the partition's views are written, so that the model holds the shift arcs too.
handoff-top-views:
	@sed -e '/^set_case_analysis .*scan_en/d' -e '/^set_driving_cell/d' constraints/hylia_bf.func.sdc \
	    > $(HANDOFF_WORK)/hylia_bf_model.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,hylia_bf_$$corner.views,HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=$(TOP_HOOKS) \
	        HANDOFF_TOP=hylia_bf HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_WORK)/hylia_bf.odb \
	        HANDOFF_MACRO_LIBERTY="$(HANDOFF_TOP_MACRO_LIBERTY)" HANDOFF_BLOCK_LIBERTY=$(HANDOFF_PART)/bf_part_CORNER.lib \
	        HANDOFF_SPEF=$(HANDOFF_TOP)/hylia_bf_CORNER.spef HANDOFF_SDC=$(HANDOFF_WORK)/hylia_bf_model.sdc \
	        HANDOFF_OUT_DIR=$(HANDOFF_TOP) $(LAYOUT) flow/lib/handoff_views.tcl) || exit 1; \
	done

# Flat timing of the flat netlist with each corner's own SDC, as the own check times it
handoff-flat-timing: OWN_THREADS := $(HANDOFF_THREADS)
handoff-flat-timing:
	@mkdir -p $(HANDOFF_FLAT)/timing
	@echo "handoff: flat timing, logs in $(HANDOFF_FLAT)/timing"
	@set +e; failed=""; \
	$(foreach corner,slow:SS fast:FF,$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_flat,$(subst :, ,$(corner)),$(mode)))) \
	if [ -n "$$failed" ]; then echo "handoff: flat timing FAILED:$$failed"; exit 1; fi

# handoff_flat,CORNER LIBERTY_CORNER,MODE
handoff_flat = $(call own_flat,$(word 1,$(1)),$(word 2,$(1)),$(2),\
    $(HANDOFF_FLAT)/hylia_bf_flat.$(2).$(word 1,$(1)).sdc,hylia_bf,$(HANDOFF_FLAT)/hylia_bf_flat.v,\
    $(HANDOFF_TOP)/hylia_bf_$(word 1,$(1)).spef,$(HANDOFF_PART)/bf_part_$(word 1,$(1)).spef,$(OWN_PARTITIONS),0,\
    $(HANDOFF_FLAT)/timing);

# Port budgets, workload figures and the timing reports' results
handoff-tables:
	@rm -f $(HANDOFF_RESULTS)/tables.txt
	@$(HANDOFF_REPORT) budgets \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(mode)/$(corner)=$(HANDOFF_PART)/bf_part.$(mode).$(corner).sdc)) \
	    --flat-log slow=$(HANDOFF_FLAT)/timing/slow_func.log fast=$(HANDOFF_FLAT)/timing/fast_func.log \
	    --layout-def $(HANDOFF_WORK)/hylia_bf.def --master bf_part --partitions "$(OWN_PARTITIONS)" \
	    --out $(HANDOFF_PART)/port_budgets.txt --results $(HANDOFF_RESULTS)/tables.txt
	@$(HANDOFF_REPORT) workload --run hylia_bf=$(HANDOFF_WORK)/hylia_bf_signoff \
	    --out-dir $(HANDOFF_WORKLOAD) --results $(HANDOFF_RESULTS)/tables.txt
	@$(HANDOFF_REPORT) timing --own $(OWN_TIMING) --results $(HANDOFF_RESULTS)/tables.txt --report \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FLAT)/timing/slow_$(mode)_setup.txt=$(HANDOFF_FLAT)/timing/slow_$(mode).log \
	    $(HANDOFF_FLAT)/timing/fast_$(mode)_hold.txt=$(HANDOFF_FLAT)/timing/fast_$(mode).log)

# Read every view back as an integrator would, then write the manifest
# Each session reads one corner with that corner's SDC, as sign-off times it. A session that fails goes on to the
# next one, so that the manifest lists every view's result. The flat sessions of a mode run beside its level
# sessions, because OpenSTA takes about seven minutes to read the flat netlist and its parasitics.
# openroad reads each level with its LEF. OpenSTA reads the flat netlist, because openroad links a hierarchy only
# in a flow that it calls experimental (ORD-0011).
READBACK_ENV = HANDOFF_THREADS=$(HANDOFF_THREADS) READBACK_RESULTS=$(HANDOFF_RESULTS)/$(1).txt READBACK_NAME=$(1)
READBACK = $(READBACK_ENV) openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/lib/handoff_readback.tcl
READBACK_STA = $(READBACK_ENV) sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/lib/handoff_readback.tcl
READBACK_GDS = klayout -zz -rd results=$(HANDOFF_RESULTS)/$(1).txt -r flow/lib/handoff_gds.py

handoff-readback:
	@rm -f $(filter-out $(HANDOFF_RESULTS)/tables.txt,$(wildcard $(HANDOFF_RESULTS)/*.txt))
	@for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        ( $(call handoff_session,readback_flat_$${mode}_$$corner,READBACK_CORNERS=$$corner \
	            READBACK_MACRO_LIBERTY="$(OWN_MACRO_LIBERTY)" READBACK_NETLIST=$(HANDOFF_FLAT)/hylia_bf_flat.v \
	            READBACK_TOP=hylia_bf READBACK_SDC=$(HANDOFF_FLAT)/hylia_bf_flat.$$mode.$$corner.sdc \
	            READBACK_SPEF=$(HANDOFF_TOP)/hylia_bf_CORNER.spef READBACK_PARTITIONS="$(OWN_PARTITIONS)" \
	            READBACK_PART_SPEF=$(HANDOFF_PART)/bf_part_CORNER.spef \
	            $(call READBACK_STA,readback_flat_$${mode}_$$corner)) ) \
	            > $(HANDOFF_LOGS)/readback_flat_$${mode}_$$corner.summary 2>&1 & \
	    done; \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call handoff_session,readback_bf_part_$${mode}_$$corner,READBACK_CORNERS=$$corner \
	            READBACK_KIT_LEFS="$(PART_LEFS)" READBACK_MACRO_LIBERTY="$(MACRO_LIBERTY_bf_part)" \
	            READBACK_NETLIST=$(HANDOFF_PART)/bf_part.v READBACK_TOP=bf_part \
	            READBACK_SDC=$(HANDOFF_PART)/bf_part.$$mode.$$corner.sdc READBACK_SPEF=$(HANDOFF_PART)/bf_part_CORNER.spef \
	            $(call READBACK,readback_bf_part_$${mode}_$$corner)); \
	        $(call handoff_session,readback_hylia_bf_$${mode}_$$corner,READBACK_CORNERS=$$corner \
	            READBACK_KIT_LEFS="$(HANDOFF_TOP_LEFS)" READBACK_MACRO_LIBERTY="$(HANDOFF_TOP_MACRO_LIBERTY)" \
	            READBACK_LEF=$(HANDOFF_PART)/bf_part.lef READBACK_LEF_MACRO=bf_part READBACK_PIN_EDGE=east \
	            READBACK_LIBERTY=$(HANDOFF_PART)/bf_part_CORNER.lib \
	            READBACK_NETLIST=$(HANDOFF_TOP)/hylia_bf.v READBACK_TOP=hylia_bf \
	            READBACK_SDC=$(HANDOFF_TOP)/hylia_bf.$$mode.$$corner.sdc READBACK_SPEF=$(HANDOFF_TOP)/hylia_bf_CORNER.spef \
	            $(call READBACK,readback_hylia_bf_$${mode}_$$corner)); \
	    done; \
	    wait; cat $(HANDOFF_LOGS)/readback_flat_$${mode}_*.summary; \
	done; true
	@$(call handoff_session,readback_hylia_bf_block,READBACK_CORNERS="$(HANDOFF_CORNERS)" \
	    READBACK_KIT_LEFS=$(firstword $(PART_LEFS)) READBACK_LEF=$(HANDOFF_TOP)/hylia_bf.lef \
	    READBACK_LEF_MACRO=hylia_bf READBACK_PIN_EDGE=any READBACK_LIBERTY=$(HANDOFF_TOP)/hylia_bf_CORNER.lib \
	    READBACK_SOCKET=$(HANDOFF_WORK)/hylia_bf_socket.v $(call READBACK,readback_hylia_bf_block)); true
	@$(call handoff_session,readback_bf_part_gds,$(call READBACK_GDS,readback_bf_part_gds) \
	    -rd gds=$(HANDOFF_PART)/bf_part.gds -rd top=bf_part -rd lef=$(HANDOFF_PART)/bf_part.lef -rd macro=bf_part); true
	@$(call handoff_session,readback_hylia_bf_gds,$(call READBACK_GDS,readback_hylia_bf_gds) \
	    -rd gds=$(HANDOFF_TOP)/hylia_bf.gds -rd top=hylia_bf -rd lef=$(HANDOFF_PART)/bf_part.lef -rd macro=bf_part \
	    -rd layout_def=$(HANDOFF_WORK)/hylia_bf.def); true

handoff-check: handoff-readback
	@$(HANDOFF_REPORT) manifest --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
	    --source $(PART_BUILD)/final $(TOP_BUILD)/final $(PART_SIGNOFF) $(TOP_SIGNOFF) --view $(HANDOFF_VIEWS) \
	    --results $(HANDOFF_RESULTS)
	@cat $(HANDOFF)/MANIFEST.txt

# The check must fail on a bad hand-off
# The planted faults are a false path to a port that the partition lacks, the fast corner's SDC read at the slow
# corner, and a missing Liberty view.
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_BAD_READBACK = READBACK_CORNERS=slow READBACK_KIT_LEFS="$(PART_LEFS)" \
    READBACK_MACRO_LIBERTY="$(MACRO_LIBERTY_bf_part)" READBACK_NETLIST=$(HANDOFF_PART)/bf_part.v READBACK_TOP=bf_part
handoff-check-bad: HANDOFF_RESULTS := $(HANDOFF_BAD)
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed '$$a set_false_path -to [get_ports no_such_port]' $(HANDOFF_PART)/bf_part.func.slow.sdc \
	    > $(HANDOFF_BAD)/bf_part.func.slow.sdc
	@if $(call handoff_session,readback_bad_sdc,$(HANDOFF_BAD_READBACK) \
	        READBACK_SDC=$(HANDOFF_BAD)/bf_part.func.slow.sdc $(call READBACK,readback_bad_sdc)); then \
	    echo "handoff-check-bad: the read-back passed an SDC that names a missing port"; exit 1; \
	fi
	@grep -q 'FAIL.*no_such_port' $(HANDOFF_BAD)/readback_bad_sdc.txt || \
	    { echo "handoff-check-bad: the read-back failed without naming no_such_port"; exit 1; }
	@if $(call handoff_session,readback_bad_corner,$(HANDOFF_BAD_READBACK) \
	        READBACK_SDC=$(HANDOFF_PART)/bf_part.func.fast.sdc $(call READBACK,readback_bad_corner)); then \
	    echo "handoff-check-bad: the read-back passed the fast corner's SDC at the slow corner"; exit 1; \
	fi
	@grep -q 'FAIL.*written for the fast corner' $(HANDOFF_BAD)/readback_bad_corner.txt || \
	    { echo "handoff-check-bad: the read-back failed without naming the fast corner"; exit 1; }
	@if $(HANDOFF_REPORT) manifest --root $(HANDOFF) --out $(HANDOFF_BAD)/MANIFEST.txt \
	        --source $(PART_BUILD)/final $(TOP_BUILD)/final --results $(HANDOFF)/readback \
	        --view $(filter-out $(HANDOFF_TOP)/hylia_bf_typical.lib,$(HANDOFF_VIEWS)) $(HANDOFF_BAD)/hylia_bf_typical.lib \
	        > $(HANDOFF_BAD)/manifest.log; then \
	    echo "handoff-check-bad: the manifest passed a missing view"; exit 1; \
	fi
	@grep 'hylia_bf_typical.lib .*FAIL: missing' $(HANDOFF_BAD)/MANIFEST.txt || \
	    { echo "handoff-check-bad: the manifest failed without naming the missing view"; exit 1; }
	@echo "handoff-check-bad: the check failed on all three planted faults"
