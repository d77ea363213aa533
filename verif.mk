# =====================================================================
# verif.mk : testbench runs at other widths, and mutant proofs
# =====================================================================

include tools/verif_sim.mk

VERIF_BUILD   := $(PROJECT_DIR)/build/verif
WIDTHS        := 24 36 40
WIDTH_TESTS   := workload forced reconfigure
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WIDTH_LOGS    := $(foreach width,$(WIDTHS),$(foreach test,$(WIDTH_TESTS),$(VERIF_BUILD)/widths/$(width)/$(test).log))
WIDTH_FAULTS  := $(VERIF_BUILD)/widths_faults
WIDTH_JUDGE   := $(PROJECT_DIR)/scripts/check_widths.py

.PHONY: widths widths-faults

# Every run is made before any is judged. The judge fails a run that
# crashed, hung or stopped early, and reads each figure against 2.5 W.
# A miss that has its row in the pending file is reported as open.
widths: widths-faults $(WIDTH_LOGS)
	$(call CHECK,check_widths.py) $(CHECK_PENDING) $(WIDTH_LOGS)

# The testbench never overrides a parameter of dut, so each width runs
# against a copy of the top with that default, made here and never kept.
$(VERIF_BUILD)/widths/%/bsd_slice.sv: rtl/bsd_slice.sv
	mkdir -p $(dir $@)
	sed 's/^\(  parameter int BEAM_WIDTH = \)32$$/\1$*/' $< > $@
	grep -q '^  parameter int BEAM_WIDTH = $*$$' $@

$(VERIF_BUILD)/widths/%/files.f: $(VERIF_BUILD)/widths/%/bsd_slice.sv design.json verif.mk
	printf '%s\n' $(CELL_MODELS) $(filter-out rtl/bsd_slice.sv,$(RTL)) $< $(BENCH_FILES) > $@

.SECONDARY: $(foreach width,$(WIDTHS),$(VERIF_BUILD)/widths/$(width)/bsd_slice.sv)
.SECONDEXPANSION:
$(WIDTH_LOGS): %.log: $$(dir $$@)files.f $(RTL) $(BENCH_FILES) $(CELL_MODELS)
	$(call simulate,$<,+test=$(notdir $*) +period_ns=$(CLK_PERIOD_NS),$@)
	@echo "$(notdir $(patsubst %/,%,$(dir $@)))/$(notdir $@): simulator exit status $$(cat $@.status)"

# =====================================================================
# Judge faults
# =====================================================================

# The judge must miss on a log cut short before its verdict, and on a
# figure above 2.5 W that the testbench did not flag. Both are made from
# the forced run at W = 24 and judged without the pending file.
widths-faults: $(VERIF_BUILD)/widths/24/forced.log
	rm -rf $(WIDTH_FAULTS) && mkdir -p $(WIDTH_FAULTS)/cut/24 $(WIDTH_FAULTS)/slow/24
	sed '/^forced: .* beats in/,$$d' $< > $(WIDTH_FAULTS)/cut/24/forced.log
	echo 0 > $(WIDTH_FAULTS)/cut/24/forced.log.status
	sed 's/^FIGURE forced_cycles_per_timestep .*/FIGURE forced_cycles_per_timestep 60.25/' $< \
	    > $(WIDTH_FAULTS)/slow/24/forced.log
	cp $<.status $(WIDTH_FAULTS)/slow/24/forced.log.status
	$(call CHECK,expect_miss.py) --fault widths_cut --key widths_24_forced_run --log $(WIDTH_FAULTS)/cut.log \
	    -- python3 $(WIDTH_JUDGE) $(WIDTH_FAULTS)/cut/24/forced.log
	$(call CHECK,expect_miss.py) --fault widths_slow --key widths_24_forced_budget --log $(WIDTH_FAULTS)/slow.log \
	    -- python3 $(WIDTH_JUDGE) $(WIDTH_FAULTS)/slow/24/forced.log

# The reconfiguration run must fail at W = 40 on a copy of the RTL whose
# ring node acknowledges before core_ready, accepts accesses in a core
# reset and takes a cancelled read as valid, as release 1.5's did.
RECONFIGURE_FAULT := $(VERIF_BUILD)/reconfigure_fault

widths-faults: widths-reconfigure-fault

.PHONY: widths-reconfigure-fault
widths-reconfigure-fault: $(VERIF_BUILD)/widths/40/bsd_slice.sv
	rm -rf $(RECONFIGURE_FAULT) && mkdir -p $(RECONFIGURE_FAULT)/40
	cp -r rtl $(RECONFIGURE_FAULT)/rtl
	patch -s -d $(RECONFIGURE_FAULT) -p1 < tests/cases/faults/ring_node_r15_stale_acknowledge.patch
	! grep -q core_refused $(RECONFIGURE_FAULT)/rtl/bsd_ring_node.sv
	printf '%s\n' $(CELL_MODELS) $(addprefix $(RECONFIGURE_FAULT)/,$(filter-out rtl/bsd_slice.sv,$(RTL))) \
	    $(VERIF_BUILD)/widths/40/bsd_slice.sv $(BENCH_FILES) > $(RECONFIGURE_FAULT)/40/files.f
	$(call simulate,$(RECONFIGURE_FAULT)/40/files.f,+test=reconfigure +period_ns=$(CLK_PERIOD_NS),$(RECONFIGURE_FAULT)/40/reconfigure.log)
	$(call CHECK,expect_miss.py) --fault widths_reconfigure_ring_node --key widths_40_reconfigure_checks \
	    --log $(RECONFIGURE_FAULT)/judge.log -- python3 $(WIDTH_JUDGE) $(RECONFIGURE_FAULT)/40/reconfigure.log
	grep -q "^ERROR .*so it missed a core reset$$" $(RECONFIGURE_FAULT)/40/reconfigure.log

# =====================================================================
# TIMESTEPS wrap
# =====================================================================

# The wrap run counts 65,539 timesteps in about 660,000 cycles, so it is
# no sign-off run. It passes on its pass line with the count read at
# 65535 and then at 0, which the testbench prints only when they match.
WRAP_TEST  := timesteps_wrap
WRAP_LOG   := $(VERIF_BUILD)/wrap/$(WRAP_TEST).log
WRAP_JUDGE := $(PROJECT_DIR)/scripts/bench_runs.py
WRAP_SHOWS := --shows '$(WRAP_TEST)=^TIMESTEPS at the top 65535 as expected$$' \
              --shows '$(WRAP_TEST)=^TIMESTEPS after the wrap 0 as expected$$'

.PHONY: wrap wrap-faults

wrap: wrap-faults $(WRAP_LOG)
	python3 $(WRAP_JUDGE) --name wrap $(CHECK_PENDING) --pass $(WRAP_LOG) $(WRAP_SHOWS)

$(VERIF_BUILD)/wrap/files.f: design.json verif.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(CELL_MODELS) $(RTL) $(BENCH_FILES) > $@

$(WRAP_LOG): $(VERIF_BUILD)/wrap/files.f $(RTL) $(BENCH_FILES) $(CELL_MODELS)
	$(call simulate,$<,+test=$(WRAP_TEST) +period_ns=$(CLK_PERIOD_NS),$@)
	@echo "$(WRAP_TEST): simulator exit status $$(cat $@.status)"

# The judge must miss on the wrap run with its reads at the top and past
# the wrap taken out and its pass line kept.
wrap-faults: $(WRAP_LOG)
	rm -rf $(VERIF_BUILD)/wrap_faults && mkdir -p $(VERIF_BUILD)/wrap_faults/lost
	sed -e '/^TIMESTEPS at the top/d' -e '/^TIMESTEPS after the wrap/d' $< > $(VERIF_BUILD)/wrap_faults/lost/$(WRAP_TEST).log
	cp $<.status $(VERIF_BUILD)/wrap_faults/lost/$(WRAP_TEST).log.status
	$(call CHECK,expect_miss.py) --fault wrap_not_crossed --key wrap_$(WRAP_TEST)_shows \
	    --log $(VERIF_BUILD)/wrap_faults/lost.log \
	    -- python3 $(WRAP_JUDGE) --name wrap --pass $(VERIF_BUILD)/wrap_faults/lost/$(WRAP_TEST).log $(WRAP_SHOWS)

# =====================================================================
# Mutant proofs
# =====================================================================

include tools/mutants.mk

MUTANT_BUILD := $(or $(realpath $(PROJECT_DIR)/build),$(PROJECT_DIR)/build)/verif/mutants
MUTANTS      := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))

.PHONY: mutant-proofs

# Each patch holds a mutant that the testbench cannot tell from the
# frozen RTL. The judge passes it only on a proof from the checker, and
# a proof that fails or stays undecided is a miss unless its row in the
# pending file lists it as open.
mutant-proofs: $(foreach mutant,$(MUTANTS),$(MUTANT_BUILD)/$(mutant)/proof.done)
	$(call CHECK,check_proofs.py) $(CHECK_PENDING) $(addprefix $(MUTANT_BUILD)/,$(MUTANTS))

$(MUTANT_BUILD)/reference/reference.v: $(RTL)
	$(call mutant_reference,$(MUTANT_BUILD)/reference)

$(MUTANT_BUILD)/%/proof.done: tests/cases/mutants/%.patch $(MUTANT_BUILD)/reference/reference.v $(RTL) \
                              tools/mutants.mk tools/eqcheck_mutant.yaml.in
	$(call mutant_proof,$(MUTANT_BUILD)/$*,$<,$(MUTANT_BUILD)/reference)
	touch $@
