# =====================================================================
# place_repair.tcl : setup repair of the placement, skew estimated
# =====================================================================

source [file join [file dirname [info script]] skew_estimate.tcl]
add_skew_estimate $::env(CLOCK_SKEW_LIMIT)

# Every input port gets back a buffer that global placement took out.
# The timing-driven repair there removed the one on rst_n, whose path has
# a delay bound alone, and sign-off wants a buffer at each port.
set block       [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Buffers and the delay cells that repairs size them to.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set added 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net  [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} continue
    if {[$net getSigType] ni {SIGNAL RESET}} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$added"]
    set inner  [odb::dbNet_create $block "port_buffer_net_$added"]
    incr added
    foreach iterm $loads {
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "place_repair: buffer added on $name"
}

# The repair keeps the port buffers.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend port_buffers [get_cells [$inst getName]]
        }
    }
}
puts "place_repair: [llength $port_buffers] port buffers kept"
set_dont_touch $port_buffers

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max

unset_dont_touch $port_buffers
