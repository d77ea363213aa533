# =====================================================================
# bsd_slice_common.tcl : constraints shared by both modes
# =====================================================================
# Units are ps and fF. The mode file sets clk_period, test_value and
# data_slew before it sources this file.

set ring_period    10000
set setup_margin   38
set hold_margin    8
set port_driver    BUFx4_ASAP7_75t_L
set port_load      10

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# =====================================================================
# Clocks
# =====================================================================

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# Clocks are ideal until the tree exists. Sign-off and the flow after
# clock tree synthesis set clock_tree_built to 1 before reading this file.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =====================================================================
# Mode
# =====================================================================

# The mode is fixed by the test pins, 0 in func and 1 in shift.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# =====================================================================
# Derates
# =====================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =====================================================================
# Transitions
# =====================================================================

# The cell tables end at 320 ps, and 160 ps is their last point but one,
# so that no data pin is timed out near the end of a table. It is 13% of
# the functional period. The clock tree keeps its own 60 ps limit at the
# slow corner and is not bounded here.
set_max_transition -data_path $data_slew [all_clocks]

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Budgets count from the mean clock arrival at the registers. Before the
# tree this is the ideal clock edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# =====================================================================
# Posterior stream
# =====================================================================

set posterior_inputs [get_ports s_axis_* -filter "direction == input"]

set_input_delay  {*}$core_edge -max 500 $posterior_inputs
set_input_delay  {*}$core_edge -min 0   $posterior_inputs
set_output_delay {*}$core_edge -max 625 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# =====================================================================
# Base-call stream
# =====================================================================

set base_outputs [get_ports m_axis_* -filter "direction == output"]

set_output_delay {*}$core_edge -max 625 $base_outputs
set_output_delay {*}$core_edge -min 0   $base_outputs
set_input_delay  {*}$core_edge -max 500 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_tready]

# =====================================================================
# Register ring
# =====================================================================

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_edge -max 4500 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# =====================================================================
# Crossings and resets
# =====================================================================

# clk and ring_clk are asynchronous. Every crossing ends in bsd_sync_2ff
# or is data held by the four-phase transfer, so its wire delay is bounded
# to one clk period and hold, which has no meaning here, is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n and ring_rst_n are asynchronous and enter through bsd_reset_sync.
# Their delay is bounded to one clk period so that the test_mode bypass
# stays short, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
