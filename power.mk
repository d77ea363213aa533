# =====================================================================
# power.mk : register load rates and the power tables of a layout
# =====================================================================

PROJECT_DIR ?= $(CURDIR)
FLOW_HOME   ?= /opt/orfs/flow

ifndef simulate
include tools/verif_sim.mk
endif

POWER_BUILD       := $(PROJECT_DIR)/build/power
POWER_SCRIPT      := python3 $(PROJECT_DIR)/scripts/power_analysis.py
POWER_DESIGN       = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
POWER_RTL         := $(shell $(call POWER_DESIGN," ".join(design["files"])))
POWER_BENCH       := $(shell $(call POWER_DESIGN," ".join(design["bench"]["files"])))
POWER_CLOCKS      := $(shell $(call POWER_DESIGN," ".join(clock["port"] for clock in design["clocks"])))
POWER_PERIOD      := $(shell $(call POWER_DESIGN,design["clocks"][0]["period_ns"]))
POWER_CELL_MODELS := tests/cases/cell_models.v
POWER_MONITOR     := tests/power/load_rates.sv
POWER_LEF_DIR     := $(FLOW_HOME)/platforms/asap7/lef
POWER_LEFS        := $(addprefix $(POWER_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                       asap7sc7p5t_28_SL_1x_220121a.lef asap7_tech_1x_201209.lef \
                       fakeram_256x128.lef fakeregfile_128x64.lef)

# The analysis is of release 1.1, so the monitor runs on release 1.1's
# RTL, taken from the commit that holds it, whatever the tree holds now.
POWER_RTL_COMMIT  ?= 4dd6f44
POWER_RTL_DIR     := $(POWER_BUILD)/rtl_$(POWER_RTL_COMMIT)
POWER_RTL_FILES   := $(addprefix $(POWER_RTL_DIR)/,$(POWER_RTL))

# The sign-off run to read, and the final layout it judged.
POWER_DIR    ?= build/signoff/bsd_slice/power
POWER_DEF    ?= build/flow/results/asap7/bsd_slice/eco/6_final.def
POWER_GOALS  ?= signoff/bsd_slice.limits.toml
POWER_OUTPUT ?= $(POWER_BUILD)/analysis

LOAD_RATE_DIR    := $(POWER_BUILD)/load_rates
LOAD_RATE_LOG    := $(LOAD_RATE_DIR)/workload.log
LOAD_RATE_FAULTS := $(POWER_BUILD)/load_rate_faults
POWER_FAULTS     := $(POWER_BUILD)/power_faults

.PHONY: load-rates load-rates-faults power-analysis power-analysis-faults speed-analysis speed-analysis-faults

# =====================================================================
# Load rates
# =====================================================================

# The locked testbench's workload run, with the monitor bound into the
# design, at the period that sign-off runs it.
load-rates: load-rates-faults $(LOAD_RATE_LOG)
	$(POWER_SCRIPT) load-rates --log $(LOAD_RATE_LOG) --status $$(cat $(LOAD_RATE_LOG).status)

$(POWER_RTL_DIR)/%.sv:
	mkdir -p $(dir $@)
	git show $(POWER_RTL_COMMIT):$*.sv > $@

$(LOAD_RATE_DIR)/files.f: design.json power.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(POWER_CELL_MODELS) $(POWER_RTL_FILES) $(POWER_BENCH) $(POWER_MONITOR) > $@

$(LOAD_RATE_LOG): $(LOAD_RATE_DIR)/files.f $(POWER_RTL_FILES) $(POWER_BENCH) $(POWER_MONITOR) $(POWER_CELL_MODELS)
	$(call simulate,$<,+test=workload +period_ns=$(POWER_PERIOD),$@)
	@echo "load rates: simulator exit status $$(cat $@.status)"

# The judge must miss on a log that lost a group's line, on a run that
# ended before the bench's verdict and the monitor's report, and on a run
# whose RTL no longer has a register that the monitor names. A field that
# it can't read must stop it as an error.
load-rates-faults: $(LOAD_RATE_LOG)
	rm -rf $(LOAD_RATE_FAULTS) && mkdir -p $(LOAD_RATE_FAULTS)/rtl
	cp $(POWER_RTL_FILES) $(LOAD_RATE_FAULTS)/rtl
	sed -i 's/\bcapture_row_q\b/capture_row_r/g' $(LOAD_RATE_FAULTS)/rtl/bsd_ingress.sv
	grep -q capture_row_r $(LOAD_RATE_FAULTS)/rtl/bsd_ingress.sv
	printf '%s\n' $(POWER_CELL_MODELS) $(addprefix $(LOAD_RATE_FAULTS)/,$(POWER_RTL)) $(POWER_BENCH) $(POWER_MONITOR) \
	    > $(LOAD_RATE_FAULTS)/files.f
	$(call simulate,$(LOAD_RATE_FAULTS)/files.f,+test=workload +period_ns=$(POWER_PERIOD),$(LOAD_RATE_FAULTS)/renamed.log)
	python3 scripts/expect_miss.py --fault load_rates_renamed --key load_rates_result \
	    --log $(LOAD_RATE_FAULTS)/renamed.out -- \
	    $(POWER_SCRIPT) load-rates --log $(LOAD_RATE_FAULTS)/renamed.log --status $$(cat $(LOAD_RATE_FAULTS)/renamed.log.status)
	sed '/^LOAD_RATE u_ingress.capture_row_q /d' $< > $(LOAD_RATE_FAULTS)/group_lost.log
	sed '/^BENCH PASS/,$$d' $< > $(LOAD_RATE_FAULTS)/cut.log
	sed 's/^\(LOAD_RATE u_ingress.row_data_q .* bits=\)345 /\13x5 /' $< > $(LOAD_RATE_FAULTS)/garbled.log
	grep -q ' bits=3x5 ' $(LOAD_RATE_FAULTS)/garbled.log
	python3 scripts/expect_miss.py --fault load_rates_group_lost --key load_rates_groups \
	    --log $(LOAD_RATE_FAULTS)/group_lost.out -- \
	    $(POWER_SCRIPT) load-rates --log $(LOAD_RATE_FAULTS)/group_lost.log --status $$(cat $<.status)
	python3 scripts/expect_miss.py --fault load_rates_cut --key load_rates_result \
	    --log $(LOAD_RATE_FAULTS)/cut.out -- \
	    $(POWER_SCRIPT) load-rates --log $(LOAD_RATE_FAULTS)/cut.log --status 0
	$(POWER_SCRIPT) load-rates --log $(LOAD_RATE_FAULTS)/garbled.log --status 0 > $(LOAD_RATE_FAULTS)/garbled.out 2>&1; \
	    status=$$?; grep -q '^CHECK ERROR .*bits=3x5 is not a count' $(LOAD_RATE_FAULTS)/garbled.out \
	    && test $$status -eq 2 && echo "PASS  fault_load_rates_garbled     stopped as an error: exit status $$status" \
	    || { echo "FAIL  fault_load_rates_garbled     exit status $$status (see $(LOAD_RATE_FAULTS)/garbled.out)"; exit 1; }

# =====================================================================
# Power tables
# =====================================================================

power_tables = $(POWER_SCRIPT) layout --power $(1) --def $(POWER_DEF) --lef $(POWER_LEFS) \
    --report $(POWER_DIR)/../report.json --activity $(POWER_DIR)/../activity \
    --load-rates $(2) --status $$(cat $(LOAD_RATE_LOG).status) --goals $(POWER_GOALS) \
    --clock $(POWER_CLOCKS) --output $(3)

power-analysis: power-analysis-faults $(LOAD_RATE_LOG)
	$(call power_tables,$(POWER_DIR),$(LOAD_RATE_LOG),$(POWER_OUTPUT))

# The tables must miss on a power row that no longer adds up to the
# sign-off figures, and on a group whose width differs from its flops.
power-analysis-faults: $(LOAD_RATE_LOG)
	rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/power
	cp $(POWER_DIR)/clocks.log $(POWER_FAULTS)/power/clocks.log
	awk -F '\t' -v OFS='\t' '$$1 == "u_ingress.capture_row_q[0]$$_DFF_P_" { $$6 = $$6 * 10; changed = 1 } { print } \
	    END { exit !changed }' $(POWER_DIR)/instances.tsv > $(POWER_FAULTS)/power/instances.tsv
	sed 's/^\(LOAD_RATE u_ingress.capture_row_q .* bits=\)345 /\1346 /' $(LOAD_RATE_LOG) > $(POWER_FAULTS)/wide.log
	grep -q 'capture_row_q .* bits=346 ' $(POWER_FAULTS)/wide.log
	python3 scripts/expect_miss.py --fault power_row_scaled --key power_analysis_signoff_split \
	    --log $(POWER_FAULTS)/row_scaled.out -- \
	    $(call power_tables,$(POWER_FAULTS)/power,$(LOAD_RATE_LOG),$(POWER_FAULTS)/row_scaled)
	python3 scripts/expect_miss.py --fault power_group_wide --key power_analysis_group_flops \
	    --log $(POWER_FAULTS)/group_wide.out -- \
	    $(call power_tables,$(POWER_DIR),$(POWER_FAULTS)/wide.log,$(POWER_FAULTS)/group_wide)

# =====================================================================
# Speed analysis
# =====================================================================

# A sign-off run of the 1 GHz configuration on a layout, read beside the
# 800 MHz release run of the same layout. The timer sessions run once
# and are read again by later calls.
SPEED_LAYOUT    ?= $(RELEASE_BUILD)/build_1.2/flow
SPEED_RUN       ?= build/speed/run
SPEED_REFERENCE ?= $(RELEASE_BUILD)/build_1.2/signoff/bsd_slice
SPEED_DEF       ?= $(SPEED_LAYOUT)/results/asap7/bsd_slice/eco/6_final.def
SPEED_BUILD     ?= $(PROJECT_DIR)/build/speed
SPEED_FAULTS    := $(SPEED_BUILD)/faults
SPEED_THREADS   ?= 3

speed_tables = python3 $(PROJECT_DIR)/scripts/speed_analysis.py --run $(1) --reference $(SPEED_REFERENCE) \
    --goals signoff/bsd_slice_1g.limits.toml --reference-goals signoff/bsd_slice.limits.toml \
    --def $(SPEED_DEF) --sdc $(PROJECT_DIR)/constraints/bsd_slice_func.sdc \
    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --flow-home $(FLOW_HOME) --threads $(SPEED_THREADS) \
    --timer $(SPEED_BUILD)/timer --reuse --output $(2)

# Release 1.2's layout, as make releases rebuilds it, signed off under the
# 1 GHz configuration. Its slack check fails by design, so the run is
# judged by the tables, which stop on a report that lacks a part.
$(SPEED_RUN)/report.json:
	test -f $(SPEED_DEF)
	signoff run signoff/bsd_slice_1g.toml -D flow=$(SPEED_LAYOUT) --only timing,power,ir,goals -j 8 \
	    --out $(SPEED_RUN) > $(SPEED_RUN).log 2>&1 || grep -q '^SIGNOFF FAIL' $(SPEED_RUN).log
	test -f $@

speed-analysis: speed-analysis-faults
	$(call speed_tables,$(SPEED_RUN),$(SPEED_BUILD)/tables.txt)

# The tables must miss on a failing endpoint in no class, on a list path
# that runs upward, on a slack that the timer does not repeat, on a power
# row that no longer adds up and on cell delays read at another corner. A
# run cut short must stop them as an error.
speed-analysis-faults: $(SPEED_RUN)/report.json
	$(call speed_tables,$(SPEED_RUN),$(SPEED_BUILD)/tables.txt) > /dev/null
	rm -rf $(SPEED_FAULTS) && mkdir -p $(SPEED_FAULTS)
	for fault in unclassed upward shifted scaled cut; do \
	    mkdir -p $(SPEED_FAULTS)/$$fault/timing/func && \
	    for part in report.json parasitics ir; do ln -s $(abspath $(SPEED_RUN))/$$part $(SPEED_FAULTS)/$$fault/$$part; done && \
	    ln -s $(abspath $(SPEED_RUN))/timing/func/FF $(SPEED_FAULTS)/$$fault/timing/func/FF && \
	    mkdir -p $(SPEED_FAULTS)/$$fault/timing/func/SS $(SPEED_FAULTS)/$$fault/power && \
	    cp $(SPEED_RUN)/timing/func/SS/sta.tsv $(SPEED_FAULTS)/$$fault/timing/func/SS/ && \
	    cp $(SPEED_RUN)/power/instances.tsv $(SPEED_RUN)/power/clocks.log $(SPEED_FAULTS)/$$fault/power/ || exit 1; \
	done
	awk -F '\t' -v OFS='\t' '!done && $$1 == "slack" && $$2 == "max" && $$5 < 0 && $$6 ~ /^u_expander.candidate_hash/ \
	    { sub(/^u_expander/, "u_unplaced", $$6); done = 1 } { print } END { exit !done }' \
	    $(SPEED_RUN)/timing/func/SS/sta.tsv > $(SPEED_FAULTS)/unclassed/timing/func/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '!done && $$1 == "slack" && $$2 == "max" && $$5 < 0 && $$6 ~ /^u_sorter.g_list_block\[1\]/ \
	    { $$7 = "u_sorter.g_list_block[6].block_entry[0]$$_DFF_P_/QN"; done = 1 } { print } END { exit !done }' \
	    $(SPEED_RUN)/timing/func/SS/sta.tsv > $(SPEED_FAULTS)/upward/timing/func/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '!done && $$1 == "slack" && $$2 == "max" && $$5 < 0 { $$5 = $$5 - 0.002; done = 1 } { print } \
	    END { exit !done }' $(SPEED_RUN)/timing/func/SS/sta.tsv > $(SPEED_FAULTS)/shifted/timing/func/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '$$2 ~ /^SDFHx1/ && !done { $$6 = $$6 * 1000; done = 1 } { print } END { exit !done }' \
	    $(SPEED_RUN)/power/instances.tsv > $(SPEED_FAULTS)/scaled/power/instances.tsv
	sed -i '/^end$$/d' $(SPEED_FAULTS)/cut/timing/func/SS/sta.tsv
	python3 scripts/expect_miss.py --fault speed_unclassed --key speed_classes --log $(SPEED_FAULTS)/unclassed.out -- \
	    $(call speed_tables,$(SPEED_FAULTS)/unclassed,$(SPEED_FAULTS)/unclassed.txt)
	python3 scripts/expect_miss.py --fault speed_upward --key speed_list_forward --log $(SPEED_FAULTS)/upward.out -- \
	    $(call speed_tables,$(SPEED_FAULTS)/upward,$(SPEED_FAULTS)/upward.txt)
	python3 scripts/expect_miss.py --fault speed_shifted --key speed_timer_agrees --log $(SPEED_FAULTS)/shifted.out -- \
	    $(call speed_tables,$(SPEED_FAULTS)/shifted,$(SPEED_FAULTS)/shifted.txt)
	python3 scripts/expect_miss.py --fault speed_scaled --key speed_power_sum --log $(SPEED_FAULTS)/scaled.out -- \
	    $(call speed_tables,$(SPEED_FAULTS)/scaled,$(SPEED_FAULTS)/scaled.txt)
	python3 scripts/expect_miss.py --fault speed_corner --key speed_liberty_agrees --log $(SPEED_FAULTS)/corner.out -- \
	    $(call speed_tables,$(SPEED_RUN),$(SPEED_FAULTS)/corner.txt) --ratio-corner FF
	$(call speed_tables,$(SPEED_FAULTS)/cut,$(SPEED_FAULTS)/cut.txt) > $(SPEED_FAULTS)/cut.out 2>&1; status=$$?; \
	    grep -q '^CHECK ERROR speed: .*no end line' $(SPEED_FAULTS)/cut.out && test $$status -eq 2 \
	    && echo "PASS  fault_speed_cut               stopped as an error: exit status $$status" \
	    || { echo "FAIL  fault_speed_cut               exit status $$status (see $(SPEED_FAULTS)/cut.out)"; exit 1; }
