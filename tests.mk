# =====================================================================
# tests.mk : benches of the project's own beside the testbench
# =====================================================================

# Included after checks.mk, whose simulator commands, cell and macro
# models and judges these targets use.

TESTS_BUILD := $(PROJECT_DIR)/build/tests

OWN_CHECKS += row-gate

.PHONY: row-gate row-gate-fault

# =====================================================================
# Row register hold
# =====================================================================

ROW_GATE_DIR     := $(TESTS_BUILD)/row_gate
ROW_GATE_FAULT   := $(TESTS_BUILD)/row_gate_fault
ROW_GATE_PATCH   := tests/cases/faults/row_gate_test_enable.patch
ROW_GATE_SOURCES := $(CELL_MODELS) $(MACRO_MODELS) $(PROJECT_DIR)/model/bsd_model.sv \
                    $(PROJECT_DIR)/tb/bsd_stimulus.sv $(PROJECT_DIR)/tests/row_gate_tb.sv

# Runs the bench in folder $(1) on the RTL files $(2).
define row_gate_simulate
	rm -rf $(1) && mkdir -p $(1)
	$(call simulate_check,$(1),row_gate_tb,$(ROW_GATE_SOURCES) $(2),--timescale 1ns/1ps,row_gate.log)
endef

row_gate_judge = $(call CHECK,check_sim_log.py) --name row_gate --prefix ROWGATE --items 3 \
    --log $(1)/row_gate.log --status $$(cat $(1)/row_gate.log.status)

# The bench is judged only after its fault has been caught.
row-gate: row-gate-fault
	$(call row_gate_simulate,$(ROW_GATE_DIR),$(addprefix $(PROJECT_DIR)/,$(RTL)))
	$(call row_gate_judge,$(ROW_GATE_DIR)) $(CHECK_PENDING)

# The mutant inverts the test enable of u_row_gate alone. The grep and
# the count keep a patch that lands elsewhere from passing as a catch.
row-gate-fault:
	rm -rf $(ROW_GATE_FAULT) && mkdir -p $(ROW_GATE_FAULT)
	cp -r rtl $(ROW_GATE_FAULT)/rtl
	patch -s -d $(ROW_GATE_FAULT) -p1 < $(ROW_GATE_PATCH)
	grep -A4 'u_row_gate (' $(ROW_GATE_FAULT)/rtl/bsd_traceback.sv | grep -q 'test_enable *(!scan_en)'
	test $$(diff -r rtl $(ROW_GATE_FAULT)/rtl | grep -c '^>') -eq 1
	$(call row_gate_simulate,$(ROW_GATE_FAULT)/run,$(addprefix $(ROW_GATE_FAULT)/,$(RTL)))
	$(call CHECK,expect_miss.py) --fault row_gate_test_enable --key row_gate_row_hold \
	    --log $(ROW_GATE_FAULT)/judge.log -- $(call row_gate_judge,$(ROW_GATE_FAULT)/run)
