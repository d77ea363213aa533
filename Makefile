# =====================================================================
# Makefile : synthesis, floorplan and placement of the slice
# =====================================================================

PROJECT_DIR := $(CURDIR)
FLOW_BUILD  := $(PROJECT_DIR)/build/flow
DESIGN      := bsd_slice
BEAM_WIDTH  ?= 32
export FLOW_HOME ?= /opt/orfs/flow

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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
         PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) $(ORFS_TOOLS)

.PHONY: all platform synth floorplan place picture equivalence clean FORCE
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
	$(call stamp,synth,$(RTL) constraints/* tools/synth.tcl $(PLATFORM),$(BEAM_WIDTH) $(SYNTH_LIBS))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) constraints/* flow/config.mk flow/floorplan.tcl \
	  flow/north_pins.txt flow/scan_replace.tcl flow/pdn.tcl $(PLATFORM),)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(STAMPS)/floorplan flow/scan_stitch.tcl,)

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
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=8 \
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

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF) $(PLACED_NET): $(RESULTS)/3_3_place_gp.odb
	$(call export_stage,$<,$(PLACED_DEF),$(PLACED_NET))

picture: $(FLOW_BUILD)/$(DESIGN)_placed.png

$(FLOW_BUILD)/$(DESIGN)_placed.png: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail $(FLOW_BUILD)/picture.log; exit 1; }

# =====================================================================
# Equivalence
# =====================================================================

# The placed netlist against the RTL, in functional mode (scan_en at 0).
equivalence: $(PLACED_NET)
	$(call equivalence,$(realpath $(FLOW_BUILD))/equivalence,$(PLACED_NET))

clean:
	rm -rf $(FLOW_BUILD)
