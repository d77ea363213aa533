# =====================================================================
# views.mk : hand-off views of the ECO layout and their check
# =====================================================================

include tools/paths.mk

VIEW_CORNERS     := slow fast
VIEW_MODES       := func shift
VIEW_EXTRACTIONS := SS TT FF
VIEW_SDC_DIR     := $(VIEWS)/timing/constraints
VIEW_CORES       ?= 8
VIEW_RUN         ?=

# The layout variant whose views are written, and the stamp of its stage.
VIEW_VARIANT     ?= eco
VIEW_STAMP       ?= $(STAMPS)/eco
VIEW_RESULTS     ?= $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(VIEW_VARIANT)

# The func constraints of each speed grade, by the stem of their name.
# The 1 GHz grade's are at the layout's own period and keep the name of
# the mode, which parents of release 1.3 already read.
VIEW_GRADES        := 1g 800
VIEW_GRADE_SDC_1g  := func
VIEW_GRADE_SDC_800 := func_800

VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).def $(DESIGN).odb \
              $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
              $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_shift_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) $(DESIGN)_$(VIEW_GRADE_SDC_800).sdc \
              $(foreach corner,$(VIEW_EXTRACTIONS),$(DESIGN)_$(corner).spef) $(DESIGN)_scan.txt

.PHONY: check-views check-views-faults layout-paths

views: $(VIEWS)/$(DESIGN).manifest

# =====================================================================
# Parasitics
# =====================================================================

$(VIEWS_SIGNOFF)/parasitics/.done: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $(VIEWS_SIGNOFF))
	signoff run $(SIGNOFF_TOML) -D flow=$(FLOW_BUILD) --only parasitics -j $(VIEW_CORES) --out $(VIEWS_SIGNOFF) \
	  > $(VIEWS_SIGNOFF).log 2>&1 || { tail -20 $(VIEWS_SIGNOFF).log; exit 1; }
	ls $(foreach corner,$(VIEW_EXTRACTIONS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef) > /dev/null
	touch $@

# =====================================================================
# Layout views
# =====================================================================

# The GDS and the SPEF files carry the time at which they were written.
# Their copies get zero GDS dates and a fixed SPEF date, so that a
# rebuild of the same layout gives the same bytes.
VIEW_SPEF_DATE := *DATE "00:00:00 Thursday January 1, 1970"

# The timing views are written from constraints without the driving
# cells, which a parent's own drivers replace. A driver that is left in
# counts into every arc of the model. The stamp keeps the time at which
# the copies began, so that the copies stand newer than it.
$(VIEWS)/.layout: $(ECO_RESULTS)/6_final.gds $(VIEWS_SIGNOFF)/parasitics/.done $(wildcard constraints/*) \
                  scripts/gds_undated.py
	rm -rf $(VIEWS) && mkdir -p $(VIEW_SDC_DIR) && touch $@.new
	python3 scripts/gds_undated.py $(ECO_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.def $(VIEWS)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).odb
	$(foreach corner,$(VIEW_EXTRACTIONS),sed '1,/^\*DATE /s/^\*DATE .*/$(VIEW_SPEF_DATE)/' \
	    $(VIEWS_SIGNOFF)/parasitics/$(corner).spef > $(VIEWS)/$(DESIGN)_$(corner).spef && \
	  test '$(VIEW_SPEF_DATE)' = "$$(grep -m 1 '^\*DATE ' $(VIEWS)/$(DESIGN)_$(corner).spef)" && ) true
	for file in constraints/*; do grep -v '^[[:space:]]*set_driving_cell' $$file > $(VIEW_SDC_DIR)/$${file##*/}; done
	! grep -n set_driving_cell $(VIEW_SDC_DIR)/*
	mv $@.new $@

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).odb \
$(foreach corner,$(VIEW_EXTRACTIONS),$(VIEWS)/$(DESIGN)_$(corner).spef): $(VIEWS)/.layout
	test -s $@

# The scan chains as the variant's final DEF stitches them, for the
# chip's scan patterns.
$(VIEWS)/$(DESIGN)_scan.txt: $(VIEWS)/.layout scripts/scan_view.py scripts/scan_chains.py
	python3 scripts/scan_view.py --def $(VIEW_RESULTS)/6_final.def --lef $(CHECK_LEFS) --output $@.new
	mv $@.new $@

# =====================================================================
# Timing views and constraints
# =====================================================================

# One session a corner and mode, for mode $(1) and corner $(2), whose
# files are named by stem $(3). A session that fails may have written
# its view already, which must not stand.
define timing_view
	VIEW_TASK=timing VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SDC=$(VIEW_SDC_DIR)/$(DESIGN)_$(1).sdc VIEW_DIR=$(VIEWS) \
	  $(call FLOW_RUN,flow/views.tcl,views_$(3)) FLOW_VARIANT=$(VIEW_VARIANT) \
	  > $(VIEWS)/timing/views_$(3).log 2>&1 || { tail -20 $(VIEWS)/timing/views_$(3).log; rm -f $@; exit 1; }
	test -s $@ && test -s $(VIEWS)/timing/$(DESIGN)_$(3)_ports.txt
endef

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib): $(VIEWS)/$(DESIGN)_%.lib: \
    $(VIEWS)/.layout flow/views.tcl
	$(call timing_view,func,$*,$*)

# Scan shift is a mode of the parent, whose scan ports must be closed
# there, so it gets views of its own.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_shift_$(corner).lib): $(VIEWS)/$(DESIGN)_shift_%.lib: \
    $(VIEWS)/.layout flow/views.tcl
	$(call timing_view,shift,$*,shift_$*)

# The slow session writes the abstract too.
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib
	test -s $@

# The constraints of mode $(1) at a clk period of $(2) ps as the slow
# session reads them, with the driving cells and the reference registers
# of the port budgets, into the view of stem $(3). The flow call gives
# the session the layout's period, and CLK_PERIOD_PS on its command line
# overrides that.
define constraints_view
	VIEW_TASK=constraints VIEW_CORNER=slow VIEW_MODE=$(1) VIEW_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_$(1).sdc \
	  VIEW_DIR=$(VIEWS) VIEW_SDC_OUT=$@ $(call FLOW_RUN,flow/views.tcl,views_sdc_$(3)) FLOW_VARIANT=$(VIEW_VARIANT) \
	  CLK_PERIOD_PS=$(2) > $(VIEWS)/timing/views_sdc_$(3).log 2>&1 \
	  || { tail -20 $(VIEWS)/timing/views_sdc_$(3).log; rm -f $@; exit 1; }
	test -s $@
endef

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/.layout flow/views.tcl
	$(call constraints_view,$*,$(FLOW_PERIOD_PS),$*)

$(VIEWS)/$(DESIGN)_$(VIEW_GRADE_SDC_800).sdc: $(VIEWS)/.layout flow/views.tcl
	$(call constraints_view,func,$(GRADE_PERIOD_800),$(VIEW_GRADE_SDC_800))

# =====================================================================
# Worst paths and output slacks
# =====================================================================

# The worst paths of each mode at each sign-off corner and each speed
# grade's clk period, timed by the layout tool on the views' layout and
# parasitics, one corner a session, and the slack at each output beside
# that of the grade's sign-off run. Each grade has a folder of its own,
# and LAYOUT_TIMING_1g and LAYOUT_TIMING_800 name sign-off's timing
# folders of the same layout.
LAYOUT_PATHS      := $(FLOW_BUILD)/layout_paths
LAYOUT_TIMING_1g  ?= $(PROJECT_DIR)/build/signoff/$(GRADE_CONFIG_1g)/timing
LAYOUT_TIMING_800 ?= $(PROJECT_DIR)/build/signoff/$(GRADE_CONFIG_800)/timing
layout_reports     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_EXTRACTIONS), \
                       $(LAYOUT_PATHS)/$(1)/$(mode)_$(corner).rpt))

# A report's stem is GRADE/MODE_CORNER.
layout_grade       = $(patsubst %/,%,$(dir $(1)))
layout_mode        = $(firstword $(subst _, ,$(notdir $(1))))
layout_corner      = $(lastword $(subst _, ,$(notdir $(1))))

layout-paths: $(foreach grade,$(VIEW_GRADES),$(LAYOUT_PATHS)/$(grade)/outputs.txt)

$(LAYOUT_PATHS)/%.rpt: $(VIEWS_SIGNOFF)/parasitics/.done $(wildcard constraints/*) flow/path_report.tcl tools/paths.mk
	mkdir -p $(dir $@)
	$(call path_report,$@,CLK_PERIOD_PS=$(GRADE_PERIOD_$(call layout_grade,$*)) \
	  TIMING_MODE=$(call layout_mode,$*) TIMING_CORNER=$(call layout_corner,$*) \
	  TIMING_SDC=constraints/$(DESIGN)_$(call layout_mode,$*).sdc TIMING_DEF=$(ECO_RESULTS)/6_final.def \
	  TIMING_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(call layout_corner,$*).spef)

define layout_outputs
	python3 scripts/path_excerpt.py --output $(LAYOUT_PATHS)/$(1)/excerpt.txt --outputs $@ \
	  --signoff $(LAYOUT_TIMING_$(1)) $(call layout_reports,$(1))
endef

$(LAYOUT_PATHS)/1g/outputs.txt: $(call layout_reports,1g) scripts/path_excerpt.py
	$(call layout_outputs,1g)

$(LAYOUT_PATHS)/800/outputs.txt: $(call layout_reports,800) scripts/path_excerpt.py
	$(call layout_outputs,800)

# =====================================================================
# Provenance
# =====================================================================

# The commit, the state of the work tree, the run and the layout stamp,
# then a hash of every view.
$(VIEWS)/$(DESIGN).manifest: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	commit=$$(git -C $(PROJECT_DIR) rev-parse HEAD) || exit 1; \
	status=$$(git -C $(PROJECT_DIR) status --porcelain) || exit 1; \
	changed=$$(printf '%s\n' "$$status" | grep -c .); \
	{ echo "# $(DESIGN) hand-off views, written by make views"; \
	  echo "design   $(DESIGN)"; \
	  echo "commit   $$commit"; \
	  if [ $$changed -eq 0 ]; then echo "tree     clean"; else echo "tree     modified ($$changed paths)"; fi; \
	  echo "run      $(or $(VIEW_RUN),$$(date -u +%Y-%m-%dT%H:%M:%SZ) on $$(hostname))"; \
	  echo "layout   $(ECO_RESULTS)/6_final.odb"; \
	  echo "stamp    $$(cut -c1-64 $(VIEW_STAMP) 2>/dev/null || echo none)"; \
	  cd $(VIEWS) && sha256sum $(VIEW_FILES) timing/*.txt timing/*.sdc timing/constraints/*; } > $@.new
	mv $@.new $@
	@grep -E '^(commit|tree|run) ' $@

# =====================================================================
# Check
# =====================================================================

views_check = $(call CHECK,check_views.py) --views $(VIEWS) --design $(DESIGN) --north flow/north_pins.txt \
    $(foreach grade,$(VIEW_GRADES),--grade-sdc $(VIEW_GRADE_SDC_$(grade)) $(GRADE_PERIOD_$(grade))) \
    --cell-lef $(CHECK_LEFS) $(CHECK_PENDING) $(1)

OWN_CHECKS += check-views

check-views:
	$(call views_check,)

# Each fault damages a copy of one view, and the check must miss on the
# item that reads it.
VIEW_FAULT_DIR := $(CHECK_DIR)/view_faults
view_fault     = python3 tests/cases/faults/views_$(1).py $(2) $(VIEW_FAULT_DIR)/$(notdir $(2))
view_miss      = $(call CHECK,expect_miss.py) --fault views_$(1) --key '$(2)' --log $(VIEW_FAULT_DIR)/$(1).log --

check-views-faults: CHECK_PENDING :=
check-views-faults:
	rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)
	$(call view_fault,lef_pin_moved,$(VIEWS)/$(DESIGN).lef)
	$(call view_miss,lef_pin_moved,views_lef_pin_positions) \
	    $(call views_check,--lef $(VIEW_FAULT_DIR)/$(DESIGN).lef)
	$(call view_fault,lib_pin_turned,$(VIEWS)/$(DESIGN)_fast.lib)
	$(call view_miss,lib_pin_turned,views_lib_fast_pins) \
	    $(call views_check,--lib-fast $(VIEW_FAULT_DIR)/$(DESIGN)_fast.lib)
	$(call view_fault,lib_setup_late,$(VIEWS)/$(DESIGN)_slow.lib)
	$(call view_miss,lib_setup_late,views_lib_slow_setup_stream_in) \
	    $(call views_check,--lib-slow $(VIEW_FAULT_DIR)/$(DESIGN)_slow.lib)
	$(call view_fault,shift_scan_arc_dropped,$(VIEWS)/$(DESIGN)_shift_slow.lib)
	$(call view_miss,shift_scan_arc_dropped,views_lib_shift_slow_setup_scan_out_ring) \
	    $(call views_check,--lib-shift-slow $(VIEW_FAULT_DIR)/$(DESIGN)_shift_slow.lib)
	$(call view_fault,gds_grown,$(VIEWS)/$(DESIGN).gds)
	$(call view_miss,gds_grown,views_gds_bbox) \
	    $(call views_check,--gds $(VIEW_FAULT_DIR)/$(DESIGN).gds)
	$(call view_fault,sdc_period_wrong,$(VIEWS)/$(DESIGN)_func_800.sdc)
	$(call view_miss,sdc_period_wrong,views_sdc_func_800_period) \
	    $(call views_check,--sdc func_800 $(VIEW_FAULT_DIR)/$(DESIGN)_func_800.sdc)
	$(call view_fault,manifest_stale,$(VIEWS)/$(DESIGN).manifest)
	$(call view_miss,manifest_stale,views_manifest) \
	    $(call views_check,--manifest $(VIEW_FAULT_DIR)/$(DESIGN).manifest)
	$(call view_fault,scan_flops_swapped,$(VIEWS)/$(DESIGN)_scan.txt)
	$(call view_miss,scan_flops_swapped,views_scan_order) \
	    $(call views_check,--scan $(VIEW_FAULT_DIR)/$(DESIGN)_scan.txt)
