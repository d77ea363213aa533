# =====================================================================
# eco_sim.mk : Poppy runs of the patched testbench
# =====================================================================

POPPY             ?= poppy
BENCH_THREADS     ?= 2
BENCH_RUN_SECONDS ?= 600
BENCH_PROGRAM     := bench.sh

# Writes the run script of the bench in folder $(1) from file list $(2):
# Poppy compiles and runs at once, in four states, keeping its compiled
# model in the folder's cache, with seed 1 as in the other runs.
define build_bench
	mkdir -p $(1)
	printf '#!/bin/sh\nexec %s sim --threads %s --seed 1 -f %s --top bsd_slice_tb --timescale 1ns/1ps --cache %s "$$@"\n' \
	    '$(POPPY)' '$(BENCH_THREADS)' '$(abspath $(2))' '$(abspath $(1))/cache' > $(1)/$(BENCH_PROGRAM)
	chmod +x $(1)/$(BENCH_PROGRAM)
endef

# Runs program $(1) with plusargs $(2) from the project's root into log
# $(3), with a limit on the log's size. The exit status and the wall
# time are kept beside the log and never stop make. Poppy exits 1 on
# $error, and timeout gives 124 to a run that hangs.
define run_bench
	start=$$(date +%s.%N); \
	timeout $(BENCH_RUN_SECONDS) prlimit --fsize=50000000 --core=0 $(1) $(2) > $(3) 2>&1; echo $$? > $(3).status; \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(3).seconds
endef
