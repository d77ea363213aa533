# =====================================================================
# tests.mk : benches of the project's own beside the testbench
# =====================================================================

# Included after checks.mk, whose simulator commands, cell and macro
# models and judges these targets use.

TESTS_BUILD := $(PROJECT_DIR)/build/tests

OWN_CHECKS += row-gate ingress-ready sorter-merge lane-saturation ring-capture

.PHONY: row-gate row-gate-fault ingress-ready ingress-ready-fault sorter-merge sorter-merge-fault \
        lane-saturation lane-saturation-fault ring-capture ring-capture-fault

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

# =====================================================================
# Runs at both grades
# =====================================================================

# The benches below take the clk period as a plusarg. Each runs once at
# each grade's period, in a folder named after the grade.
TEST_GRADES := 1g 800

# Runs top $(2) in a folder under $(1) for each grade, with sources $(3)
# and options $(4). The log is named after the top.
graded_simulate = rm -rf $(1) && mkdir -p $(addprefix $(1)/,$(TEST_GRADES)) && \
    $(foreach grade,$(TEST_GRADES),$(call simulate_check,$(1)/$(grade),$(2),$(3),--timescale 1ns/1ps $(4) \
    +period_ns=$(GRADE_PERIOD_NS_$(grade)),$(2).log) &&) true

# Judges the log of top $(2) in folder $(1) as check $(3) with prefix
# $(4) and $(5) item lines.
graded_judge = $(call CHECK,check_sim_log.py) --name $(3) --prefix $(4) --items $(5) \
    --log $(1)/$(2).log --status $$(cat $(1)/$(2).log.status)

# Copies the RTL to $(1) and plants patch $(2) there.
define plant_fault
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -d $(1) -p1 < $(2)
endef

TEST_SOURCES := $(CELL_MODELS) $(MACRO_MODELS) $(PROJECT_DIR)/model/bsd_model.sv $(PROJECT_DIR)/tb/bsd_stimulus.sv

# =====================================================================
# Ingress ready
# =====================================================================

INGRESS_DIR     := $(TESTS_BUILD)/ingress_ready
INGRESS_FAULT   := $(TESTS_BUILD)/ingress_ready_fault
INGRESS_PATCH   := tests/cases/faults/ingress_full_stuck.patch
INGRESS_SOURCES := $(TEST_SOURCES) $(PROJECT_DIR)/tests/ingress_ready_tb.sv

ingress_judge = $(call graded_judge,$(1)/$(2),ingress_ready_tb,ingress_ready_$(2),INGRESS,3)

ingress-ready: ingress-ready-fault
	$(call graded_simulate,$(INGRESS_DIR),ingress_ready_tb,$(INGRESS_SOURCES) $(addprefix $(PROJECT_DIR)/,$(RTL)))
	status=0; $(foreach grade,$(TEST_GRADES),$(call ingress_judge,$(INGRESS_DIR),$(grade)) $(CHECK_PENDING) || status=1;) \
	    exit $$status

# The mutant changes the tvalid-low next value of full alone.
ingress-ready-fault:
	$(call plant_fault,$(INGRESS_FAULT),$(INGRESS_PATCH))
	grep -q 'full_next\[valid\] = capture_valid_next\[valid\] ? ((valid == 0) ||' $(INGRESS_FAULT)/rtl/bsd_ingress.sv
	test $$(diff -r rtl $(INGRESS_FAULT)/rtl | grep -c '^>') -eq 1
	$(call graded_simulate,$(INGRESS_FAULT)/run,ingress_ready_tb,$(INGRESS_SOURCES) $(addprefix $(INGRESS_FAULT)/,$(RTL)))
	$(foreach grade,$(TEST_GRADES),$(call CHECK,expect_miss.py) --fault ingress_full_stuck_$(grade) \
	    --key ingress_ready_$(grade)_ready --log $(INGRESS_FAULT)/judge_$(grade).log \
	    -- $(call ingress_judge,$(INGRESS_FAULT)/run,$(grade)) &&) true

# =====================================================================
# Sorter merge
# =====================================================================

SORTER_DIR     := $(TESTS_BUILD)/sorter_merge
SORTER_FAULT   := $(TESTS_BUILD)/sorter_merge_fault
SORTER_PATCH   := tests/cases/faults/sorter_count_stuck.patch
SORTER_SOURCES := $(TEST_SOURCES) $(PROJECT_DIR)/tests/sorter_merge_tb.sv
SORTER_WIDTHS  := 24 32 36 40
SORTER_RTL     := rtl/bsd_clock_gate.sv rtl/bsd_sorter.sv

sorter_judge = $(call graded_judge,$(1)/$(3),sorter_merge_tb,sorter_merge_$(2)_$(3),SORTER,2)

sorter-merge: sorter-merge-fault
	$(foreach width,$(SORTER_WIDTHS),$(call graded_simulate,$(SORTER_DIR)/$(width),sorter_merge_tb, \
	    $(SORTER_SOURCES) $(addprefix $(PROJECT_DIR)/,$(SORTER_RTL)),-G BEAM_WIDTH=$(width)) &&) true
	status=0; $(foreach width,$(SORTER_WIDTHS),$(foreach grade,$(TEST_GRADES), \
	    $(call sorter_judge,$(SORTER_DIR)/$(width),$(width),$(grade)) $(CHECK_PENDING) || status=1;)) exit $$status

# The mutant changes the count of replaced entries above candidate 3 at
# boundary 26 alone, which W = 32 reaches.
sorter-merge-fault:
	$(call plant_fault,$(SORTER_FAULT),$(SORTER_PATCH))
	test $$(grep -c 'count_of_four_stuck(' $(SORTER_FAULT)/rtl/bsd_sorter.sv) -eq 2
	grep -q 'assign replaced_count\[3\]\[b\] = (b == 26) ? count_of_four_stuck(' $(SORTER_FAULT)/rtl/bsd_sorter.sv
	test "$$(diff -r rtl $(SORTER_FAULT)/rtl | grep -c '^[<>]')" = 15
	$(call graded_simulate,$(SORTER_FAULT)/run,sorter_merge_tb, \
	    $(SORTER_SOURCES) $(addprefix $(SORTER_FAULT)/,$(SORTER_RTL)),-G BEAM_WIDTH=32)
	$(foreach grade,$(TEST_GRADES),$(call CHECK,expect_miss.py) --fault sorter_count_stuck_$(grade) \
	    --key sorter_merge_32_$(grade)_lists --log $(SORTER_FAULT)/judge_$(grade).log \
	    -- $(call sorter_judge,$(SORTER_FAULT)/run,32,$(grade)) &&) true

# =====================================================================
# Lane saturation
# =====================================================================

LANE_DIR     := $(TESTS_BUILD)/lane_saturation
LANE_FAULT   := $(TESTS_BUILD)/lane_saturation_fault
LANE_PATCH   := tests/cases/faults/lane_saturation_select.patch
LANE_SOURCES := $(TEST_SOURCES) $(PROJECT_DIR)/tests/lane_saturation_tb.sv
LANE_RTL     := rtl/bsd_clock_gate.sv rtl/bsd_sram_2p_128x64.sv rtl/bsd_merge_lane.sv rtl/bsd_merge.sv

lane_judge = $(call graded_judge,$(1)/$(2),lane_saturation_tb,lane_saturation_$(2),SATURATION,2)

lane-saturation: lane-saturation-fault
	$(call graded_simulate,$(LANE_DIR),lane_saturation_tb,$(LANE_SOURCES) $(addprefix $(PROJECT_DIR)/,$(LANE_RTL)))
	status=0; $(foreach grade,$(TEST_GRADES),$(call lane_judge,$(LANE_DIR),$(grade)) $(CHECK_PENDING) || status=1;) \
	    exit $$status

lane-saturation-fault:
	$(call plant_fault,$(LANE_FAULT),$(LANE_PATCH))
	grep -q '^    assign upper_on_carry = upper_next;$$' $(LANE_FAULT)/rtl/bsd_merge_lane.sv
	test $$(diff -r rtl $(LANE_FAULT)/rtl | grep -c '^>') -eq 1
	$(call graded_simulate,$(LANE_FAULT)/run,lane_saturation_tb,$(LANE_SOURCES) $(addprefix $(LANE_FAULT)/,$(LANE_RTL)))
	$(foreach grade,$(TEST_GRADES),$(call CHECK,expect_miss.py) --fault lane_saturation_select_$(grade) \
	    --key lane_saturation_$(grade)_buckets --log $(LANE_FAULT)/judge_$(grade).log \
	    -- $(call lane_judge,$(LANE_FAULT)/run,$(grade)) &&) true

# =====================================================================
# Ring capture across core resets
# =====================================================================

RING_CAPTURE_DIR     := $(TESTS_BUILD)/ring_capture
RING_CAPTURE_FAULT   := $(TESTS_BUILD)/ring_capture_fault
RING_CAPTURE_PATCH   := tests/cases/faults/ring_node_r15_stale_acknowledge.patch
RING_CAPTURE_SOURCES := $(TEST_SOURCES) $(PROJECT_DIR)/tests/ring_capture_tb.sv
RING_CAPTURE_RTL     := rtl/bsd_sync_2ff.sv rtl/bsd_clock_gate.sv rtl/bsd_ring_node.sv
RING_CAPTURE_KEYS    := capture readback refusal

ring_capture_judge = $(call graded_judge,$(1)/$(2),ring_capture_tb,ring_capture_$(2),RINGCAPTURE,4)

ring-capture: ring-capture-fault
	$(call graded_simulate,$(RING_CAPTURE_DIR),ring_capture_tb,$(RING_CAPTURE_SOURCES) $(addprefix $(PROJECT_DIR)/,$(RING_CAPTURE_RTL)))
	status=0; $(foreach grade,$(TEST_GRADES),$(call ring_capture_judge,$(RING_CAPTURE_DIR),$(grade)) $(CHECK_PENDING) || status=1;) \
	    exit $$status

# The patch brings back release 1.5's acknowledge, refusal and READBACK
# load. It keeps core_read_done_q, loaded but unread, because the bench
# probes it. Each of the three changes must fail an item of its own at
# both grades.
ring-capture-fault:
	$(call plant_fault,$(RING_CAPTURE_FAULT),$(RING_CAPTURE_PATCH))
	grep -q '^  assign access  = request_seen & ~acknowledge_q;$$' $(RING_CAPTURE_FAULT)/rtl/bsd_ring_node.sv
	grep -q '^      if (~transfer_write_q) begin$$' $(RING_CAPTURE_FAULT)/rtl/bsd_ring_node.sv
	test $$(grep -c 'core_refused' $(RING_CAPTURE_FAULT)/rtl/bsd_ring_node.sv) -eq 0
	test $$(diff -r rtl $(RING_CAPTURE_FAULT)/rtl | grep -c '^>') -eq 5
	$(call graded_simulate,$(RING_CAPTURE_FAULT)/run,ring_capture_tb, \
	    $(RING_CAPTURE_SOURCES) $(addprefix $(RING_CAPTURE_FAULT)/,$(RING_CAPTURE_RTL)))
	$(foreach grade,$(TEST_GRADES),$(foreach key,$(RING_CAPTURE_KEYS),$(call CHECK,expect_miss.py) \
	    --fault ring_node_r15_$(key)_$(grade) --key ring_capture_$(grade)_$(key) \
	    --log $(RING_CAPTURE_FAULT)/judge_$(key)_$(grade).log \
	    -- $(call ring_capture_judge,$(RING_CAPTURE_FAULT)/run,$(grade)) &&)) true
