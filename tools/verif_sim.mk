# =====================================================================
# verif_sim.mk : simulator commands of the testbench runs
# =====================================================================

POPPY ?= poppy

VERIF_SECONDS ?= 1800
VERIF_THREADS ?= 2

# Runs one testbench run. $(1) is the file list, $(2) the plusargs and
# $(3) the log. The exit status is kept beside the log and never stops
# make, so that every run is made and then judged together. The
# simulator exits 1 on $error, and timeout gives 124 to a run that hangs.
define simulate
	timeout $(VERIF_SECONDS) $(POPPY) sim --threads $(VERIF_THREADS) -f $(1) --top bsd_slice_tb \
	    --timescale 1ns/1ps --cache $(dir $(3))cache $(2) > $(3) 2>&1; echo $$? > $(3).status
endef
