# =====================================================================
# metal_eco.tcl : spare cells rewired on the routed layout, metal only
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# =====================================================================
# Connections
# =====================================================================

# Each line of the list gives an instance, a pin and the net that the
# pin joins; a net that does not exist yet is made. The pin leaves its
# old net, which is routed again like the new one.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set kept {}
set file [open $::env(METAL_ECO_CONNECTIONS)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name pin net_name]} {
        error "metal_eco: line $number of $::env(METAL_ECO_CONNECTIONS) is not instance, pin and net"
    }

    # The database keeps the brackets of bus names escaped.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal_eco: line $number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: line $number: $name has no pin $pin" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        error "metal_eco: line $number: $name/$pin is a supply or clock pin"
    }

    # Spares and their tie nets are held against the repairs. The hold
    # is lifted for the edit alone and set again afterwards.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial]} { error "metal_eco: line $number: $name/$pin is on special net [$old getName]" }
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend kept $old
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    } elseif {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept $net
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts [format "metal_eco: %-40s %-3s %s -> %s" $name $pin \
        [expr {$old eq "NULL" ? "(open)" : [$old getName]}] $net_name]
}
close $file
if {[dict size $touched] == 0} { error "metal_eco: $::env(METAL_ECO_CONNECTIONS) lists no connection" }

foreach object $kept {
    $object setDoNotTouch 1
}

# =====================================================================
# Route
# =====================================================================

# Only the wires of the touched nets are removed. Their guides are made
# anew and the router fills them in around the wires that stay.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_eco: wires of [dict size $touched] nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$::env(METAL_ECO_ROUTE_ARGS)

check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
