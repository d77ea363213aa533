# =====================================================================
# verif_sim.mk : simulator commands of the testbench runs
# =====================================================================

POPPY ?= poppy

# Runs one testbench run. $(1) is the file list, $(2) the plusargs and
# $(3) the log. The simulator exits 1 on $error, so the log is kept
# whatever the outcome.
define simulate
	$(POPPY) sim -f $(1) --top bsd_slice_tb --timescale 1ns/1ps --cache $(dir $(3))cache \
	    $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
