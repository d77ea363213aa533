# =====================================================================
# metal_eco.mk : metal-only change from spare cells, trial variant
# =====================================================================

METAL_ECO_PATCH       ?= eco/write_done.patch
METAL_ECO_CONNECTIONS ?= eco/write_done.connections
METAL_ECO_VARIANT     ?= trial
METAL_ECO_THREADS     ?= 4

METAL_ECO_BUILD   := $(PROJECT_DIR)/build/metal_eco
METAL_ECO_SOURCE  := $(METAL_ECO_BUILD)/source
METAL_ECO_SYNTH   := $(METAL_ECO_BUILD)/synth
METAL_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(METAL_ECO_VARIANT)
METAL_ECO_DEF     := $(METAL_ECO_RESULTS)/6_final.def

.PHONY: metal-eco metal-eco-scan

metal-eco: $(METAL_ECO_SYNTH)/$(DESIGN).v $(METAL_ECO_RESULTS)/6_final.gds

# =====================================================================
# Patched sources and their synthesis
# =====================================================================

# The patch changes a copy of the RTL and the testbench. The mainline
# sources stay as they are.
$(METAL_ECO_SOURCE)/.patched: $(METAL_ECO_PATCH) $(RTL) $(wildcard tb/*.sv)
	rm -rf $(METAL_ECO_SOURCE) && mkdir -p $(METAL_ECO_SOURCE)
	cp -r rtl tb $(METAL_ECO_SOURCE)/
	cd $(METAL_ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --quiet < $(PROJECT_DIR)/$(METAL_ECO_PATCH)
	touch $@

# The same synthesis call as the release netlist's. Its netlist is the
# reference of the equivalence check, never a layout input.
$(METAL_ECO_SYNTH)/$(DESIGN).v: $(METAL_ECO_SOURCE)/.patched tools/synth.tcl $(wildcard constraints/*)
	test -f $(PLATFORM) || { echo "metal-eco: no platform in $(dir $(PLATFORM))"; exit 1; }
	rm -rf $(METAL_ECO_SYNTH) && mkdir -p $(METAL_ECO_SYNTH)
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(METAL_ECO_SYNTH) NUM_CORES=$(METAL_ECO_THREADS) CLK_PERIOD_PS=$(FLOW_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS=BEAM_WIDTH=$(BEAM_WIDTH) \
	SYNTH_RTL="$(addprefix $(METAL_ECO_SOURCE)/,$(RTL))" SDC_FILE=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
	SYNTH_DONT_USE_CELLS="$$(sed -n 's/^export SYNTH_DONT_USE_CELLS *= *//p' $(PLATFORM))" \
	  $(SYNTHESIZE) > $(METAL_ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(METAL_ECO_SYNTH)/synth.log; exit 1; }
	@grep -h "cells$$" $(METAL_ECO_SYNTH)/cell_usage.rpt

# =====================================================================
# Release layout
# =====================================================================

# The ECO variant's final layout is taken as it stands, and never
# rebuilt from here. Its DEF is the start of the frozen check.
$(METAL_ECO_BUILD)/release.def: $(wildcard $(ECO_RESULTS)/6_final.def)
	test -f $(ECO_RESULTS)/6_final.odb -a -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RESULTS)/6_final.sdc \
	  || { echo "metal-eco: no final layout in $(ECO_RESULTS)"; exit 1; }
	mkdir -p $(METAL_ECO_BUILD)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_ECO_BUILD)/release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_ECO_BUILD)/release.sdc
	cp $(ECO_RESULTS)/6_final.def $@

# =====================================================================
# Rewiring, route and finish
# =====================================================================

# The rewired database stands as the fill stage of its own variant,
# which the flow's final report and GDS steps finish.
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_BUILD)/release.def $(METAL_ECO_CONNECTIONS) flow/metal_eco.tcl
	rm -rf $(METAL_ECO_RESULTS) && mkdir -p $(METAL_ECO_RESULTS)
	cp $(METAL_ECO_BUILD)/release.odb $(METAL_ECO_RESULTS)/6_0_routed.odb
	cp $(METAL_ECO_BUILD)/release.sdc $(METAL_ECO_RESULTS)/6_0_routed.sdc
	METAL_ECO_CONNECTIONS=$(PROJECT_DIR)/$(METAL_ECO_CONNECTIONS) METAL_ECO_ROUTE_ARGS="$(METAL_ECO_ROUTE_ARGS)" \
	  $(call FLOW_RUN,flow/metal_eco.tcl,6_0_metal_eco) FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(METAL_ECO_THREADS) \
	  > $(METAL_ECO_BUILD)/metal_eco.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/metal_eco.log; exit 1; }
	@grep -E "^metal_eco: wires" $(METAL_ECO_BUILD)/metal_eco.log

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_1_fill.odb
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(METAL_ECO_THREADS) do-6_final.sdc do-6_report do-gds \
	  > $(METAL_ECO_BUILD)/finish.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/finish.log; exit 1; }

# =====================================================================
# Scan shift on the changed netlist
# =====================================================================

# The trial layout is its own reference, so the chains are traced with
# the joined flop in place.
metal-eco-scan: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-scan-final FINAL_DEF=$(METAL_ECO_DEF) SCAN_REFERENCE=$(METAL_ECO_DEF) \
	  CHECK_DIR=$(METAL_ECO_BUILD)/checks

# =====================================================================
# Changed paths
# =====================================================================

# The change's pins timed on the release and the trial layout, at each
# grade's period, with the parasitics of each layout's sign-off run.
METAL_ECO_PINS   ?= eco/write_done.pins
METAL_ECO_PATHS  := $(METAL_ECO_BUILD)/paths
METAL_ECO_SPEF_release ?= $(PROJECT_DIR)/build/signoff/bsd_slice_1g/parasitics
METAL_ECO_SPEF_trial   ?= $(PROJECT_DIR)/build/signoff/bsd_slice_1g-trial/parasitics
METAL_ECO_VARIANT_release := eco
METAL_ECO_VARIANT_trial   := $(METAL_ECO_VARIANT)

.PHONY: metal-eco-paths

metal-eco-paths: $(foreach layout,release trial,$(foreach grade,1g 800,$(METAL_ECO_PATHS)/$(layout)_$(grade).txt))
	@cat $^

$(METAL_ECO_PATHS)/%.txt: $(METAL_ECO_PINS) flow/metal_eco_paths.tcl $(METAL_ECO_RESULTS)/6_final.gds
	mkdir -p $(METAL_ECO_PATHS)
	METAL_ECO_SPEF_DIR=$(METAL_ECO_SPEF_$(word 1,$(subst _, ,$*))) METAL_ECO_PINS=$(PROJECT_DIR)/$(METAL_ECO_PINS) \
	METAL_ECO_SDC=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc METAL_ECO_PATHS_REPORT=$@ \
	  $(call FLOW_RUN,flow/metal_eco_paths.tcl,metal_eco_paths_$*) FLOW_VARIANT=$(METAL_ECO_VARIANT_$(word 1,$(subst _, ,$*))) \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_$(word 2,$(subst _, ,$*))) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
