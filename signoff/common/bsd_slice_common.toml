# =====================================================================
# bsd_slice_common.toml : the sign-off settings that both speed grades
# share (macros, ports, scan, crossings and the own checks' faults)
# =====================================================================
# signoff/bsd_slice.toml (800 MHz) and signoff/bsd_slice_1g.toml (1 GHz)
# each include this file beside their locked limits. Their files, modes
# and goals stand in each configuration.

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

# ---------------------------------------------------------------- own check faults

# Each own check runs on its usual input in the copy, with the fault
# planted in that input. The final DEF is the ECO variant's. The pending
# list is left out, so that a pending row can't turn a planted miss into
# an open item.
[[fault]]
name    = "floorplan_scan_cut"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_chain_cut.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-floorplan-final CHECK_PENDING="
says    = "FAIL  floorplan_scan_membership"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_north_order"
build   = "mkdir -p build/faults && python3 tests/cases/faults/north_pins_swapped.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-floorplan-final CHECK_PENDING="
says    = "FAIL  floorplan_north_order"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_macro_turned"
build   = "mkdir -p build/faults && python3 tests/cases/faults/macro_turned.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-floorplan-final CHECK_PENDING="
says    = "FAIL  floorplan_macro_orientation"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

[[fault]]
name    = "floorplan_signal_layers"
build   = "mkdir -p build/faults && python3 tests/cases/faults/signal_wire_high.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-floorplan-final CHECK_PENDING="
says    = "FAIL  floorplan_signal_layers"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

# The copy holds no report of the run that plants it, so the targets
# check reads the bench figures of the committed run record instead.
[[fault]]
name    = "targets_slvt"
build   = "mkdir -p build/faults && python3 tests/cases/faults/slvt_heavy.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "mkdir -p build/faults && python3 tests/cases/faults/recorded_figures.py runs/signoff.csv build/faults/report.json && make check-targets-final CHECK_PENDING= SIGNOFF_REPORT=build/faults/report.json"
says    = "FAIL  targets_slvt_share"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

[[fault]]
name    = "targets_timestep"
build   = "sed -i 's/^bsd_slice,bench_cycles_per_timestep,.*/bsd_slice,bench_cycles_per_timestep,83.5/' runs/signoff.csv && grep -qx 'bsd_slice,bench_cycles_per_timestep,83.5' runs/signoff.csv"
command = "mkdir -p build/faults && python3 tests/cases/faults/recorded_figures.py runs/signoff.csv build/faults/report.json && make check-targets-final CHECK_PENDING= SIGNOFF_REPORT=build/faults/report.json"
says    = "FAIL  targets_budget_bench_cycles_per_timestep"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/synth/bsd_slice.v"]

[[fault]]
name    = "scan_chain_cut"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_chain_cut.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-scan-final CHECK_PENDING="
says    = "FAIL  scan_result"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/bsd_slice_placed.def"]

[[fault]]
name    = "scan_flops_swapped"
build   = "mkdir -p build/faults && python3 tests/cases/faults/scan_flops_swapped.py build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-scan-final CHECK_PENDING="
says    = "FAIL  scan_result"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def", "build/flow/bsd_slice_placed.def"]

[[fault]]
name    = "xcheck_skid_reset"
patch   = "tests/cases/faults/xcheck_skid_reset.patch"
command = "make check-xcheck CHECK_PENDING="
says    = "FAIL  xcheck_both_result"

# The correlation times the extracted paths again with the scaled table
# in place of the committed one.
[[fault]]
name    = "rc_table_scaled"
build   = "mkdir -p build/faults && python3 tests/cases/faults/rc_table_scaled.py flow/rc/bsd_slice_rc.tcl build/faults/rc.tcl && mv build/faults/rc.tcl flow/rc/bsd_slice_rc.tcl"
command = "make check-rc-correlation RC_PENDING="
says    = "FAIL  rc_correlation_delay"
needs   = ["build/flow/results/asap7/bsd_slice/base/6_final.odb"]

[[fault]]
name    = "stage_margin_zero"
build   = "cp tests/cases/faults/stage_margin_zero.txt flow/stage_margins.txt"
command = "make check-stage-margins RC_PENDING="
says    = "FAIL  stage_margins_grt_hold_bound"

# The key is padded to its column, so the text ends in the next word to
# tell this item from stage_margins_grt_setup_bound.
[[fault]]
name    = "final_endpoint_fails"
build   = "python3 tests/cases/faults/final_endpoint_fails.py flow/stage_margins.txt build/flow/reports/stages grt"
command = "make check-stage-margins RC_PENDING="
says    = "FAIL  stage_margins_grt_setup      margin"

# The placed database has a rule that would rerun the flow from its
# stamps, so make takes it as it stands (-o, by the full path that the
# Makefile gives it).
[[fault]]
name    = "placed_macro_fault"
build   = "make check-placed-fault -o \"$(pwd -P)/build/flow/results/asap7/bsd_slice/base/3_3_place_gp.odb\" && cp build/ci/fault.odb build/flow/results/asap7/bsd_slice/base/3_3_place_gp.odb"
command = "make check-placed -o \"$(pwd -P)/build/flow/results/asap7/bsd_slice/base/3_3_place_gp.odb\""
says    = "orientation R90"
needs   = ["build/flow/results/asap7/bsd_slice/base/3_3_place_gp.odb"]

# Each spare fault wires one spare cell of the final layout wrong.
[[fault]]
name    = "spares_drive_net"
build   = "mkdir -p build/faults && python3 tests/cases/faults/spare_faults.py drives_net build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-spares PLACED_DEF=build/flow/results/asap7/bsd_slice/eco/6_final.def CHECK_PENDING="
says    = "FAIL  spares_outputs_open"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def"]

[[fault]]
name    = "spares_input_open"
build   = "mkdir -p build/faults && python3 tests/cases/faults/spare_faults.py input_open build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-spares PLACED_DEF=build/flow/results/asap7/bsd_slice/eco/6_final.def CHECK_PENDING="
says    = "FAIL  spares_ties"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def"]

[[fault]]
name    = "spares_flop_gated"
build   = "mkdir -p build/faults && python3 tests/cases/faults/spare_faults.py flop_gated build/flow/results/asap7/bsd_slice/eco/6_final.def build/faults/final.def && mv build/faults/final.def build/flow/results/asap7/bsd_slice/eco/6_final.def"
command = "make check-spares PLACED_DEF=build/flow/results/asap7/bsd_slice/eco/6_final.def CHECK_PENDING="
says    = "FAIL  spares_clocks"
needs   = ["build/flow/results/asap7/bsd_slice/eco/6_final.def"]

# ---------------------------------------------------------------- views

# Each fault damages one hand-off view in place; check-views must miss
# on the item that reads it. The check reads every view (the manifest
# hashes them all), so the large ones are named under needs.

[[fault]]
name    = "views_lef_pin_moved"
build   = "python3 tests/cases/faults/views_lef_pin_moved.py build/flow/views/bsd_slice.lef build/flow/views/bsd_slice.lef"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_lef_pin_positions"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_lib_pin_turned"
build   = "python3 tests/cases/faults/views_lib_pin_turned.py build/flow/views/bsd_slice_fast.lib build/flow/views/bsd_slice_fast.lib"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_lib_fast_pins"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_lib_setup_late"
build   = "python3 tests/cases/faults/views_lib_setup_late.py build/flow/views/bsd_slice_slow.lib build/flow/views/bsd_slice_slow.lib"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_lib_slow_setup_stream_in"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_gds_grown"
build   = "python3 tests/cases/faults/views_gds_grown.py build/flow/views/bsd_slice.gds build/flow/views/bsd_slice.gds"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_gds_bbox"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_manifest_stale"
build   = "python3 tests/cases/faults/views_manifest_stale.py build/flow/views/bsd_slice.manifest build/flow/views/bsd_slice.manifest"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_manifest"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

[[fault]]
name    = "views_shift_scan_arc_dropped"
build   = "python3 tests/cases/faults/views_shift_scan_arc_dropped.py build/flow/views/bsd_slice_shift_slow.lib build/flow/views/bsd_slice_shift_slow.lib"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_lib_shift_slow_setup_scan_out_ring"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]

# The 800 MHz grade's func constraints at the 1 GHz period. The check
# runs at the Makefile's default grade, 1 GHz, and must miss all the same.
[[fault]]
name    = "views_sdc_period_wrong"
build   = "python3 tests/cases/faults/views_sdc_period_wrong.py build/flow/views/bsd_slice_func_800.sdc build/flow/views/bsd_slice_func_800.sdc"
command = "make check-views CHECK_PENDING="
says    = "FAIL  views_sdc_func_800_period"
needs   = ["build/flow/views/bsd_slice.gds", "build/flow/views/bsd_slice.v", "build/flow/views/bsd_slice.def",
           "build/flow/views/bsd_slice.odb", "build/flow/views/bsd_slice_slow.lib", "build/flow/views/bsd_slice_fast.lib",
           "build/flow/views/bsd_slice_shift_slow.lib", "build/flow/views/bsd_slice_shift_fast.lib",
           "build/flow/views/bsd_slice_SS.spef", "build/flow/views/bsd_slice_TT.spef", "build/flow/views/bsd_slice_FF.spef"]
