# =====================================================================
# bsd_slice_timesteps.toml : sign-off of release 1.1, the TIMESTEPS ECO
# =====================================================================

# The same locked limits as release 1.0. The design is the patched copy
# that make eco-source writes (its RTL, model and bench), the reference
# netlist is the synthesis of that copy, and the layout is the ECO made
# on the release layout.
include = "signoff/bsd_slice.limits.toml"
name    = "bsd_slice-timesteps"
design  = "build/eco/design.json"

[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/bsd_slice.v"
def   = "$flow/results/asap7/bsd_slice/timesteps/6_final.def"
gds   = "$flow/results/asap7/bsd_slice/timesteps/6_final.gds"

# ---------------------------------------------------------------- frozen

# The start is release 1.0's final layout, whose database make checks
# against the release record before the ECO. Pins, their order and the
# outline stay, and so does every start cell that the change keeps. The
# gates that the change leaves without a load are removed, and fill cells
# give way where the new cells stand; both are listed by the ECO stage
# and named below.
[frozen]
start  = "$flow/results/asap7/bsd_slice/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed release layout: new cells in free sites, no start cell moved; the 72 gates under except drove only the old next state of the changed ring node registers, and the ECO stage removes them as dead (build/eco/lists/removed.txt)"
# Written by make eco-except (scripts/eco_except.py) from the ECO stage's
# list of the dead gates that it removed; make signoff-1.1 checks it.
except = ["_044589_", "_044590_", "_044611_", "_044614_", "_044726_", "_044727_", "_044729_",
          "_044731_", "_044733_", "_044735_", "_044737_", "_044739_", "_044740_", "_044741_",
          "_044742_", "_044743_", "_044744_", "_044745_", "_044746_", "_044747_", "_044748_",
          "_044751_", "_044757_", "_044760_", "_044762_", "_044763_", "_044764_", "_044766_",
          "_044768_", "_044769_", "_044770_", "_044772_", "_044774_", "_044775_", "_044776_",
          "_076143_", "rebuffer10591", "rebuffer1629", "rebuffer1630", "rebuffer1631", "rebuffer1633", "rebuffer1659",
          "rebuffer1660", "rebuffer1661", "rebuffer1662", "rebuffer1663", "rebuffer1664", "rebuffer1665", "rebuffer1666",
          "rebuffer1675", "rebuffer1678", "rebuffer1679", "rebuffer1680", "rebuffer1681", "rebuffer1683", "rebuffer1686",
          "rebuffer1823", "rebuffer1898", "rebuffer1954", "rebuffer1959", "rebuffer1961", "rebuffer1963", "rebuffer2040",
          "rebuffer2041", "rebuffer2042", "rebuffer4133", "rebuffer4136", "rebuffer4294", "rebuffer4295", "rebuffer5123",
          "rebuffer5901", "rebuffer6060"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- ports

# The stream handshakes run against the other stream's direction, so the
# locked prefixes give them no budget; these follow the interface
# specification's port table.
[[timing.port]]
name      = "s_axis_tready"
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "m_axis_tready"
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The stream and ring budgets hold in shift as well.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.full_q", "u_sequencer.core_idle_q", "u_sequencer.ready_q", "u_ring_node.reset_seen_q",
          "u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "status levels and the transfer's request and acknowledge, each through bsd_sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.reset_sync_first_q"]
modes  = ["func"]
reason = "the core reset pin enters only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.reset_sync_first_q"]
modes  = ["func"]
reason = "the ring reset pin enters only its synchronizer"

# The core register select grows from one held bit (EVENTS) to two
# (EVENTS, TIMESTEPS), and the TIMESTEPS count joins the held read data.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_data_q", "u_ring_node.transfer_write_q", "u_ring_node.transfer_events_q",
          "u_ring_node.transfer_timesteps_q"]
to     = ["u_ring_node.depth_q", "u_ring_node.reset_seen_q", "u_ring_node.core_read_data_q",
          "u_ring_node.timesteps_q"]
reason = "held by the ring until the acknowledge, read by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_read_data_q"]
to     = ["u_ring_node.readback_q"]
reason = "held by the core from the acknowledge, read by the ring only on the synchronized acknowledge"

# ---------------------------------------------------------------- goals

# The ECO's own figures, bounded before the layout run by the estimate
# that make eco-difference writes from the synthesized difference: 129
# gates and 18 flops, up to twice as many with repair and ties; the new
# nets, the existing nets that gain loads and the changed registers'
# inputs, up to twice as many with repair, clock and scan nets. No start
# cell moves.
[[goal]]
figure = "cells_added"
min    = 147
max    = 334

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 259
max    = 572

# ---------------------------------------------------------------- own check faults

# The release's faults, planted in the ECO layout and its checks. The
# checks of the release stages that the ECO does not rerun (the placed
# layout, the RC table's correlation and the stage margins) judge the
# release layout, which is unchanged, and have no entry here.
[[fault]]
name    = "floorplan_scan_cut"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_chain_cut.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-floorplan CHECK_PENDING="
says    = "FAIL  floorplan_scan_membership"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_north_order"
build   = "mkdir -p build/faults && python3 tests/cases/faults/north_pins_swapped.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-floorplan CHECK_PENDING="
says    = "FAIL  floorplan_north_order"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_macro_turned"
build   = "mkdir -p build/faults && python3 tests/cases/faults/macro_turned.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-floorplan CHECK_PENDING="
says    = "FAIL  floorplan_macro_orientation"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_signal_layers"
build   = "mkdir -p build/faults && python3 tests/cases/faults/signal_wire_high.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-floorplan CHECK_PENDING="
says    = "FAIL  floorplan_signal_layers"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

# The copy holds no report of the run that plants it, so the targets
# check reads the bench figures of the committed run record instead.
[[fault]]
name    = "targets_slvt"
build   = "mkdir -p build/faults && python3 tests/cases/faults/slvt_heavy.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "mkdir -p build/faults && python3 tests/cases/faults/recorded_figures.py runs/signoff.csv build/faults/report.json bsd_slice-timesteps && make eco-check-targets CHECK_PENDING= SIGNOFF_REPORT=build/faults/report.json"
says    = "FAIL  targets_slvt_share"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

[[fault]]
name    = "targets_timestep"
build   = "sed -i 's/^bsd_slice-timesteps,bench_cycles_per_timestep,.*/bsd_slice-timesteps,bench_cycles_per_timestep,83.5/' runs/signoff.csv && grep -qx 'bsd_slice-timesteps,bench_cycles_per_timestep,83.5' runs/signoff.csv"
command = "mkdir -p build/faults && python3 tests/cases/faults/recorded_figures.py runs/signoff.csv build/faults/report.json bsd_slice-timesteps && make eco-check-targets CHECK_PENDING= SIGNOFF_REPORT=build/faults/report.json"
says    = "FAIL  targets_budget_bench_cycles_per_timestep"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/synth/bsd_slice.v"]

[[fault]]
name    = "scan_chain_cut"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_chain_cut.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-scan CHECK_PENDING="
says    = "FAIL  scan_result"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/scan_reference.def"]

[[fault]]
name    = "scan_flops_swapped"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_flops_swapped.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
command = "make eco-check-scan CHECK_PENDING="
says    = "FAIL  scan_result"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def", "build/eco/scan_reference.def"]

# The patch goes into rtl/ of the copy, and the patched copy of the ECO
# is made again from it.
[[fault]]
name    = "xcheck_skid_reset"
patch   = "tests/cases/faults/xcheck_skid_reset.patch"
command = "make eco-check-xcheck CHECK_PENDING="
says    = "FAIL  xcheck_both_result"

# A planted script moves one start cell of the ECO layout by four sites;
# the frozen placement must catch it.
[[fault]]
name    = "frozen_start_cell_moved"
build   = "mkdir -p build/faults && python3 tests/cases/faults/start_cell_moved.py build/flow/results/asap7/bsd_slice/timesteps/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/timesteps/6_final.def"
fails   = "frozen"
needs   = ["build/flow/results/asap7/bsd_slice/timesteps/6_final.def"]

# ---------------------------------------------------------------- views

# Each fault damages one view of release 1.1 in place; the views check
# must miss on the item that reads it.

[[fault]]
name    = "views_lef_pin_moved"
build   = "python3 tests/cases/faults/views_lef_pin_moved.py build/eco/views/bsd_slice.lef build/eco/views/bsd_slice.lef"
command = "make eco-check-views CHECK_PENDING="
says    = "FAIL  views_lef_pin_positions"
needs   = ["build/eco/views/bsd_slice.gds", "build/eco/views/bsd_slice.v", "build/eco/views/bsd_slice.def", "build/eco/views/bsd_slice.odb", "build/eco/views/bsd_slice_slow.lib", "build/eco/views/bsd_slice_fast.lib", "build/eco/views/bsd_slice_SS.spef", "build/eco/views/bsd_slice_TT.spef", "build/eco/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_lib_pin_turned"
build   = "python3 tests/cases/faults/views_lib_pin_turned.py build/eco/views/bsd_slice_fast.lib build/eco/views/bsd_slice_fast.lib"
command = "make eco-check-views CHECK_PENDING="
says    = "FAIL  views_lib_fast_pins"
needs   = ["build/eco/views/bsd_slice.gds", "build/eco/views/bsd_slice.v", "build/eco/views/bsd_slice.def", "build/eco/views/bsd_slice.odb", "build/eco/views/bsd_slice_slow.lib", "build/eco/views/bsd_slice_fast.lib", "build/eco/views/bsd_slice_SS.spef", "build/eco/views/bsd_slice_TT.spef", "build/eco/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_lib_setup_late"
build   = "python3 tests/cases/faults/views_lib_setup_late.py build/eco/views/bsd_slice_slow.lib build/eco/views/bsd_slice_slow.lib"
command = "make eco-check-views CHECK_PENDING="
says    = "FAIL  views_lib_slow_setup_stream_in"
needs   = ["build/eco/views/bsd_slice.gds", "build/eco/views/bsd_slice.v", "build/eco/views/bsd_slice.def", "build/eco/views/bsd_slice.odb", "build/eco/views/bsd_slice_slow.lib", "build/eco/views/bsd_slice_fast.lib", "build/eco/views/bsd_slice_SS.spef", "build/eco/views/bsd_slice_TT.spef", "build/eco/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_gds_grown"
build   = "python3 tests/cases/faults/views_gds_grown.py build/eco/views/bsd_slice.gds build/eco/views/bsd_slice.gds"
command = "make eco-check-views CHECK_PENDING="
says    = "FAIL  views_gds_bbox"
needs   = ["build/eco/views/bsd_slice.gds", "build/eco/views/bsd_slice.v", "build/eco/views/bsd_slice.def", "build/eco/views/bsd_slice.odb", "build/eco/views/bsd_slice_slow.lib", "build/eco/views/bsd_slice_fast.lib", "build/eco/views/bsd_slice_SS.spef", "build/eco/views/bsd_slice_TT.spef", "build/eco/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_manifest_stale"
build   = "python3 tests/cases/faults/views_manifest_stale.py build/eco/views/bsd_slice.manifest build/eco/views/bsd_slice.manifest"
command = "make eco-check-views CHECK_PENDING="
says    = "FAIL  views_manifest"
needs   = ["build/eco/views/bsd_slice.gds", "build/eco/views/bsd_slice.v", "build/eco/views/bsd_slice.def", "build/eco/views/bsd_slice.odb", "build/eco/views/bsd_slice_slow.lib", "build/eco/views/bsd_slice_fast.lib", "build/eco/views/bsd_slice_SS.spef", "build/eco/views/bsd_slice_TT.spef", "build/eco/views/bsd_slice_FF.spef"]
