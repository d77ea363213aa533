# =====================================================================
# bsd_slice_faults.toml : faults planted in the own checks' inputs
# =====================================================================
# Included by the release configurations of both speed grades. Each fault
# damages the release layout or another input of the own checks. A trial
# layout in a flow variant of its own changes neither, so the trial
# configurations leave these faults out.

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
# in place of the committed one. It keeps the pending list, whose row on
# the port paths names only the item over all paths, so that the fault
# is judged on the paths between registers, which have no row.
[[fault]]
name    = "rc_table_scaled"
build   = "mkdir -p build/faults && python3 tests/cases/faults/rc_table_scaled.py flow/rc/bsd_slice_rc.tcl build/faults/rc.tcl && mv build/faults/rc.tcl flow/rc/bsd_slice_rc.tcl"
command = "make check-rc-correlation"
says    = "FAIL  rc_correlation_register_delay"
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
