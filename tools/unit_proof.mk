# =====================================================================
# unit_proof.mk : gatesyn and eqcheck calls of the paired unit proofs
# =====================================================================

UNIT_PROOF_THREADS ?= 2
UNIT_PROOF_SECONDS ?= 1800
UNIT_PROOF_PERIOD  ?= 1000

# The job's let-offs that a pass may name. coarse_cells reads the
# reference's word cells as written. polarity is needed because the
# kit's flops hold the complement of their D pin in the library model.
# The control rule is off where a unit has two clocks. boxes: the
# macros are compared at their pins.
UNIT_PROOF_LET_OFFS := coarse_cells polarity control_rule boxes

# The slice's job against release 1.2 frees the registers, so that the
# checker can map the seven reset copies onto the third stage. The
# copies and the third stage may power up unequal and agree from the
# first edge of clk on, so one tick of each clock is left unseen. Its
# let-offs are listed, as the report words them, in
# eqcheck_mapped.let_offs.
UNIT_PROOF_MAPPED_JOB      := eqcheck_mapped.yaml.in
UNIT_PROOF_MAPPED_LET_OFFS := $(PROJECT_DIR)/tools/eqcheck_mapped.let_offs

# Proves unit $(2) at width $(3) (fixed: no BEAM_WIDTH) in folder $(1).
# The unit is synthesized from the RTL folder $(4), and that netlist is
# proved register by register against the reference of folder $(4)
# (side tree) and of folder $(5) (side release), with clocks $(6). The
# release side takes job $(7) where it is given. Each side keeps the
# checker's exit status, or 124 for the outer time-out, for the judge.
# The checker refuses a path through a link and inputs in its own
# folder, so each side runs in its real folder with its inputs one
# level below.
define unit_proof
	rm -rf $(1) && mkdir -p $(1)/synth $(1)/tree/inputs $(1)/release/inputs
	UNIT_TOP=$(2) UNIT_OUT=$(1)/synth UNIT_THREADS=$(UNIT_PROOF_THREADS) UNIT_PERIOD_PS=$(UNIT_PROOF_PERIOD) \
	UNIT_LIBS="$(SYNTH_LIBS)" UNIT_PARAMETERS="$(if $(filter fixed,$(3)),,BEAM_WIDTH=$(3))" \
	UNIT_RTL="$(addprefix $(4)/,$(notdir $(RTL)))" \
	    $(GATESYN) $(PROJECT_DIR)/tools/unit_synth.tcl > $(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(1)/synth/synth.log; exit 1; }
	for side in tree release; do \
	    if [ $$side = tree ]; then source=$(4); else source=$(5); fi; \
	    ( cd $(1)/$$side/inputs && $(GATESYN) ref --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	        $(if $(filter fixed,$(3)),,-G BEAM_WIDTH=$(3)) --ignore-assertions -o reference.v \
	        $(addprefix $$source/,$(notdir $(RTL))) > ../reference.log 2>&1 ) || { echo ref > $(1)/$$side/status; continue; }; \
	    cp $(1)/synth/$(2).v $(1)/$$side/inputs/netlist.v && cp -r $(1)/synth/stages $(1)/$$side/inputs/stages && \
	    if [ $$side = tree ]; then job=eqcheck_paired.yaml.in; else job=$(or $(7),eqcheck_paired.yaml.in); fi && \
	    sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@TOP@|$(2)|' \
	        -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))|" \
	        -e 's|@CONTROL_RULE@|$(if $(word 2,$(6)),control_rule: off,)|' \
	        -e 's|@SECONDS@|$(UNIT_PROOF_SECONDS)|' -e 's|@THREADS@|$(UNIT_PROOF_THREADS)|' \
	        $(PROJECT_DIR)/tools/$$job > $(1)/$$side/job.yaml || exit 1; \
	    ( cd $(1)/$$side && timeout $$(($(UNIT_PROOF_SECONDS) + 300)) $(EQCHECK) --config job.yaml > check.log 2>&1; \
	      echo $$? > status ); \
	    echo "$(notdir $(1)) $$side: exit status $$(cat $(1)/$$side/status)"; \
	done
endef
