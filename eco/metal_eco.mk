# =====================================================================
# metal_eco.mk : metal-only changes from spare cells
# =====================================================================

# Release 1.5's change, EVENTS.queue_full_seen, is the default. The trial
# of release 1.4 (STATUS.write_done) is built with
#   make metal-eco METAL_ECO_VARIANT=trial METAL_ECO_CHANGE=write_done METAL_ECO_FIRST_STAGES=
METAL_ECO_VARIANT     ?= r15
METAL_ECO_CHANGE      ?= queue_full_seen
METAL_ECO_PATCH       ?= eco/$(METAL_ECO_CHANGE).patch
METAL_ECO_CONNECTIONS ?= eco/$(METAL_ECO_CHANGE).connections
METAL_ECO_PINS        ?= eco/$(METAL_ECO_CHANGE).pins
METAL_ECO_FIRST_STAGES ?= spare_ring_a_flop2
METAL_ECO_THREADS     ?= 4

# The base layers' own record. The mainline's views must equal it before
# any change is laid on them.
METAL_ECO_BASE_RECORD  ?= runs/release_1.4.rst
METAL_ECO_BASE_SECTION ?= 4 Views
METAL_ECO_BASE_VIEWS   := $(FLOW_BUILD)/views

METAL_ECO_BUILD   := $(PROJECT_DIR)/build/metal_eco/$(METAL_ECO_VARIANT)
METAL_ECO_SOURCE  := $(METAL_ECO_BUILD)/source
METAL_ECO_SYNTH   := $(METAL_ECO_BUILD)/synth
METAL_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(METAL_ECO_VARIANT)
METAL_ECO_DEF     := $(METAL_ECO_RESULTS)/6_final.def
METAL_ECO_STAMP   := $(STAMPS)/metal_eco_$(METAL_ECO_VARIANT)

.PHONY: metal-eco metal-eco-source metal-eco-base metal-eco-scan

metal-eco: $(METAL_ECO_SYNTH)/$(DESIGN).v $(METAL_ECO_RESULTS)/6_final.gds

metal-eco-source: $(METAL_ECO_SOURCE)/.patched

# =====================================================================
# Patched sources and their synthesis
# =====================================================================

$(METAL_ECO_STAMP)_source: FORCE
	$(call stamp,metal_eco_$(METAL_ECO_VARIANT)_source,$(METAL_ECO_PATCH) $(RTL) $(wildcard tb/*.sv),)

$(METAL_ECO_STAMP)_synth: $(METAL_ECO_STAMP)_source $(PLATFORM) FORCE
	$(call stamp,metal_eco_$(METAL_ECO_VARIANT)_synth,$< tools/synth.tcl constraints/* $(PLATFORM),$(BEAM_WIDTH) $(FLOW_PERIOD_PS))

# The patch changes a copy of the RTL and the testbench. The mainline
# sources stay as they are.
$(METAL_ECO_SOURCE)/.patched: $(METAL_ECO_STAMP)_source
	rm -rf $(METAL_ECO_SOURCE) && mkdir -p $(METAL_ECO_SOURCE)
	cp -r rtl tb $(METAL_ECO_SOURCE)/
	cd $(METAL_ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --quiet < $(PROJECT_DIR)/$(METAL_ECO_PATCH)
	touch $@

# The same synthesis call as the release netlist's. Its netlist is the
# reference of the equivalence check, never a layout input.
$(METAL_ECO_SYNTH)/$(DESIGN).v: $(METAL_ECO_STAMP)_synth $(METAL_ECO_SOURCE)/.patched
	test -f $(PLATFORM) || { echo "metal-eco: no platform in $(dir $(PLATFORM))"; exit 1; }
	rm -rf $(METAL_ECO_SYNTH) && mkdir -p $(METAL_ECO_SYNTH)
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(METAL_ECO_SYNTH) NUM_CORES=$(METAL_ECO_THREADS) CLK_PERIOD_PS=$(FLOW_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS=BEAM_WIDTH=$(BEAM_WIDTH) \
	SYNTH_RTL="$(addprefix $(METAL_ECO_SOURCE)/,$(RTL))" SDC_FILE=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
	SYNTH_DONT_USE_CELLS="$$(sed -n 's/^export SYNTH_DONT_USE_CELLS *= *//p' $(PLATFORM))" \
	  $(SYNTHESIZE) > $(METAL_ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(METAL_ECO_SYNTH)/synth.log; exit 1; }
	@grep -h "cells$$" $(METAL_ECO_SYNTH)/cell_usage.rpt

# =====================================================================
# Base layers
# =====================================================================

# The mainline's views, the manifest apart, against the base release's
# record. The change stops here if one differs.
metal-eco-base: $(METAL_ECO_BUILD)/base_views.log

$(METAL_ECO_BUILD)/base_views.log: $(METAL_ECO_BASE_VIEWS)/$(DESIGN).manifest $(METAL_ECO_BASE_RECORD) scripts/release_views.py
	mkdir -p $(METAL_ECO_BUILD)
	$(call CHECK,release_views.py) --name metal_eco_base --record $(METAL_ECO_BASE_RECORD) \
	  --section "$(METAL_ECO_BASE_SECTION)" --views $(METAL_ECO_BASE_VIEWS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@grep "^CHECK " $@

# The ECO variant's final layout is taken as it stands, and never
# rebuilt from here. Its DEF is the start of the frozen check.
$(METAL_ECO_BUILD)/release.def: $(METAL_ECO_BUILD)/base_views.log $(STAMPS)/eco
	test -f $(ECO_RESULTS)/6_final.odb -a -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RESULTS)/6_final.sdc \
	  || { echo "metal-eco: no final layout in $(ECO_RESULTS)"; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(METAL_ECO_BUILD)/release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_ECO_BUILD)/release.sdc
	cp $(ECO_RESULTS)/6_final.def $@

# =====================================================================
# Rewiring, route and finish
# =====================================================================

$(METAL_ECO_STAMP)_route: $(METAL_ECO_BUILD)/release.def FORCE
	$(call stamp,metal_eco_$(METAL_ECO_VARIANT)_route,$(STAMPS)/eco $(METAL_ECO_CONNECTIONS) flow/metal_eco.tcl, \
	  $(METAL_ECO_ROUTE_ARGS))

# The rewired database stands as the fill stage of its own variant,
# which the flow's final report and GDS steps finish.
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_STAMP)_route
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
# Views, reports and own checks of the changed layout
# =====================================================================

# The mainline's targets run on the changed layout with these settings,
# each in a folder of its own beside the base layout's.
METAL_ECO_CONFIG_1g  := $(GRADE_CONFIG_1g)_$(METAL_ECO_VARIANT)
METAL_ECO_CONFIG_800 := $(GRADE_CONFIG_800)_$(METAL_ECO_VARIANT)

METAL_ECO_OVERRIDES = ECO_RESULTS=$(METAL_ECO_RESULTS) VIEW_VARIANT=$(METAL_ECO_VARIANT) \
    VIEWS=$(FLOW_BUILD)/views_$(METAL_ECO_VARIANT) VIEWS_SIGNOFF=$(FLOW_BUILD)/views_signoff_$(METAL_ECO_VARIANT) \
    VIEW_STAMP=$(METAL_ECO_STAMP)_route PICTURES=$(FLOW_BUILD)/pictures_$(METAL_ECO_VARIANT) \
    LAYOUT_PATHS=$(FLOW_BUILD)/layout_paths_$(METAL_ECO_VARIANT) \
    GRADE_CONFIG_1g=$(METAL_ECO_CONFIG_1g) GRADE_CONFIG_800=$(METAL_ECO_CONFIG_800) \
    CHECK_DIR=$(PROJECT_DIR)/build/checks_$(METAL_ECO_VARIANT) SCAN_REFERENCE=$(METAL_ECO_DEF) \
    XCHECK_RTL="$(addprefix $(METAL_ECO_SOURCE)/,$(RTL))" XCHECK_NETLIST=$(METAL_ECO_SYNTH)/$(DESIGN).v \
    STAGES="place cts grt final eco $(METAL_ECO_VARIANT)" MARGIN_FINALS="final eco $(METAL_ECO_VARIANT)" \
    RC_VARIANT=$(METAL_ECO_VARIANT) SPARE_CONNECTIONS=$(METAL_ECO_CONNECTIONS) \
    ECO_FIRST_STAGES="$(METAL_ECO_FIRST_STAGES)"

$(REPORTS)/$(METAL_ECO_VARIANT).rpt: $(METAL_ECO_RESULTS)/6_final.gds

.PHONY: metal-eco-views metal-eco-checks

metal-eco-views: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(METAL_ECO_OVERRIDES) views reports pictures unit-picture-final

# Any of the mainline's targets on the changed layout, by name
.PHONY: metal-eco-make
metal-eco-make: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(METAL_ECO_OVERRIDES) $(METAL_ECO_TARGETS)

# The own checks of grade GRADE on the changed layout. Those that read a
# sign-off report need that grade's run of the change first.
metal-eco-checks: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(METAL_ECO_OVERRIDES) $(if $(filter 1g,$(GRADE)),own-checks,own-checks-by-grade) GRADE=$(GRADE)

# =====================================================================
# Scan shift on the changed netlist
# =====================================================================

# The changed layout is its own reference, so the chains are traced with
# the joined flops in place.
metal-eco-scan: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-scan-final FINAL_DEF=$(METAL_ECO_DEF) SCAN_REFERENCE=$(METAL_ECO_DEF) \
	  CHECK_DIR=$(METAL_ECO_BUILD)/checks

# =====================================================================
# Changed paths
# =====================================================================

# The change's pins timed on the base and the changed layout, at each
# grade's period, with sign-off's parasitics of each layout: the base
# layout's from its views, the changed layout's from its 1 GHz run.
METAL_ECO_PATHS  := $(METAL_ECO_BUILD)/paths
METAL_ECO_SPEF_base    ?= $(VIEWS_SIGNOFF)/parasitics
METAL_ECO_SPEF_changed ?= $(PROJECT_DIR)/build/signoff/$(METAL_ECO_CONFIG_1g)/parasitics
METAL_ECO_VARIANT_base    := eco
METAL_ECO_VARIANT_changed := $(METAL_ECO_VARIANT)

.PHONY: metal-eco-paths

metal-eco-paths: $(foreach layout,base changed,$(foreach grade,1g 800,$(METAL_ECO_PATHS)/$(layout)_$(grade).txt))
	@cat $^

$(METAL_ECO_PATHS)/%.txt: $(METAL_ECO_PINS) flow/metal_eco_paths.tcl $(METAL_ECO_RESULTS)/6_final.gds
	mkdir -p $(METAL_ECO_PATHS)
	METAL_ECO_SPEF_DIR=$(METAL_ECO_SPEF_$(word 1,$(subst _, ,$*))) METAL_ECO_PINS=$(PROJECT_DIR)/$(METAL_ECO_PINS) \
	METAL_ECO_SDC=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc METAL_ECO_PATHS_REPORT=$@ \
	  $(call FLOW_RUN,flow/metal_eco_paths.tcl,metal_eco_paths_$*) FLOW_VARIANT=$(METAL_ECO_VARIANT_$(word 1,$(subst _, ,$*))) \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_$(word 2,$(subst _, ,$*))) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# =====================================================================
# Changed nets
# =====================================================================

# Half-perimeter of each net that the change makes or touches, on the
# base and the changed DEF.
.PHONY: metal-eco-nets

metal-eco-nets: $(METAL_ECO_BUILD)/nets.txt
	@head -12 $<

$(METAL_ECO_BUILD)/nets.txt: $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_CONNECTIONS) scripts/net_lengths.py
	python3 scripts/net_lengths.py --connections $(METAL_ECO_CONNECTIONS) --before $(METAL_ECO_BUILD)/release.def \
	  --after $(METAL_ECO_DEF) --lef $(CHECK_LEFS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# =====================================================================
# Picture of the changed corner
# =====================================================================

# The ring node's corner of the changed layout: used spares red, idle
# ones blue, the change's nets yellow, other wires left out.
METAL_ECO_AREA ?= 0 36 26 56

.PHONY: metal-eco-picture
metal-eco-picture: $(METAL_ECO_BUILD)/change.png

$(METAL_ECO_BUILD)/change.png: $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_CONNECTIONS) flow/change_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_ECO_DEF) LAYOUT_PNG=$@ PICTURE_WIDTH=700 PICTURE_AREA="$(METAL_ECO_AREA)" \
	  CHANGE_CONNECTIONS=$(PROJECT_DIR)/$(METAL_ECO_CONNECTIONS) \
	  openroad -gui -no_splash -exit flow/change_picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
