# =====================================================================
# ci.mk : the checks of every landing
# =====================================================================

CI_DIR      := $(PROJECT_DIR)/build/ci
SIGNOFF_CFG := $(SIGNOFF_TOML)

.PHONY: ci ci-function ci-benches ci-equiv ci-layout check-placed check-placed-fault

ci: ci-function ci-benches ci-equiv ci-layout

# The project's own benches of single units, of the ingress ready and of
# the ring node's capture across core resets, each with its planted fault.
ci-benches: row-gate ingress-ready sorter-merge lane-saturation ring-capture

# Testbench, coverage and mutants on the RTL, with the lock.
ci-function:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function

# The changed units against release 1.1's RTL by induction, the ring
# node's wait for core_ready, the units against release 1.2's RTL
# register by register, and the tree with its new behaviour held off
# against release 1.2's RTL with the reset copies mapped and against
# release 1.4's register by register, both at W = 32, each with its
# judge's faults. The bounded runs from reset and the traceback's proof
# take over an hour, and make equiv runs them.
CI_EQUIV_UNITS := bsd_ingress bsd_sequencer bsd_expander bsd_merge_lane bsd_merge bsd_sorter bsd_ring_node_hold \
                  bsd_ring_node_mend bsd_reset_copies

ci-equiv:
	$(MAKE) --no-print-directory -j 3 equiv-faults equiv-mend-fault equiv-r12-faults equiv-r12 \
	  $(addprefix equiv-,$(CI_EQUIV_UNITS)) equiv-r12-slice equiv-r12-slice-fault equiv-r14-hold equiv-r14-hold-fault \
	  EQUIV_SLICE_WIDTHS=32 EQUIV_HOLD_WIDTHS=32 EQUIV_OUT=$(CI_DIR)/equiv \
	  EQUIV_TASKS_bsd_ingress=prove EQUIV_TASKS_bsd_sequencer=prove EQUIV_TASKS_bsd_expander=prove \
	  EQUIV_TASKS_bsd_merge_lane=prove EQUIV_TASKS_bsd_merge=prove EQUIV_TASKS_bsd_sorter=prove8

# The flow through global placement and the spare islands, its
# equivalence with the RTL, the early sign-off of its constraints, and the
# floorplan, scan and spare targets.
ci-layout: place check-placed check-placed-fault equivalence check-floorplan check-scan check-xcheck check-faults \
           check-spares
	$(MAKE) --no-print-directory check-spares-faults FINAL_DEF=$(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(CI_DIR)/early
	$(MAKE) --no-print-directory check-targets SIGNOFF_REPORT=$(CI_DIR)/function/report.json

# =====================================================================
# Placed database
# =====================================================================

# Macros legal and upright, every supply pin on a supply net, the grid
# joined. The fault turns a macro and cuts one supply pin.
check-placed: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI_DIR)
	$(call layout_script,flow/check_placed.tcl,PLACED_ODB=$<) > $(CI_DIR)/check_placed.log 2>&1 \
	    || { grep -E "FAIL|Error" $(CI_DIR)/check_placed.log | head -20; exit 1; }
	@grep "PLACED CHECK" $(CI_DIR)/check_placed.log

check-placed-fault: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI_DIR)
	$(call layout_script,tests/cases/faults/placed_macro_fault.tcl,PLACED_ODB=$< FAULT_ODB=$(CI_DIR)/fault.odb) \
	    > $(CI_DIR)/placed_fault.log 2>&1
	if $(call layout_script,flow/check_placed.tcl,PLACED_ODB=$(CI_DIR)/fault.odb) > $(CI_DIR)/check_placed_fault.log 2>&1; \
	    then echo "check-placed passed a turned macro and a cut supply"; exit 1; fi
	grep -q "orientation R90" $(CI_DIR)/check_placed_fault.log
	grep -q "supply pins unconnected" $(CI_DIR)/check_placed_fault.log
	@echo "check-placed fails on the planted fault, as it must"
