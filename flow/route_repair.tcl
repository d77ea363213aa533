# =====================================================================
# route_repair.tcl : repair on global-route parasitics
# =====================================================================

# Run in place of the flow's own repair after global routing, which may
# give slack back for area. Cells keep the sizes and buffers that the
# placement gave them, so that what placement met still holds here.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -skip_size_down
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The guides are written again, after the repair's routes.
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
