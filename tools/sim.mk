# =====================================================================
# sim.mk : simulator commands of the project's own checks
# =====================================================================

SIMULATION_SECONDS ?= 900
SIMULATION_THREADS ?= 2
SIMULATION_SEED    ?= 1

# The kit ships simulation models of its RVT cells only. The netlist
# writer maps every flavour but the clock gate's to them, and
# tests/cases/cell_models.v gives the clock gate.
KIT_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                    INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
                    SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

# Runs one simulation in folder $(1): top $(2), sources $(3), options $(4),
# log $(5). The exit status is kept beside the log, because the bench's
# own lines are judged afterwards together with it.
define simulate_check
	cd $(1) && { timeout $(SIMULATION_SECONDS) $(POPPY) sim --threads $(SIMULATION_THREADS) --seed $(SIMULATION_SEED) --top $(2) $(4) \
	    $(3) > $(5) 2>&1; echo $$? > $(5).status; }
endef

# Timing checks and paths are off in a netlist, which runs without delays.
NETLIST_SIMULATION = -nospecify
