# =====================================================================
# eco_verif.mk : testbench runs of the TIMESTEPS patch
# =====================================================================

include tools/eco_sim.mk

ECO_VERIF       := $(ECO_BUILD)/verif
ECO_FAULTS      := $(ECO_VERIF)/faults
ECO_JUDGE       := $(PROJECT_DIR)/scripts/eco_bench_runs.py
ECO_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO_RUNS        := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_TESTS       := $(foreach run,$(ECO_RUNS),$(firstword $(subst $(comma), ,$(patsubst +test=%,%,$(run)))))
ECO_CHANGED     := workload queue_full ring reset_core reset_ring
ECO_UNCHANGED   := $(filter-out $(ECO_CHANGED),$(ECO_TESTS))
ECO_WRAP        := timesteps_wrap

# The runs of design.json with their plusargs, the first clock's period
# last, as sign-off gives them. The wrap run is no sign-off run.
eco_plusargs = $(subst $(comma), ,$(filter +test=$(1) +test=$(1)$(comma)%,$(ECO_RUNS) +test=$(ECO_WRAP))) \
               +period_ns=$(ECO_PERIOD)
eco_logs     = $(foreach test,$(2),$(ECO_VERIF)/$(1)/$(test).log)

.PHONY: eco-verif eco-bench eco-wrap eco-release-miss eco-release-bench \
        eco-bench-faults eco-wrap-faults eco-release-miss-faults eco-release-bench-faults

eco-verif: eco-bench eco-wrap eco-release-miss eco-release-bench

# =====================================================================
# Benches
# =====================================================================

# Three benches: the patched testbench on the patched RTL (patched), on
# the release RTL (release_rtl), and the release testbench on the
# patched RTL (release_bench). Each file list is the clock gate model,
# then the RTL, then the testbench, as for the widths.
eco_file_list = python3 -c 'import json, sys; \
    print("\n".join([sys.argv[3], *json.load(open(sys.argv[1]))["files"], *json.load(open(sys.argv[2]))["bench"]["files"]]))' \
    $(1) $(2) $(CELL_MODELS) > $(3)

ECO_LIST_INPUTS := $(ECO_BUILD)/design.json design.json $(RTL) $(BENCH_FILES) $(CELL_MODELS) eco_verif.mk

$(ECO_VERIF)/patched/files.f: $(ECO_LIST_INPUTS)
	mkdir -p $(dir $@)
	$(call eco_file_list,$(ECO_BUILD)/design.json,$(ECO_BUILD)/design.json,$@)

$(ECO_VERIF)/release_rtl/files.f: $(ECO_LIST_INPUTS)
	mkdir -p $(dir $@)
	$(call eco_file_list,design.json,$(ECO_BUILD)/design.json,$@)

$(ECO_VERIF)/release_bench/files.f: $(ECO_LIST_INPUTS)
	mkdir -p $(dir $@)
	$(call eco_file_list,$(ECO_BUILD)/design.json,design.json,$@)

$(ECO_VERIF)/%/$(BENCH_PROGRAM): $(ECO_VERIF)/%/files.f tools/eco_sim.mk
	$(call build_bench,$(ECO_VERIF)/$*,$<)

# A run's exit status is kept beside its log, so every run is made
# before any is judged.
.SECONDEXPANSION:
$(ECO_VERIF)/%.log: $$(dir $$@)$(BENCH_PROGRAM)
	$(call run_bench,$<,$(call eco_plusargs,$(notdir $*)),$@)
	@echo "$*: simulator exit status $$(cat $@.status), $$(cat $@.seconds) s"

# =====================================================================
# Patched testbench on the patched RTL
# =====================================================================

# The sign-off runs pass, and the changed runs print the lines of their
# TIMESTEPS checks, which the bench prints only when a check passed.
eco-bench: eco-bench-faults $(call eco_logs,patched,$(ECO_TESTS))
	python3 $(ECO_JUDGE) --name eco_bench $(CHECK_PENDING) --pass $(call eco_logs,patched,$(ECO_TESTS)) \
	    --shows 'workload=^TIMESTEPS workload [0-9]+ as expected$$' \
	    --shows 'queue_full=^queue full: TIMESTEPS [0-9]+ before the clear' \
	    --shows 'queue_full=^TIMESTEPS after a clearing write with the queue full [0-9]+ as expected$$' \
	    --shows 'ring=^TIMESTEPS at reset 0 as expected$$' \
	    --shows 'ring=^TIMESTEPS after clearing writes against a handover, [0-9]+ counted then [0-9]+ cleared' \
	    --shows 'reset_core=^TIMESTEPS after a core reset in mid-count [0-9]+ as expected$$' \
	    --shows 'reset_core=^TIMESTEPS read across a core reset returned 0 as expected$$' \
	    --shows 'reset_ring=^TIMESTEPS after ring resets in reads [0-9]+ as expected$$'

# The wrap run counts 65,539 timesteps in about 660,000 cycles. It passes
# on the pass line with the count read at 65535 and then at 0.
eco-wrap: eco-wrap-faults $(ECO_VERIF)/patched/$(ECO_WRAP).log
	python3 $(ECO_JUDGE) --name eco_wrap $(CHECK_PENDING) --pass $(ECO_VERIF)/patched/$(ECO_WRAP).log \
	    --shows '$(ECO_WRAP)=^TIMESTEPS at the top 65535 as expected$$' \
	    --shows '$(ECO_WRAP)=^TIMESTEPS after the wrap 0 as expected$$'

# =====================================================================
# Patched testbench on the release RTL
# =====================================================================

# The release RTL answers 0x12 with an error, so every changed run and
# the wrap run must fail, each on an error line that names TIMESTEPS. The
# unchanged runs must still pass.
ECO_MISS_NAMES := ^ERROR .*TIMESTEPS

eco-release-miss: eco-release-miss-faults $(call eco_logs,release_rtl,$(ECO_TESTS) $(ECO_WRAP))
	python3 $(ECO_JUDGE) --name eco_release_miss $(CHECK_PENDING) \
	    --pass $(call eco_logs,release_rtl,$(ECO_UNCHANGED)) \
	    --miss $(call eco_logs,release_rtl,$(ECO_CHANGED) $(ECO_WRAP)) --miss-names '$(ECO_MISS_NAMES)'

# =====================================================================
# Release testbench on the patched RTL
# =====================================================================

# The release testbench expects an error from 0x12, which the patch turns
# into a register. That check of the ring run must be its only failure.
ECO_RING_ONLY := ^ERROR .*: op 10 on register 12: response 01, expected 10$$

eco-release-bench: eco-release-bench-faults $(call eco_logs,release_bench,$(ECO_TESTS))
	python3 $(ECO_JUDGE) --name eco_release_bench $(CHECK_PENDING) \
	    --pass $(call eco_logs,release_bench,$(filter-out ring,$(ECO_TESTS))) \
	    --miss $(ECO_VERIF)/release_bench/ring.log --miss-only '$(ECO_RING_ONLY)'

# =====================================================================
# Judge faults
# =====================================================================

# Each judge is given runs that it must refuse, made from real logs, and
# is run without the pending file. fault_copy copies log $(1) with its
# status and time to $(2), through the sed script $(3).
define fault_copy
	mkdir -p $(dir $(2))
	sed $(3) $(1) > $(2)
	cp $(1).status $(2).status
	cp $(1).seconds $(2).seconds
endef

ECO_EXPECT_MISS = $(call CHECK,expect_miss.py) --fault $(1) --key $(2) --log $(ECO_FAULTS)/$(1).log -- python3 $(ECO_JUDGE)

# A changed run that lost its TIMESTEPS line, and one cut off before its
# verdict with exit status 0.
eco-bench-faults: $(ECO_VERIF)/patched/workload.log $(ECO_VERIF)/patched/reset_core.log
	rm -rf $(ECO_FAULTS)/bench && mkdir -p $(ECO_FAULTS)
	$(call fault_copy,$(ECO_VERIF)/patched/workload.log,$(ECO_FAULTS)/bench/lost/workload.log,'/^TIMESTEPS workload/d')
	$(call fault_copy,$(ECO_VERIF)/patched/reset_core.log,$(ECO_FAULTS)/bench/cut/reset_core.log,'/^reset_core: /$(comma)$$d')
	$(call ECO_EXPECT_MISS,bench_lost_line,eco_bench_workload_shows) --name eco_bench \
	    --pass $(ECO_FAULTS)/bench/lost/workload.log --shows 'workload=^TIMESTEPS workload [0-9]+ as expected$$'
	$(call ECO_EXPECT_MISS,bench_cut,eco_bench_reset_core_pass) --name eco_bench \
	    --pass $(ECO_FAULTS)/bench/cut/reset_core.log

# The wrap run without its reads at the top and past the wrap, with its
# pass line kept.
eco-wrap-faults: $(ECO_VERIF)/patched/$(ECO_WRAP).log
	rm -rf $(ECO_FAULTS)/wrap && mkdir -p $(ECO_FAULTS)
	$(call fault_copy,$<,$(ECO_FAULTS)/wrap/$(ECO_WRAP).log,-e '/^TIMESTEPS at the top/d' -e '/^TIMESTEPS after the wrap/d')
	$(call ECO_EXPECT_MISS,wrap_not_crossed,eco_wrap_$(ECO_WRAP)_shows) --name eco_wrap \
	    --pass $(ECO_FAULTS)/wrap/$(ECO_WRAP).log \
	    --shows '$(ECO_WRAP)=^TIMESTEPS at the top 65535 as expected$$' \
	    --shows '$(ECO_WRAP)=^TIMESTEPS after the wrap 0 as expected$$'

# A passing run of the patched RTL judged as a miss, a miss whose
# TIMESTEPS lines are taken out, and a run that could not start.
eco-release-miss-faults: $(ECO_VERIF)/patched/workload.log $(ECO_VERIF)/release_rtl/queue_full.log
	rm -rf $(ECO_FAULTS)/release_miss && mkdir -p $(ECO_FAULTS)
	$(call fault_copy,$(ECO_VERIF)/patched/workload.log,$(ECO_FAULTS)/release_miss/passed/workload.log,'')
	$(call fault_copy,$(ECO_VERIF)/release_rtl/queue_full.log,$(ECO_FAULTS)/release_miss/unnamed/queue_full.log,'/TIMESTEPS/d')
	mkdir -p $(ECO_FAULTS)/release_miss/not_run
	: > $(ECO_FAULTS)/release_miss/not_run/ring.log
	echo 127 > $(ECO_FAULTS)/release_miss/not_run/ring.log.status
	$(call ECO_EXPECT_MISS,release_miss_passed,eco_release_miss_workload_miss) --name eco_release_miss \
	    --miss $(ECO_FAULTS)/release_miss/passed/workload.log --miss-names '$(ECO_MISS_NAMES)'
	$(call ECO_EXPECT_MISS,release_miss_unnamed,eco_release_miss_queue_full_miss) --name eco_release_miss \
	    --miss $(ECO_FAULTS)/release_miss/unnamed/queue_full.log --miss-names '$(ECO_MISS_NAMES)'
	$(call ECO_EXPECT_MISS,release_miss_not_run,eco_release_miss_ring_miss) --name eco_release_miss \
	    --miss $(ECO_FAULTS)/release_miss/not_run/ring.log --miss-names '$(ECO_MISS_NAMES)'

# The ring run of the patched testbench, which passes, judged as the
# expected miss, and the release testbench's ring run with a second
# failed check written in before its verdict.
ECO_SECOND_ERROR := ERROR t=0 cycle 0: EVENTS at reset: register 11 reads 0000$(comma) expected 0001

eco-release-bench-faults: $(ECO_VERIF)/patched/ring.log $(ECO_VERIF)/release_bench/ring.log
	rm -rf $(ECO_FAULTS)/release_bench && mkdir -p $(ECO_FAULTS)
	$(call fault_copy,$(ECO_VERIF)/patched/ring.log,$(ECO_FAULTS)/release_bench/passed/ring.log,'')
	$(call fault_copy,$(ECO_VERIF)/release_bench/ring.log,$(ECO_FAULTS)/release_bench/second/ring.log,'/^BENCH FAIL/i $(ECO_SECOND_ERROR)')
	$(call ECO_EXPECT_MISS,release_bench_passed,eco_release_bench_ring_miss) --name eco_release_bench \
	    --miss $(ECO_FAULTS)/release_bench/passed/ring.log --miss-only '$(ECO_RING_ONLY)'
	$(call ECO_EXPECT_MISS,release_bench_second,eco_release_bench_ring_miss) --name eco_release_bench \
	    --miss $(ECO_FAULTS)/release_bench/second/ring.log --miss-only '$(ECO_RING_ONLY)'
