# =====================================================================
# eco.tcl : repair on sign-off parasitics, incremental route
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# =====================================================================
# Sign-off parasitics
# =====================================================================

# Nets that the repair adds have no extracted parasitics, so placement
# estimates stand under the files for them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {scene corner} $::env(ECO_SPEF_CORNERS) {
    set file $::env(ECO_SPEF_DIR)/$corner.spef
    if {![file exists $file]} {
        error "eco: no sign-off parasitics for the $scene corner in $file"
    }
    read_spef -corner $scene $file
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =====================================================================
# Cells and nets before the repair
# =====================================================================

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wired [$net getName] [net_pins $net]
}

# =====================================================================
# Repair
# =====================================================================

remove_fillers
global_route -start_incremental

# Both modes hold scan_en and test_mode constant, so the tool leaves
# their buffer trees untimed, while sign-off still judges their slew
# (359 ps at SS against 320 on the scan_en tree in run 008). Their case
# analysis is lifted for the design repair and then set back to the
# functional value.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $test_ports

# Sign-off parasitics leave no estimate to cover, so the margins are
# those of the ECO alone. Setup moves keep the logic and its pins as
# they are, so that the changed nets stay few.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,vt_swap,buffer -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move. The rest stay where their wires are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# =====================================================================
# Touched nets
# =====================================================================

# A net keeps its wires only if it joins the same pins as before and
# none of its cells moved or changed.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $name 1
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $wired [$net getName]] || [dict get $wired [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed] cells new or changed, wires of $rerouted nets removed"

# =====================================================================
# Route
# =====================================================================

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
