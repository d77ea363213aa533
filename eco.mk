# =====================================================================
# eco.mk : functional ECO of the TIMESTEPS register
# =====================================================================

ECO_BUILD       := $(PROJECT_DIR)/build/eco
ECO_VARIANT     := timesteps
ECO_PATCH       := eco/$(ECO_VARIANT).patch
ECO_SRC         := $(ECO_BUILD)/src
ECO_STAMPS      := $(ECO_BUILD)/stamps
ECO_SYNTH_DIR   := $(ECO_BUILD)/synth
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_DIFFERENCE  := $(ECO_BUILD)/difference
ECO_VARIANT_DIR := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_VARIANT_LOG := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_START       ?= $(ECO_RESULTS)/6_final.odb
ECO_START_SDC   ?= $(ECO_RESULTS)/6_final.sdc
ECO_RECORD      := runs/release_1.0.rst

# The start layout is the release layout, so the parasitics that sign-off
# extracted from it for the views time its existing nets.
ECO_START_SPEF  := $(FLOW_BUILD)/views_signoff/parasitics

.PHONY: eco-source eco-synth eco-difference eco-start eco-timesteps eco-picture eco-checks \
        eco-check-floorplan eco-check-targets eco-check-scan eco-check-xcheck eco-check-xcheck-netlist \
        eco-views eco-check-views eco-check-views-faults eco-paths signoff-1.1 ci-timesteps

# =====================================================================
# Content stamps
# =====================================================================

# As the release stamps, but kept under build/eco. $(2) is a list of
# files, which may hold a shell command substitution.
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(ECO_STAMPS)/$(1).new
	@cmp -s $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1) && rm $(ECO_STAMPS)/$(1).new || mv $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1)
endef

ECO_SOURCE_FILES = $$(find rtl tb model tests -type f | sort) design.json $(ECO_PATCH)
ECO_SOURCE_RTL   = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json)

$(ECO_STAMPS)/source: FORCE
	$(call eco_stamp,source,$(ECO_SOURCE_FILES),)

$(ECO_STAMPS)/synth: $(ECO_BUILD)/design.json $(PLATFORM) FORCE
	$(call eco_stamp,synth,$(ECO_SOURCE_RTL) constraints/* tools/synth.tcl $(PLATFORM),$(BEAM_WIDTH) $(SYNTH_LIBS))

$(ECO_STAMPS)/difference: $(ECO_NETLIST) FORCE
	$(call eco_stamp,difference,$(NETLIST) $(ECO_NETLIST) $(basename $(ECO_START)).v scripts/eco_difference.py,$(ECO_CELL_LIBS))

$(ECO_STAMPS)/layout: $(ECO_DIFFERENCE).tcl FORCE
	$(call eco_stamp,layout,$(ECO_START) $(ECO_START_SDC) $(ECO_DIFFERENCE).tcl flow/eco_timesteps.tcl \
	  flow/config.mk,)

# =====================================================================
# Patched copy
# =====================================================================

# Sign-off reads the paths of design.json from the project's root, so the
# copy's own design.json names every file that the copy holds by its
# path under the copy.
eco-source: $(ECO_BUILD)/design.json

$(ECO_SRC)/.patched: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(PROJECT_DIR)/$(ECO_PATCH) > $(ECO_BUILD)/patch.log \
	  || { cat $(ECO_BUILD)/patch.log; exit 1; }
	touch $@

$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched
	python3 scripts/eco_design_json.py --copy $(ECO_SRC) --root $(PROJECT_DIR) --output $@

# =====================================================================
# Synthesis of the patched RTL
# =====================================================================

# The release script and settings, on the patched copy.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(ECO_SYNTH_DIR) NUM_CORES=8 \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS=BEAM_WIDTH=$(BEAM_WIDTH) \
	SYNTH_RTL="$$(printf '$(PROJECT_DIR)/%s ' $(ECO_SOURCE_RTL))" \
	SDC_FILE=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
	SYNTH_DONT_USE_CELLS="$$(sed -n 's/^export SYNTH_DONT_USE_CELLS *= *//p' $(PLATFORM))" \
	  $(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "cells$$" $(ECO_SYNTH_DIR)/cell_usage.rpt

# =====================================================================
# Difference
# =====================================================================

# The registers whose next state changed, with the gates to add and to
# remove, and the estimate of the ECO's figures.
eco-difference: $(ECO_DIFFERENCE).tcl

# The cell functions come from the libraries of every threshold that
# the layout uses.
# Cones that differ in structure but not on random patterns are proved
# equal by an SMT solver, each in a time limit; one left unproved is
# copied as changed.
ECO_CELL_LIBS := $(EQUIVALENCE_LIBS)

# The patch changes the ring node and the top's wiring to it. Registers of
# other units keep their RTL, so their restructured cones are not proved
# again; the stage stops if the patch reaches further.
ECO_PATCH_RTL     := rtl/bsd_ring_node.sv rtl/bsd_slice.sv
ECO_CHANGED_UNITS := u_ring_node

$(ECO_DIFFERENCE).tcl: $(ECO_STAMPS)/difference
	test "$$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCH) | sort | xargs)" = "$(sort $(ECO_PATCH_RTL))" \
	  || { echo "eco: $(ECO_PATCH) changes RTL other than $(ECO_PATCH_RTL)"; exit 1; }
	rm -rf $(ECO_BUILD)/proofs && mkdir -p $(ECO_BUILD)/proofs
	python3 scripts/eco_difference.py --release $(NETLIST) --patched $(ECO_NETLIST) --liberty $(ECO_CELL_LIBS) \
	  --proofs $(ECO_BUILD)/proofs/list.txt --jobs 4 --timeout 10 --changed-units $(ECO_CHANGED_UNITS) \
	  --layout-netlist $(basename $(ECO_START)).v \
	  --summary $(ECO_DIFFERENCE).txt --estimate $(ECO_BUILD)/estimate.txt --layout $@ \
	  > $(ECO_DIFFERENCE).log 2>&1 || { cat $(ECO_DIFFERENCE).log; exit 1; }
	@cat $(ECO_BUILD)/estimate.txt

# =====================================================================
# Start database
# =====================================================================

# The start must be the release layout. Its hash is compared with the one
# that the release record gives for the view bsd_slice.odb.
eco-start: $(ECO_BUILD)/start.txt

$(ECO_BUILD)/start.txt: $(ECO_STAMPS)/layout $(ECO_START:.odb=.gds)
	mkdir -p $(ECO_BUILD)
	python3 scripts/eco_start_check.py --record $(ECO_RECORD) --view $(DESIGN).odb --start $(ECO_START) \
	  > $@.new 2>&1; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# =====================================================================
# ECO layout
# =====================================================================

# The script edits the start database as the fill stage of its own flow
# variant, which the flow's final report and GDS steps then finish.
eco-timesteps: $(ECO_VARIANT_DIR)/6_final.gds

$(ECO_VARIANT_DIR)/6_final.gds: $(ECO_BUILD)/start.txt $(ECO_START_SPEF)/.done
	rm -rf $(ECO_VARIANT_DIR) $(ECO_VARIANT_LOG) $(FLOW_BUILD)/reports/asap7/$(DESIGN)/$(ECO_VARIANT) \
	  $(FLOW_BUILD)/objects/asap7/$(DESIGN)/$(ECO_VARIANT)
	mkdir -p $(ECO_VARIANT_DIR) $(ECO_VARIANT_LOG)
	cp $(ECO_START) $(ECO_VARIANT_DIR)/6_0_start.odb
	cp $(ECO_START_SDC) $(ECO_VARIANT_DIR)/6_0_start.sdc
	rm -rf $(ECO_BUILD)/lists && mkdir -p $(ECO_BUILD)/lists
	ECO_SPEF_DIR=$(ECO_START_SPEF) ECO_DIFFERENCE=$(ECO_DIFFERENCE).tcl ECO_LISTS=$(ECO_BUILD)/lists \
	  $(call FLOW_RUN,flow/eco_timesteps.tcl,6_0_eco) FLOW_VARIANT=$(ECO_VARIANT) \
	  > $(ECO_VARIANT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_VARIANT_DIR)/eco.log; exit 1; }
	cp $(ECO_VARIANT_DIR)/6_1_fill.sdc $(ECO_VARIANT_DIR)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	cp $(ECO_VARIANT_DIR)/eco.log $(ECO_BUILD)/eco_timesteps.log
	cp $(ECO_VARIANT_DIR)/6_final.def $(ECO_BUILD)/scan_reference.def

# =====================================================================
# Picture
# =====================================================================

ECO_FINAL_DEF := $(ECO_VARIANT_DIR)/6_final.def
ECO_PICTURE   := $(ECO_BUILD)/pictures/$(DESIGN)_$(ECO_VARIANT).png

# The whole die and a close view, with the ECO's cells and nets marked.
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_VARIANT_DIR)/6_final.gds flow/eco_picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_PNG=$@ LAYOUT_CLOSE_PNG=$(@:.png=_close.png) \
	  ECO_CELLS=$(ECO_BUILD)/lists/cells.txt ECO_NETS=$(ECO_BUILD)/lists/nets.txt PICTURE_WIDTH=900 \
	  openroad -gui -no_splash -exit flow/eco_picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# =====================================================================
# Own checks of the ECO layout
# =====================================================================

# The release's checks, on the ECO layout and the patched copy. The
# chains are traced in the ECO layout as the ECO stage wrote it, which
# is their reference; the scan shift bench writes the chain order.
ECO_CHECK_DIR := $(ECO_BUILD)/checks
ECO_SIGNOFF   := build/signoff/$(DESIGN)-$(ECO_VARIANT)
ECO_CHECK_ARGS = FINAL_DEF=$(ECO_FINAL_DEF) NETLIST=$(ECO_NETLIST) CHECK_DIR=$(ECO_CHECK_DIR) \
                 CHECK_PENDING="$(CHECK_PENDING)"
ECO_RTL_FILES  = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO_BUILD)/design.json $(PROJECT_DIR))

eco-checks: eco-check-floorplan eco-check-targets eco-check-scan eco-check-xcheck eco-check-xcheck-netlist eco-check-views

eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan-final $(ECO_CHECK_ARGS)

eco-check-targets:
	$(MAKE) --no-print-directory check-targets-final $(ECO_CHECK_ARGS) SIGNOFF_REPORT=$(or $(filter-out build/signoff/$(DESIGN)/report.json,$(SIGNOFF_REPORT)),$(ECO_SIGNOFF)/report.json)

eco-check-scan:
	$(MAKE) --no-print-directory check-scan-final $(ECO_CHECK_ARGS) SCAN_REFERENCE=$(ECO_BUILD)/scan_reference.def
	cp $(ECO_CHECK_DIR)/scan_final/chains.txt $(ECO_BUILD)/chain_order.txt

eco-check-xcheck: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory check-xcheck $(ECO_CHECK_ARGS) XCHECK_RTL="$(ECO_RTL_FILES)"

eco-check-xcheck-netlist:
	$(MAKE) --no-print-directory check-xcheck-netlist $(ECO_CHECK_ARGS)

# =====================================================================
# Views of release 1.1
# =====================================================================

# The release's view rules, on the ECO layout, with its own sign-off
# parasitics, under build/eco. The ECO layout's own rule, which eco.mk
# gives after the release's, stands for it there.
ECO_VIEW_ARGS = ECO_RESULTS=$(ECO_VARIANT_DIR) VIEWS=$(ECO_BUILD)/views VIEWS_SIGNOFF=$(ECO_BUILD)/views_signoff \
                SIGNOFF_TOML=signoff/$(DESIGN)_$(ECO_VARIANT).toml VIEW_VARIANT=$(ECO_VARIANT) \
                VIEW_STAMP=$(ECO_STAMPS)/layout ECO_START=$(ECO_START) ECO_START_SDC=$(ECO_START_SDC)

eco-views: $(ECO_VARIANT_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)

eco-check-views:
	$(MAKE) --no-print-directory check-views $(ECO_VIEW_ARGS) CHECK_PENDING="$(CHECK_PENDING)"

eco-check-views-faults:
	$(MAKE) --no-print-directory check-views-faults $(ECO_VIEW_ARGS) CHECK_DIR=$(ECO_CHECK_DIR)

# =====================================================================
# Frozen exceptions
# =====================================================================

# The gates that the ECO removes as dead are the exceptions of the frozen
# placement. make eco-except writes the stage's list into the sign-off
# configuration, and the check stops sign-off where they differ.
.PHONY: eco-except eco-except-check
ECO_EXCEPT = python3 scripts/eco_except.py --removed $(ECO_BUILD)/lists/removed.txt \
               --config signoff/$(DESIGN)_$(ECO_VARIANT).toml

eco-except: $(ECO_VARIANT_DIR)/6_final.gds
	$(ECO_EXCEPT) --write

eco-except-check: $(ECO_VARIANT_DIR)/6_final.gds
	$(ECO_EXCEPT)

# =====================================================================
# Sign-off of release 1.1
# =====================================================================

# Release 1.0 as make signoff builds it, then the patch, the ECO, its
# picture and views, sign-off on the ECO configuration, the own checks
# that read its report, and the patch's own testbench runs. A run that renews the rows of
# bsd_slice-timesteps in runs/signoff.csv is made with
# SIGNOFF_ARGS=--record.
signoff-1.1: eco eco-timesteps eco-except-check eco-picture eco-views eco-check-views-faults
	signoff run signoff/$(DESIGN)_$(ECO_VARIANT).toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-checks eco-verif eco-widths

# =====================================================================
# CI
# =====================================================================

# The patched copy's lock, design and bench checks, which run its
# testbench's short runs on the patched RTL.
ci-timesteps: $(ECO_BUILD)/design.json
	signoff run signoff/$(DESIGN)_$(ECO_VARIANT).toml --only lock,design,bench -j 4 --out $(ECO_BUILD)/ci


# =====================================================================
# Beam widths of the patched copy
# =====================================================================

# The release's widths runs, made in the patched copy with the project's
# make files, which the copy's rules find by the include and vpath
# searches, into a folder of their own.
.PHONY: eco-widths
eco-widths: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) -I $(PROJECT_DIR) -f $(PROJECT_DIR)/Makefile --eval 'vpath %.mk $(PROJECT_DIR)' \
	  PROJECT_DIR=$(PROJECT_DIR) VERIF_BUILD=$(ECO_BUILD)/widths \
	  CHECK_PENDING="$(subst signoff/pending,$(PROJECT_DIR)/signoff/pending,$(CHECK_PENDING))" widths

include eco_verif.mk
