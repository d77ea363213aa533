# =====================================================================
# checks.mk : the project's own layout, scan and reset checks
# =====================================================================

include tools/sim.mk

CHECK_DIR       := $(PROJECT_DIR)/build/checks
FAULT_DIR       := $(CHECK_DIR)/faults
KIT_LEF         := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS      := $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef asap7_tech_1x_201209.lef \
                     fakeram_256x128.lef fakeregfile_128x64.lef)
CHECK_SETTINGS  := $(PLATFORM) flow/config.mk
CHECK_PENDING   := --pending signoff/pending
MACRO_MODELS    := $(PROJECT_DIR)/model/fakeram_256x128.sv $(PROJECT_DIR)/model/fakeregfile_128x64.sv
CELL_MODELS     := $(PROJECT_DIR)/tests/cases/cell_models.v

# The chains are stitched in the placed layout, which is their reference.
# The final layout is the ECO variant's where there is one.
FINAL_DEF       ?= $(or $(ECO_RESULTS),$(RESULTS))/6_final.def
SIGNOFF_REPORT  ?= build/signoff/$(GRADE_CONFIG_$(GRADE))/report.json
SCAN_REFERENCE  ?= $(PLACED_DEF)

CHECK = python3 $(PROJECT_DIR)/scripts/$(1)

.PHONY: checks check-floorplan check-floorplan-final check-targets check-targets-final \
        check-scan check-scan-final check-xcheck check-xcheck-netlist check-faults

# A check reads what the flow built and fails where it is missing; none
# of them starts the flow.
checks: check-floorplan check-scan check-xcheck

OWN_CHECKS += check-floorplan-final check-targets-final check-scan-final check-xcheck check-xcheck-netlist

# =====================================================================
# Floorplan and scan targets
# =====================================================================

# A register that a metal-only change makes from a spare keeps the spare's
# name, so a changed layout's call names its new first stages here. The
# flow settings' patterns stay those of the mainline.
ECO_FIRST_STAGES ?=

floorplan_check = $(call CHECK,check_floorplan.py) --def $(1) --lef $(CHECK_LEFS) --settings $(CHECK_SETTINGS) \
    --north flow/north_pins.txt --netlist $(NETLIST) $(foreach stage,$(ECO_FIRST_STAGES),--first-stage '$(stage)') \
    $(CHECK_PENDING) $(2)

check-floorplan:
	$(call floorplan_check,$(PLACED_DEF),)

check-floorplan-final:
	$(call floorplan_check,$(FINAL_DEF),--routed)

# =====================================================================
# Targets that sign-off does not measure
# =====================================================================

targets_check = $(call CHECK,check_targets.py) --def $(1) --lef $(CHECK_LEFS) --settings $(CHECK_SETTINGS) \
    --north flow/north_pins.txt --netlist $(NETLIST) $(CHECK_PENDING) $(2)

check-targets:
	$(call targets_check,$(PLACED_DEF),--signoff-report $(SIGNOFF_REPORT))

check-targets-final:
	$(call targets_check,$(FINAL_DEF),--signoff-report $(SIGNOFF_REPORT))

# =====================================================================
# Scan shift simulation
# =====================================================================

# Writes the netlist of DEF $(2) and a bench from the chains of the
# reference, shifts every chain and judges the log, in folder $(1).
define scan_check
	rm -rf $(1) && mkdir -p $(1)
	$(call CHECK,scan_bench.py) --reference $(SCAN_REFERENCE) --def $(2) --lef $(CHECK_LEFS) --output $(1)
	$(call simulate_check,$(1),scan_shift_tb,scan_tb.sv netlist.v $(CELL_MODELS) $(KIT_CELL_MODELS) $(MACRO_MODELS),$(NETLIST_SIMULATION),scan.log)
	$(call CHECK,check_sim_log.py) --name scan --prefix SCAN --items 8 --log $(1)/scan.log \
	    --status $$(cat $(1)/scan.log.status) $(CHECK_PENDING)
endef

check-scan:
	$(call scan_check,$(CHECK_DIR)/scan,$(PLACED_DEF))

check-scan-final:
	$(call scan_check,$(CHECK_DIR)/scan_final,$(FINAL_DEF))

# =====================================================================
# Four-state simulation after each reset
# =====================================================================

XCHECK_SCENARIOS := both core ring

# Runs the bench in folder $(1) on design files $(2) for each scenario, then
# judges every log under the name xcheck_$(3)SCENARIO, and fails after the
# last one if any missed.
define xcheck
	$(foreach scenario,$(XCHECK_SCENARIOS),
	$(call simulate_check,$(1),xcheck_tb,$(PROJECT_DIR)/tests/xcheck_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(2),+scenario=$(scenario),$(scenario).log))
	status=0; for scenario in $(XCHECK_SCENARIOS); do \
	    $(call CHECK,check_sim_log.py) --name xcheck_$(3)$$scenario --prefix XCHECK --items 6 \
	        --log $(1)/$$scenario.log --status $$(cat $(1)/$$scenario.log.status) $(CHECK_PENDING) || status=1; \
	done; exit $$status
endef

XCHECK_RTL ?= $(addprefix $(PROJECT_DIR)/,$(RTL))
XCHECK_NETLIST ?= $(NETLIST)

check-xcheck:
	rm -rf $(CHECK_DIR)/xcheck && mkdir -p $(CHECK_DIR)/xcheck
	$(call xcheck,$(CHECK_DIR)/xcheck,$(XCHECK_RTL))

# The synthesized netlist has no if statement to hide an unknown, so it
# shows what a reset leaves to the power-up state, where the RTL may not.
check-xcheck-netlist:
	rm -rf $(CHECK_DIR)/xcheck_netlist && mkdir -p $(CHECK_DIR)/xcheck_netlist
	$(call CHECK,layout_netlist.py) --verilog $(XCHECK_NETLIST) --output $(CHECK_DIR)/xcheck_netlist/netlist.v
	$(call xcheck,$(CHECK_DIR)/xcheck_netlist,netlist.v $(KIT_CELL_MODELS) $(NETLIST_SIMULATION),netlist_)

# =====================================================================
# Faults
# =====================================================================

# Each check is run once on a broken input and must miss on the item
# that the fault plants.
DEF_FAULTS  := scan_chain_cut scan_flops_swapped north_pins_swapped macro_turned slvt_heavy signal_wire_high \
               first_stage_moved
expect_miss = $(call CHECK,expect_miss.py) --fault $(1) --key '$(2)' --log $(FAULT_DIR)/$(1).log --

# A pending row would turn a planted miss into an open item.
check-faults: CHECK_PENDING :=
check-faults:
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	for fault in $(DEF_FAULTS); do python3 tests/cases/faults/$$fault.py $(PLACED_DEF) $(FAULT_DIR)/$$fault.def || exit 1; done
	$(call expect_miss,floorplan_scan_cut,floorplan_scan_membership) \
	    $(call floorplan_check,$(FAULT_DIR)/scan_chain_cut.def,)
	$(call expect_miss,floorplan_first_stage,floorplan_scan_first_stages) \
	    $(call floorplan_check,$(FAULT_DIR)/first_stage_moved.def,)
	$(call expect_miss,floorplan_north_order,floorplan_north_order) \
	    $(call floorplan_check,$(FAULT_DIR)/north_pins_swapped.def,)
	$(call expect_miss,floorplan_macro_turned,floorplan_macro_orientation) \
	    $(call floorplan_check,$(FAULT_DIR)/macro_turned.def,)
	$(call expect_miss,floorplan_signal_layers,floorplan_signal_layers) \
	    $(call floorplan_check,$(FAULT_DIR)/signal_wire_high.def,--routed)
	$(call expect_miss,targets_slvt,targets_slvt_share) \
	    $(call targets_check,$(FAULT_DIR)/slvt_heavy.def,--bench-log tests/cases/faults/slow_timestep.log)
	$(call expect_miss,targets_timestep,targets_budget_cycles_per_timestep) \
	    $(call targets_check,$(PLACED_DEF),--bench-log tests/cases/faults/slow_timestep.log)
	$(call expect_miss,scan_chain_cut,scan_result) \
	    $(MAKE) --no-print-directory check-scan-final FINAL_DEF=$(FAULT_DIR)/scan_chain_cut.def \
	    CHECK_DIR=$(FAULT_DIR) CHECK_PENDING=
	$(call expect_miss,scan_flops_swapped,scan_result) \
	    $(MAKE) --no-print-directory check-scan-final FINAL_DEF=$(FAULT_DIR)/scan_flops_swapped.def \
	    CHECK_DIR=$(FAULT_DIR) CHECK_PENDING=
	rm -rf $(FAULT_DIR)/rtl && cp -r rtl $(FAULT_DIR)/rtl
	patch -s -d $(FAULT_DIR) -p1 < tests/cases/faults/xcheck_skid_reset.patch
	$(call expect_miss,xcheck_skid_reset,xcheck_both_result) \
	    $(MAKE) --no-print-directory check-xcheck XCHECK_RTL="$(addprefix $(FAULT_DIR)/,$(RTL))" CHECK_DIR=$(FAULT_DIR) \
	    CHECK_PENDING=

# =====================================================================
# Spare cells
# =====================================================================

# The islands against the specification's spare rules, on the placed and
# the final layout. Each planted fault must miss on its item. The faults
# of a changed layout need its connection list and run only with one.
SPARE_FAULTS      := drives_net:spares_outputs_open input_open:spares_ties flop_gated:spares_clocks
SPARE_USED_FAULTS := used_unchained:spares_used_chains unused_drives_net:spares_outputs_open

OWN_CHECKS += check-spares-final

.PHONY: check-spares check-spares-final check-spares-faults check-spares-used-faults

# A changed layout's call names the connection list of its metal-only
# change, whose spares are then held as in use.
SPARE_CONNECTIONS ?=

spares_check = $(call CHECK,check_spares.py) --def $(1) --lef $(CHECK_LEFS) --settings $(CHECK_SETTINGS) \
    $(if $(SPARE_CONNECTIONS),--connections $(SPARE_CONNECTIONS)) $(CHECK_PENDING)

check-spares:
	$(call spares_check,$(PLACED_DEF))

check-spares-final: check-spares-faults $(if $(SPARE_CONNECTIONS),check-spares-used-faults)
	$(call spares_check,$(FINAL_DEF))

check-spares-faults: CHECK_PENDING :=
check-spares-faults:
	mkdir -p $(FAULT_DIR)
	for entry in $(SPARE_FAULTS); do \
	    fault=$${entry%%:*}; key=$${entry#*:}; \
	    python3 tests/cases/faults/spare_faults.py $$fault $(FINAL_DEF) $(FAULT_DIR)/spare_$$fault.def || exit 1; \
	    $(call CHECK,expect_miss.py) --fault spare_$$fault --key $$key --log $(FAULT_DIR)/spare_$$fault.log \
	        -- $(call spares_check,$(FAULT_DIR)/spare_$$fault.def) || exit 1; \
	done

check-spares-used-faults: CHECK_PENDING :=
check-spares-used-faults:
	test -n "$(SPARE_CONNECTIONS)" || { echo "check-spares-used-faults: SPARE_CONNECTIONS is not set"; exit 1; }
	mkdir -p $(FAULT_DIR)
	for entry in $(SPARE_USED_FAULTS); do \
	    fault=$${entry%%:*}; key=$${entry#*:}; \
	    python3 tests/cases/faults/spare_faults.py $$fault $(FINAL_DEF) $(FAULT_DIR)/spare_$$fault.def \
	        $(SPARE_CONNECTIONS) || exit 1; \
	    $(call CHECK,expect_miss.py) --fault spare_$$fault --key $$key --log $(FAULT_DIR)/spare_$$fault.log \
	        -- $(call spares_check,$(FAULT_DIR)/spare_$$fault.def) || exit 1; \
	done

# =====================================================================
# Clock gates
# =====================================================================

# Every gate of the layout is an instance of the RTL's wrapper, and the
# macros' clock pins hang on ungated branches. The RTL's gates are those
# of the elaborated design, with the kit cells and macros as black boxes.
CLOCK_GATE_DIR  := $(CHECK_DIR)/clock_gates
CLOCK_GATE_LIST := $(CLOCK_GATE_DIR)/rtl_gates.txt

OWN_CHECKS += check-clock-gates

.PHONY: check-clock-gates check-clock-gates-fault

$(CLOCK_GATE_LIST): $(RTL) $(CELL_MODELS)
	mkdir -p $(CLOCK_GATE_DIR)
	yosys -q -p "read_verilog -lib $(CELL_MODELS); read_liberty -lib $(MACRO_LIBS); \
	  read_slang --ignore-assertions $(RTL) --top $(DESIGN); hierarchy -top $(DESIGN); flatten; \
	  select -write $@.new t:ICG*" > $(CLOCK_GATE_DIR)/elaborate.log 2>&1 || { tail $(CLOCK_GATE_DIR)/elaborate.log; exit 1; }
	mv $@.new $@

clock_gates_check = $(call CHECK,check_clock_gates.py) --rtl-gates $(1) --def $(2) --lef $(CHECK_LEFS)

check-clock-gates: check-clock-gates-fault $(CLOCK_GATE_LIST)
	$(call clock_gates_check,$(CLOCK_GATE_LIST),$(FINAL_DEF)) $(CHECK_PENDING)

# The check must miss when the RTL lists one gate fewer than the layout.
check-clock-gates-fault: $(CLOCK_GATE_LIST)
	mkdir -p $(FAULT_DIR)
	sed '1d' $(CLOCK_GATE_LIST) > $(FAULT_DIR)/clock_gates_unlisted.txt
	$(call CHECK,expect_miss.py) --fault clock_gate_unlisted --key clock_gates_count --log $(FAULT_DIR)/clock_gates.log \
	  -- $(call clock_gates_check,$(FAULT_DIR)/clock_gates_unlisted.txt,$(FINAL_DEF))
