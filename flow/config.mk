# =====================================================================
# config.mk : flow settings of the slice
# =====================================================================
# PROJECT_DIR and FLOW_BUILD come from the top Makefile.

export DESIGN_NAME               = bsd_slice
export DESIGN_NICKNAME           = bsd_slice
export PLATFORM                  = asap7
export PLATFORM_DIR              = $(FLOW_BUILD)/platform/asap7

export VERILOG_FILES             = $(FLOW_BUILD)/synth/bsd_slice.v
export SYNTH_NETLIST_FILES       = $(FLOW_BUILD)/synth/bsd_slice.v
export SDC_FILE                  = $(PROJECT_DIR)/constraints/bsd_slice_func.sdc

export NUM_CORES                 = 8
export OR_SEED                   = 1

# Fitted wire values for every estimate, in place of the kit's table.
export LAYER_PARASITICS_FILE     = $(PROJECT_DIR)/flow/rc/bsd_slice_rc.tcl

# =====================================================================
# Libraries and corners
# =====================================================================

KIT_DIR                          = $(FLOW_HOME)/platforms/asap7
MACRO_LIBS                       = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                                   $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ASAP7_USE_VT              = LVT SLVT RVT
export CORNER                    = WC
export CORNERS                   = slow fast
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS           = $(MACRO_LIBS)
export ADDITIONAL_LEFS           = $(KIT_DIR)/lef/fakeram_256x128.lef \
                                   $(KIT_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY           = fake.*

# =====================================================================
# Floorplan
# =====================================================================

# The outline is the one that 52% utilization at RTL freeze gave (height
# over width 0.714, a 2 um margin), held in place so that the block keeps
# the abstract of the chip's earlier releases.
export DIE_AREA                  = 0 0 206.946 148.903
export CORE_AREA                 = 2.052 2.160 204.930 146.880

export FOOTPRINT_TCL             = $(PROJECT_DIR)/flow/floorplan.tcl
export NORTH_PINS                = $(PROJECT_DIR)/flow/north_pins.txt
export POST_FLOORPLAN_TCL        = $(PROJECT_DIR)/flow/scan_replace.tcl
export PDN_TCL                   = $(PROJECT_DIR)/flow/pdn.tcl

# The reset synchronizers keep plain flops. First stages of the other
# synchronizers are scanned but stitched right before their second stage.
export SCAN_EXCLUDE              = *_reset_sync.*
export SYNC_FIRST_STAGES         = *.sync_first_q*

export MACRO_ROWS_HALO_X         = 1
export MACRO_ROWS_HALO_Y         = 1

# =====================================================================
# Placement
# =====================================================================

# The smallest usable buffer is now a delay cell, which must not stand
# at the ports.
export BUFFER_PORTS_ARGS         = -buffer_cell BUFx2_ASAP7_75t_L
# The sorter and the merge queues fill the middle of the core. At a
# target density of 0.60 their global routes overflowed by a track on two
# gcell edges there, and at 0.56 on none.
export PLACE_DENSITY             = 0.56
export POST_GLOBAL_PLACE_TCL     = $(PROJECT_DIR)/flow/scan_stitch.tcl

# =====================================================================
# Spare cells
# =====================================================================

# Islands on a 30 um grid put every register within about 20 um of one.
# The control islands sit beside the ring node (on ring_clk), the
# sequencer, and the control of the ingress and the traceback, where
# configuration and status changes land. Name, x and y in um, clock.
export SPARE_PATTERN             = spare_*
export SPARE_PITCH_UM            = 30
export SPARE_CONTROL_ISLANDS     = ring_a 8 45 ring_clk  ring_b 16 49 ring_clk  sequencer 104 133 clk \
                                   ingress 116 136 clk  traceback 54 141 clk

# Setup is repaired once the placement is sized, against ideal clocks
# with the tree's skew limit added, and judged there.
export POST_RESIZE_TCL           = $(PROJECT_DIR)/flow/place_repair.tcl
export CLOCK_SKEW_LIMIT          = 40
export PLACE_SETUP_MARGIN        = $(SETUP_SLACK_MARGIN)

# =====================================================================
# Clock tree
# =====================================================================

export PRE_CTS_TCL               = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL              = $(PROJECT_DIR)/flow/clock_repair.tcl
export CLOCK_WIRE_LAYER          = M5

# The flow unsets SDC_FILE before the tree step, which reads the
# constraints again once the tree exists.
export FLOW_SDC                  = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING    = 1

# A clock-pin slew of 60 ps at the slow corner stays well under the
# typical-corner limit, and the skew limit keeps the port registers
# near their mean arrival.
export CTS_ARGS                  = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx24_ASAP7_75t_L \
                                   -max_slew 60 -max_skew $(CLOCK_SKEW_LIMIT) -balance_levels

# =====================================================================
# Timing repair
# =====================================================================

# Macro inputs hold for 50 ps at every corner, which their Liberty
# already states. The margin covers the step from estimated to
# extracted wires at the fast corner.
export HOLD_SLACK_MARGIN         = 10
export SETUP_SLACK_MARGIN        = 5

# After placement, repairs keep the buffers and sizes that placement
# chose. The repair after global routing is the project's own.
export SKIP_BUFFER_REMOVAL       = 1

# The repairs after the tree and after global routing leave out their
# finish, which at 1 GHz gave the spare slack of 5,528 cells back as
# slower thresholds and made placement slack up to 80 ps optimistic
# (run 018). Without it the optimism fell to 34 ps, for 0.2 mW more cell
# power at the workload.
export SKIP_LAST_GASP            = 1
export SKIP_INCREMENTAL_REPAIR   = 1
export PRE_GLOBAL_ROUTE_TCL      = $(PROJECT_DIR)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL     = $(PROJECT_DIR)/flow/route_repair.tcl

# =====================================================================
# Routing and finish
# =====================================================================

export PRE_FINAL_REPORT_TCL      = $(PROJECT_DIR)/flow/final_rc.tcl

# =====================================================================
# ECO
# =====================================================================

# Flow corners and the sign-off corners whose parasitics they take.
export ECO_SPEF_CORNERS          = slow SS fast FF
export ECO_SETUP_MARGIN          = 0
export ECO_HOLD_MARGIN           = 2
