# =====================================================================
# extract_routed.tcl : routed wires, extraction and estimate lengths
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

# Global-route estimate, one layer or cut layer at a time
# With one unit on a single layer and zero elsewhere, each net's
# capacitance reads as its global-route length on that layer, and with
# one unit on a single via its resistance reads as the cuts there. The
# table is fitted to these, because they are what it prices.
set route_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set route_vias   {V1 V2 V3 V4 V5 V6 V7 V8}

proc clear_layer_rc {} {
    foreach layer $::route_layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach via $::route_vias {
        set_layer_rc -via $via -resistance 0
    }
}

foreach layer [lrange $route_layers 1 6] {
    clear_layer_rc
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $folder/route_$layer.spef
}
foreach via [lrange $route_vias 0 5] {
    clear_layer_rc
    set_layer_rc -via $via -resistance 1
    estimate_parasitics -global_routing -spef_file $folder/route_$via.spef
}

# Routed wires and their extraction
# Extraction takes the via resistance in force. The kit's values, which
# sign-off extracts with, replace the unit values above, so that the fit
# never feeds on a table of its own.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/routed.spef
write_def $folder/routed.def
