# =====================================================================
# hold.mk : hold buffers by endpoint and macro clock arrivals
# =====================================================================

# Each layout NAME of HOLD_LAYOUTS has a folder HOLD_INPUTS_NAME with
# the final layout (6_final.def), its sign-off parasitics (FF.spef and
# SS.spef), the tree and global-route databases (4_cts.odb, 5_1_grt.odb)
# and the flow's stage logs (logs/). The project's own build is the
# layout "own", and a released layout is compared by giving its folder.
HOLD_DIR        := $(PROJECT_DIR)/build/hold
HOLD_LAYOUTS    ?= own
HOLD_INPUTS_own ?= $(HOLD_DIR)/own
HOLD_MARGIN     := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
HOLD_SDC        := $(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc
HOLD_REPORTS     = $(foreach name,$(HOLD_LAYOUTS),$(foreach part,final_FF final_SS cts_FF cts_SS grt_FF,\
                     $(HOLD_DIR)/$(name)/$(part).tsv))

.PHONY: hold-buffers
hold-buffers: $(HOLD_DIR)/tables.txt

$(HOLD_DIR)/own/.done: $(ECO_RESULTS)/6_final.def $(VIEWS_SIGNOFF)/parasitics/.done
	mkdir -p $(dir $@) $(dir $@)/logs
	ln -sf $(ECO_RESULTS)/6_final.def $(VIEWS_SIGNOFF)/parasitics/FF.spef $(VIEWS_SIGNOFF)/parasitics/SS.spef \
	  $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(dir $@)
	ln -sf $(FLOW_BUILD)/logs/asap7/$(DESIGN)/base/*.log $(dir $@)/logs/
	touch $@

# The final layout at one sign-off corner, with its extracted wires.
define hold_final
	mkdir -p $(dir $@)
	HOLD_CORNER=$(1) HOLD_DEF=$(HOLD_INPUTS_$*)/6_final.def HOLD_SPEF=$(HOLD_INPUTS_$*)/$(1).spef \
	  HOLD_SDC=$(HOLD_SDC) HOLD_REPORT=$@.new CLK_PERIOD_PS=$(FLOW_PERIOD_PS) \
	  openroad -no_splash -threads 1 -exit flow/hold_buffers.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

# A stage database $(1) with the flow's estimate $(2) at corner $(3).
# Only the layout tool reads these databases.
define hold_stage
	mkdir -p $(dir $@)
	$(call layout_script,flow/hold_buffers.tcl,HOLD_CORNER=$(3) HOLD_DB=$(HOLD_INPUTS_$*)/$(1).odb \
	  HOLD_ESTIMATE=$(2) LAYER_PARASITICS_FILE=$(PROJECT_DIR)/flow/rc/bsd_slice_rc.tcl \
	  CLOCK_WIRE_LAYER=$(HOLD_CLOCK_LAYER) HOLD_SDC=$(HOLD_SDC) HOLD_REPORT=$@.new \
	  CLK_PERIOD_PS=$(FLOW_PERIOD_PS)) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

HOLD_CLOCK_LAYER := $(shell sed -n 's/^export CLOCK_WIRE_LAYER *= *//p' flow/config.mk)

$(HOLD_DIR)/%/final_FF.tsv: flow/hold_buffers.tcl $(HOLD_SDC)
	$(call hold_final,FF)
$(HOLD_DIR)/%/final_SS.tsv: flow/hold_buffers.tcl $(HOLD_SDC)
	$(call hold_final,SS)
$(HOLD_DIR)/%/cts_FF.tsv: flow/hold_buffers.tcl $(HOLD_SDC)
	$(call hold_stage,4_cts,placement,FF)
$(HOLD_DIR)/%/cts_SS.tsv: flow/hold_buffers.tcl $(HOLD_SDC)
	$(call hold_stage,4_cts,placement,SS)
$(HOLD_DIR)/%/grt_FF.tsv: flow/hold_buffers.tcl $(HOLD_SDC)
	$(call hold_stage,5_1_grt,global_routing,FF)

$(filter $(HOLD_DIR)/own/%,$(HOLD_REPORTS)): $(HOLD_DIR)/own/.done

$(HOLD_DIR)/tables.txt: $(HOLD_REPORTS) scripts/hold_buffers.py
	python3 scripts/hold_buffers.py --margin $(HOLD_MARGIN) --output $@ $(addprefix --liberty ,$(MACRO_LIBS)) \
	  $(foreach name,$(HOLD_LAYOUTS),--layout $(name) $(HOLD_DIR)/$(name) $(HOLD_INPUTS_$(name))/logs)
	@head -40 $@
