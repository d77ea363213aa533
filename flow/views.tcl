# =====================================================================
# views.tcl : timing view of one corner, and the abstract
# =====================================================================

# One corner a session. With both corners loaded the fast view took the
# slow corner's clock-to-output, which hides hold at the parent.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $folder/${design}_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
