# =====================================================================
# list_clocks.tcl : clock arrival at the sorter's slots and blocks
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(LIST_CLOCKS_STAGE).odb $::env(LIST_CLOCKS_STAGE).sdc
set_propagated_clock [all_clocks]

# An extracted layout is read with its parasitics for each corner, a
# stage before routing with the flow's estimates.
if {[info exists ::env(LIST_CLOCKS_SPEF)]} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(LIST_CLOCKS_SPEF)
    }
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Register groups behind their own clock gate, in the list's order
set groups {}
for {set k 0} {$k < 4} {incr k} {
    lappend groups "group_slot_$k" "u_sorter.g_group_slot\\\[$k\\\].slot_entry*"
}
set block 0
while {[llength [get_cells -quiet "u_sorter.g_list_block\\\[$block\\\].block_*"]]} {
    lappend groups "list_block_$block" "u_sorter.g_list_block\\\[$block\\\].block_*"
    incr block
}
if {$block == 0} {
    error "list_clocks: no list block registers found"
}

# Latest arrival at the slow corner and earliest at the fast one
set channel [open $::env(LIST_CLOCKS_REPORT) w]
puts $channel [format "%-14s %6s %9s %9s %9s %9s %9s %9s" group flops slow_min slow_mean slow_max fast_min fast_mean fast_max]
foreach {name pattern} $groups {
    set slow {}
    set fast {}
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input && is_clock"] {
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
    }
    if {![llength $slow]} {
        error "list_clocks: $name has no clock pins"
    }
    set count [llength $slow]
    puts $channel [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $count \
        [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / $count}] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / $count}] [tcl::mathfunc::max {*}$fast]]
}
close $channel
