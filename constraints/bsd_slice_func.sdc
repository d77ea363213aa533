# =====================================================================
# bsd_slice_func.sdc : functional mode constraints
# =====================================================================

# The period of clk is the speed grade's: 1000 ps at 1 GHz, 1250 ps at
# 800 MHz. Each sign-off configuration gives it as a variable of the
# func mode, and the Makefile exports it to the flow and the own checks.
# A session without it stops here rather than time a grade by default.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "bsd_slice_func.sdc: CLK_PERIOD_PS (the clk period in ps of the speed grade) is not set"
}
set clk_period  $::env(CLK_PERIOD_PS)
set test_value  0
set data_slew   160

source [file join [file dirname [info script]] bsd_slice_common.tcl]

# =====================================================================
# Scan interface
# =====================================================================

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_scan_in  [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_edge -max 2000 $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_input_delay  {*}$ring_edge -max 2000 $ring_scan_in
set_input_delay  {*}$ring_edge -min 0    $ring_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_output_delay {*}$ring_edge -max 2000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0    $ring_scan_out

# The scan inputs reach only SI pins, which scan_en at 0 leaves
# unselected, but the timer keeps the SI setup arcs because the scan
# flops give them an unconditioned default. The equivalence check of the
# placed netlist against the RTL, with scan_en held at 0, proves that the
# scan inputs drive nothing in func. Their hold stays timed, because the
# layout flow repairs hold in this mode alone and shift needs it there.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs carry the last flop of each chain, which nobody reads
# in func. Their shift budget of 2 ns exceeds the func period of either
# speed grade, so they are timed in shift only.
set_false_path -to [get_ports scan_out*]
