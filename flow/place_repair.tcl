# =====================================================================
# place_repair.tcl : setup repair of the placement, skew estimated
# =====================================================================

source [file join [file dirname [info script]] skew_estimate.tcl]
add_skew_estimate $::env(CLOCK_SKEW_LIMIT)

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max
