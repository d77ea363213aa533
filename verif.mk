# =====================================================================
# verif.mk : testbench runs at other beam widths
# =====================================================================

include tools/verif_sim.mk

VERIF_BUILD := $(PROJECT_DIR)/build/verif
WIDTHS      := 24 40
WIDTH_TESTS := workload forced
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WIDTH_LOGS  := $(foreach width,$(WIDTHS),$(foreach test,$(WIDTH_TESTS),$(VERIF_BUILD)/widths/$(width)/$(test).log))

.PHONY: widths

widths: $(WIDTH_LOGS)
	@grep -H "FIGURE cycles_per_timestep\|FIGURE forced_cycles_per_timestep\|FIGURE beam_width" $^

# The testbench never overrides a parameter of dut, so each width runs
# against a copy of the top with that default, made here and never kept.
$(VERIF_BUILD)/widths/%/bsd_slice.sv: rtl/bsd_slice.sv
	mkdir -p $(dir $@)
	sed 's/^\(  parameter int BEAM_WIDTH = \)32$$/\1$*/' $< > $@
	grep -q '^  parameter int BEAM_WIDTH = $*$$' $@

$(VERIF_BUILD)/widths/%/files.f: $(VERIF_BUILD)/widths/%/bsd_slice.sv design.json
	printf '%s\n' $(CELL_MODELS) $(filter-out rtl/bsd_slice.sv,$(RTL)) $< $(BENCH_FILES) > $@

# Each run checks its own cycles a timestep against 2.5 W and must end
# with a pass.
.SECONDARY: $(foreach width,$(WIDTHS),$(VERIF_BUILD)/widths/$(width)/bsd_slice.sv)
.SECONDEXPANSION:
$(WIDTH_LOGS): %.log: $$(dir $$@)files.f $(RTL) $(BENCH_FILES)
	$(call simulate,$<,+test=$(notdir $*) +period_ns=1.25,$@)
	tail -1 $@ | grep -q '^BENCH PASS$$' || { tail -20 $@; exit 1; }
