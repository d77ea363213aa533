# =====================================================================
# bsd_slice_shift.sdc : scan shift mode constraints
# =====================================================================

set clk_period  10000
set test_value  1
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
