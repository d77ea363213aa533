# =====================================================================
# extract_routed.tcl : routed wires, extraction and placement lengths
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set folder $::env(RC_DIR)
file mkdir $folder

# Placement estimate at one unit per um
# Each net's estimate then reads as its Steiner length, against which
# the placement values are fitted. It runs ahead of the extraction, so
# that no extraction rules are in force for it.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $folder/steiner.spef

# Routed wires and their extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/routed.spef
write_def $folder/routed.def
