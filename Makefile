# =====================================================================
# Makefile : build, layout, views and sign-off of the slice
# =====================================================================

PROJECT_DIR := $(CURDIR)
FLOW_BUILD  := $(PROJECT_DIR)/build/flow
DESIGN      := bsd_slice
BEAM_WIDTH  ?= 32
export FLOW_HOME ?= /opt/orfs/flow

# Speed grades. The layout is built at the 1 GHz grade's period, and the
# same layout is signed off at both grades. GRADE picks the sign-off
# configuration and the period that the own checks time with; the flow
# always takes FLOW_PERIOD_PS. The func constraints read CLK_PERIOD_PS.
GRADE            ?= 1g
GRADE_PERIOD_1g  := 1000
GRADE_PERIOD_800 := 1250
GRADE_PERIOD_NS_1g  := 1.0
GRADE_PERIOD_NS_800 := 1.25
GRADE_CONFIG_1g  := bsd_slice_1g
GRADE_CONFIG_800 := bsd_slice
FLOW_PERIOD_PS   := $(GRADE_PERIOD_1g)
export CLK_PERIOD_PS := $(GRADE_PERIOD_$(GRADE))
CLK_PERIOD_NS    := $(GRADE_PERIOD_NS_$(GRADE))
ifeq ($(CLK_PERIOD_PS),)
$(error GRADE must be 1g or 800)
endif

include tools/tools.mk

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM    := $(FLOW_BUILD)/platform/asap7/config.mk
SYNTH_DIR   := $(FLOW_BUILD)/synth
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v
RESULTS     := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
STAMPS      := $(FLOW_BUILD)/stamps
PLACED_DEF  := $(FLOW_BUILD)/$(DESIGN)_placed.def
PLACED_NET  := $(FLOW_BUILD)/$(DESIGN)_placed.v
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco
REPORTS     := $(FLOW_BUILD)/reports/stages
VIEWS       := $(FLOW_BUILD)/views
VIEWS_SIGNOFF := $(FLOW_BUILD)/views_signoff
PICTURES    := $(FLOW_BUILD)/pictures
SIGNOFF_TOML     := signoff/$(GRADE_CONFIG_$(GRADE)).toml
ROUTED_SIGNOFF   := $(FLOW_BUILD)/signoff/routed
MACRO_LIBS  := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib

empty       :=
space       := $(empty) $(empty)
comma       := ,

# Slow corner, LVT first; the macro views are in ns and come last.
SYNTH_LIBS  := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
                 OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib, \
                 $(KIT_LIB)/asap7sc7p5t_$(group)) \
               $(MACRO_LIBS)

EQUIVALENCE_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                      SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))
SCAN_OUTPUTS := scan_out

ORFS = CLK_PERIOD_PS=$(FLOW_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
         PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) $(ORFS_TOOLS)

# Runs one flow script in a session that has loaded the libraries.
FLOW_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: all platform synth floorplan place spares cts grt route final reports eco views \
        picture pictures equivalence signoff own-checks own-checks-by-grade clean FORCE
all: place

# =====================================================================
# Content stamps
# =====================================================================

# A stage reruns when the hash of its inputs changes, not their dates,
# because the checkout is laid anew while build/ may survive.
define stamp
	@mkdir -p $(STAMPS)
	@{ cat $(2) && echo '$(3)'; } > $(STAMPS)/$(1).in
	@sha256sum < $(STAMPS)/$(1).in > $(STAMPS)/$(1).new && rm $(STAMPS)/$(1).in
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1)
endef

$(STAMPS)/platform: FORCE
	$(call stamp,platform,flow/platform.sh,$(FLOW_HOME))

$(STAMPS)/synth: $(PLATFORM) FORCE
	$(call stamp,synth,$(RTL) constraints/* tools/synth.tcl $(PLATFORM),$(BEAM_WIDTH) $(FLOW_PERIOD_PS) $(SYNTH_LIBS))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) constraints/* flow/config.mk flow/floorplan.tcl \
	  flow/north_pins.txt flow/scan_replace.tcl flow/pdn.tcl flow/rc/bsd_slice_rc.tcl $(PLATFORM),$(FLOW_PERIOD_PS))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/place_repair.tcl flow/skew_estimate.tcl,)

$(STAMPS)/spares: $(RESULTS)/3_3_place_gp_bare.odb FORCE
	$(call stamp,spares,$(STAMPS)/place flow/spares.tcl,)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(STAMPS)/spares flow/clock_tree.tcl flow/clock_repair.tcl,)

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(STAMPS)/cts flow/route_layers.tcl flow/route_repair.tcl,)

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(STAMPS)/grt,)

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,final,$(STAMPS)/route flow/final_rc.tcl,)

# The ECO also depends on the sign-off parasitics of the routed layout,
# which follow from that layout alone.
$(STAMPS)/eco: $(RESULTS)/6_final.gds FORCE
	$(call stamp,eco,$(STAMPS)/final flow/eco.tcl,)

# =====================================================================
# Platform
# =====================================================================

platform: $(PLATFORM)

$(PLATFORM): $(STAMPS)/platform
	flow/platform.sh $(dir $@)

# =====================================================================
# Synthesis
# =====================================================================

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=8 CLK_PERIOD_PS=$(FLOW_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS=BEAM_WIDTH=$(BEAM_WIDTH) \
	SYNTH_RTL="$(addprefix $(PROJECT_DIR)/,$(RTL))" SDC_FILE=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
	SYNTH_DONT_USE_CELLS="$$(sed -n 's/^export SYNTH_DONT_USE_CELLS *= *//p' $(PLATFORM))" \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "cells$$" $(SYNTH_DIR)/cell_usage.rpt

# =====================================================================
# Floorplan and placement
# =====================================================================

floorplan: $(RESULTS)/2_floorplan.odb

# The flow takes the netlist as its synthesis result, and the SDC by a
# one-line wrapper so that the SDC still finds its common file.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_DIR)/constraints/bsd_slice_func.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(RESULTS)/3_3_place_gp.odb $(PLACED_DEF) $(FLOW_BUILD)/$(DESIGN)_placed.png

# Global placement, then the spare islands, fixed in place before the
# tree. The flow's next step reads the database with the spares.
$(RESULTS)/3_3_place_gp_bare.odb: $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(RESULTS)/3_3_place_gp.odb $@

spares: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/spares
	$(call FLOW_RUN,flow/spares.tcl,3_3_spares) > $(FLOW_BUILD)/spares.log 2>&1 || { tail -20 $(FLOW_BUILD)/spares.log; exit 1; }
	@grep -E "^spares: ([0-9]+ islands|instances|utilization)" $(FLOW_BUILD)/spares.log

$(PLACED_DEF) $(PLACED_NET): $(RESULTS)/3_3_place_gp.odb
	$(call export_stage,$<,$(PLACED_DEF),$(PLACED_NET))

picture: $(FLOW_BUILD)/$(DESIGN)_placed.png

$(FLOW_BUILD)/$(DESIGN)_placed.png: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail $(FLOW_BUILD)/picture.log; exit 1; }

# =====================================================================
# Clock tree and routing
# =====================================================================

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

grt: $(RESULTS)/5_1_grt.odb

# The router writes a congestion report only where it overflows, so an
# earlier route's report is removed first.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(FLOW_BUILD)/reports/asap7/$(DESIGN)/base/congestion.rpt
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes the DEF for sign-off before it extracts.
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds

# =====================================================================
# Stage reports
# =====================================================================

# Setup at the slow corner and hold at the fast corner, in func, with the
# 1,000 worst endpoints of each in a table per stage. The ECO stage is
# the final stage of its own flow variant.
STAGES := place cts grt final eco

reports: $(foreach stage,$(STAGES),$(REPORTS)/$(stage).rpt)

$(REPORTS)/place.rpt: $(RESULTS)/3_place.odb
$(REPORTS)/cts.rpt:   $(RESULTS)/4_cts.odb
$(REPORTS)/grt.rpt:   $(RESULTS)/5_1_grt.odb
$(REPORTS)/final.rpt: $(RESULTS)/6_final.gds
$(REPORTS)/eco.rpt:   $(ECO_RESULTS)/6_final.gds

$(REPORTS)/%.rpt: flow/stage_report.tcl
	mkdir -p $(REPORTS)
	REPORT_STAGE=$* REPORT_DIR=$(REPORTS) $(call FLOW_RUN,flow/stage_report.tcl,report_$*) \
	  $(if $(filter eco,$*),FLOW_VARIANT=$*) > $(REPORTS)/$*.log 2>&1 || { tail -20 $(REPORTS)/$*.log; exit 1; }
	@head -5 $@

# Clock arrival at the sorter's group slots and list blocks, at the slow
# and the fast corner, on the extracted ECO layout.
.PHONY: list-clocks
list-clocks: $(REPORTS)/list_clocks.txt

$(REPORTS)/list_clocks.txt: $(REPORTS)/eco.rpt flow/list_clocks.tcl
	LIST_CLOCKS_STAGE=6_final LIST_CLOCKS_SPEF=$(REPORTS)/eco.spef LIST_CLOCKS_REPORT=$@ \
	  $(call FLOW_RUN,flow/list_clocks.tcl,list_clocks) FLOW_VARIANT=eco > $(REPORTS)/list_clocks.log 2>&1 \
	  || { tail -20 $(REPORTS)/list_clocks.log; exit 1; }
	@cat $@

# =====================================================================
# ECO
# =====================================================================

# A round of repair on the routed database, timed with the parasitics
# that sign-off extracts from it. Its database stands as the fill stage
# of its own flow variant, which the flow's final report and GDS steps
# then finish.
SIGNOFF_SPEF := $(ROUTED_SIGNOFF)/parasitics

eco: $(ECO_RESULTS)/6_final.gds

$(SIGNOFF_SPEF)/.done: $(RESULTS)/6_final.gds
	mkdir -p $(dir $(ROUTED_SIGNOFF))
	signoff run $(SIGNOFF_TOML) -D layout=base -D flow=$(FLOW_BUILD) --only parasitics --out $(ROUTED_SIGNOFF) \
	  > $(ROUTED_SIGNOFF).log 2>&1 || { tail -20 $(ROUTED_SIGNOFF).log; exit 1; }
	ls $(SIGNOFF_SPEF)/*.spef > /dev/null
	touch $@

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco $(SIGNOFF_SPEF)/.done
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	ECO_SPEF_DIR=$(SIGNOFF_SPEF) $(call FLOW_RUN,flow/eco.tcl,6_0_eco) FLOW_VARIANT=eco \
	  > $(ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# =====================================================================
# Pictures
# =====================================================================

pictures: $(PICTURES)/$(DESIGN).png $(PICTURES)/$(DESIGN)_route_usage.png

$(PICTURES)/$(DESIGN).png: $(ECO_RESULTS)/6_final.gds flow/picture.tcl
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PNG=$@ PICTURE_WIDTH=600 \
	  openroad -exit flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# Global-route guides per track on M2 to M7, with the overflowed gcells.
.PHONY: route-usage
route-usage: $(PICTURES)/$(DESIGN)_route_usage.png

# The gcell grid exists once global routing has run.
GRT_DEF := $(FLOW_BUILD)/$(DESIGN)_grt.def

$(GRT_DEF): $(RESULTS)/5_1_grt.odb
	$(call export_stage,$<,$(GRT_DEF),$(FLOW_BUILD)/$(DESIGN)_grt.v)

$(PICTURES)/$(DESIGN)_route_usage.png: $(GRT_DEF) scripts/route_usage.py
	mkdir -p $(PICTURES)
	python3 scripts/route_usage.py --guide $(RESULTS)/route.guide --def $(GRT_DEF) \
	  --congestion $(FLOW_BUILD)/reports/asap7/$(DESIGN)/base/congestion.rpt \
	  --log $(FLOW_BUILD)/logs/asap7/$(DESIGN)/base/5_1_grt.log \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --out $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# Cells coloured by unit, with a caption beside each picture that lists
# the colours. Highlights are drawn only in the GUI, offscreen here.
.PHONY: unit-picture unit-picture-final
unit-picture: $(PICTURES)/$(DESIGN)_placed_units.png
unit-picture-final: $(PICTURES)/$(DESIGN)_final_units.png

define unit_picture
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) LAYOUT_PNG=$(2) LAYOUT_CAPTION=$(basename $(2)).txt PICTURE_WIDTH=900 \
	  openroad -gui -no_splash -exit flow/unit_picture.tcl > $(2).log 2>&1 || { tail $(2).log; exit 1; }
endef

$(PICTURES)/$(DESIGN)_placed_units.png: $(PLACED_DEF) flow/unit_picture.tcl
	$(call unit_picture,$(PLACED_DEF),$@)

$(PICTURES)/$(DESIGN)_final_units.png: $(ECO_RESULTS)/6_final.gds flow/unit_picture.tcl
	$(call unit_picture,$(ECO_RESULTS)/6_final.def,$@)

# =====================================================================
# Equivalence
# =====================================================================

# The placed netlist against the RTL, in functional mode (scan_en at 0).
equivalence: $(PLACED_NET)
	$(call equivalence,$(realpath $(FLOW_BUILD))/equivalence,$(PLACED_NET))

# =====================================================================
# Sign-off
# =====================================================================

# The project's own checks fill OWN_CHECKS from checks.mk.
OWN_CHECKS ?=
include checks.mk
include tests.mk
include equiv.mk
include verif.mk
include ci.mk
include rc.mk
include views.mk
include releases.mk
include power.mk
include hold.mk

# The placed layout's chains are the scan check's reference. A run that
# renews runs/signoff.csv is made with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=

# Each grade's sign-off run is followed by the own checks that read that
# grade's period or report. The worst paths and output slacks of both
# grades come last, since each grade's are set beside its own sign-off
# timing of the same layout.
OWN_CHECKS_BY_GRADE := check-targets-final check-views

# The layout is signed off at both grades, each run followed by the own
# checks that read its period or report.
signoff: eco views reports pictures unit-picture unit-picture-final $(PLACED_DEF)
	signoff run signoff/$(GRADE_CONFIG_1g).toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks GRADE=1g
	signoff run signoff/$(GRADE_CONFIG_800).toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-by-grade GRADE=800
	$(MAKE) --no-print-directory layout-paths

# An empty list would pass without checking anything.
own-checks: $(OWN_CHECKS)
	@test -n "$(strip $(OWN_CHECKS))" || { echo "own-checks: no checks listed in OWN_CHECKS"; exit 1; }

own-checks-by-grade: $(OWN_CHECKS_BY_GRADE)
	@test -n "$(filter $(OWN_CHECKS_BY_GRADE),$(OWN_CHECKS))" || { echo "own-checks-by-grade: not among OWN_CHECKS"; exit 1; }

clean:
	rm -rf $(FLOW_BUILD)
