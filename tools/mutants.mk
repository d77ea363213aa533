# =====================================================================
# mutants.mk : equivalence proofs of mutants against the frozen RTL
# =====================================================================

MUTANT_SECONDS ?= 1800
MUTANT_THREADS ?= 4

# Writes the frozen RTL as the reference of every proof, into folder $(1).
define mutant_reference
	rm -rf $(1) && mkdir -p $(1)
	cd $(1) && $(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    -G BEAM_WIDTH=$(BEAM_WIDTH) -o reference.v --findings reference.findings \
	    $(addprefix $(PROJECT_DIR)/,$(RTL)) > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
endef

# Runs the proofs of the mutant of patch $(2) in folder $(1), with the
# frozen reference of folder $(3). The mutated copy is synthesized, and
# its netlist is proved against the mutated RTL and then against the
# frozen RTL, both from a reset of the two domains. Each exit status is
# kept for the judge. The checker refuses a path through a link and
# inputs in its own folder, so each job runs in the real folder with its
# inputs one level below.
define mutant_proof
	rm -rf $(1) && mkdir -p $(1)/synth $(1)/mutated/inputs $(1)/frozen/inputs
	cp -r rtl $(1)/rtl
	patch -s -d $(1) -p1 < $(2)
	! diff -rq rtl $(1)/rtl > /dev/null
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(1)/synth NUM_CORES=$(MUTANT_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS=BEAM_WIDTH=$(BEAM_WIDTH) \
	SYNTH_RTL="$(addprefix $(1)/,$(RTL))" SDC_FILE=$(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
	SYNTH_DONT_USE_CELLS= $(SYNTHESIZE) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	cd $(1)/mutated/inputs && $(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    -G BEAM_WIDTH=$(BEAM_WIDTH) -o reference.v $(addprefix $(1)/,$(RTL)) > ../reference.log 2>&1 \
	    || { tail -20 ../reference.log; exit 1; }
	cp $(3)/reference.v $(3)/reference.v.boxes $(1)/frozen/inputs/
	for side in mutated frozen; do \
	    cp $(1)/synth/$(DESIGN).v $(1)/$$side/inputs/netlist.v && cp -r $(1)/synth/stages $(1)/$$side/inputs/stages && \
	    sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@TOP@|$(DESIGN)|' \
	        -e 's|@SECONDS@|$(MUTANT_SECONDS)|' -e 's|@THREADS@|$(MUTANT_THREADS)|' \
	        $(PROJECT_DIR)/tools/eqcheck_mutant.yaml.in > $(1)/$$side/job.yaml || exit 1; \
	done
	for side in mutated frozen; do \
	    ( cd $(1)/$$side && timeout $$(($(MUTANT_SECONDS) + 600)) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	      echo $$? > eqcheck.status ); \
	done
endef
