# =====================================================================
# tools.mk : the synthesis, layout and equivalence tools
# =====================================================================

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# =====================================================================
# Synthesis
# =====================================================================

SYNTHESIZE = $(GATESYN) $(PROJECT_DIR)/tools/synth.tcl

# =====================================================================
# Layout
# =====================================================================

ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)

# Writes the DEF and the netlist of one saved stage. The layout tool
# cannot hand its database to OpenROAD, which reads the DEF instead.
define export_stage
	cd $(dir $(1)) && STAGE_ODB=$(1) STAGE_DEF=$(2) STAGE_NETLIST=$(3) \
	    $(LAYPNR) -exit $(PROJECT_DIR)/tools/export_stage.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
endef

# =====================================================================
# Equivalence
# =====================================================================

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder, with its inputs one level below.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	cd $(1) && $(GATESYN) ref --top $(DESIGN) \
	    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	    -G BEAM_WIDTH=$(BEAM_WIDTH) -o inputs/reference.v \
	    $(addprefix $(PROJECT_DIR)/,$(RTL)) > reference.log 2>&1 \
	    || { tail -20 reference.log; exit 1; }
	cp $(2) $(1)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS) $(MACRO_LIBS)))|' \
	    -e 's|@TOP@|$(DESIGN)|' $(PROJECT_DIR)/tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
endef

# =====================================================================
# Layout scripts
# =====================================================================

# Runs layout script $(1) with the environment settings $(2).
define layout_script
	env $(2) $(LAYPNR) -exit $(1)
endef
