# =====================================================================
# hold_buffers.tcl : hold buffers and macro pin timing, one corner
# =====================================================================

set corner  $::env(HOLD_CORNER)
set report  $::env(HOLD_REPORT)
set kit     $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM

suppress_message STA 1212

# Cell libraries first, because the macro views are in ns and the first
# library sets the units. The flow reads the same macro views at both of
# its corners.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib*]
        if {[llength $found] != 1} {
            error "hold_buffers: [llength $found] libraries of $group $flavour at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $kit_lib/fakeram_256x128.lib
read_liberty $kit_lib/fakeregfile_128x64.lib

# =====================================================================
# Layout, parasitics and constraints
# =====================================================================

# A final layout comes as DEF with extracted parasitics. A stage of the
# flow comes as its own database, timed with the flow's estimates for
# that stage, because only the layout tool reads it.
set ::clock_tree_built 1
if {[info exists ::env(HOLD_DEF)]} {
    set layout $::env(HOLD_DEF)
    set spef   $::env(HOLD_SPEF)
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    read_lef $kit/lef/fakeregfile_128x64.lef
    read_def $layout
    read_spef $spef
    read_sdc $::env(HOLD_SDC)
    set_propagated_clock [all_clocks]

    # The SDC asks for clock arrivals before its set_load, and the timer
    # keeps the reduced nets of that first request until the parasitics
    # are read again.
    read_spef $spef
    set source [file tail $spef]
} else {
    set layout $::env(HOLD_DB)
    read_db $layout
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    read_sdc $::env(HOLD_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -$::env(HOLD_ESTIMATE)
    set source $::env(HOLD_ESTIMATE)
}

set channel [open $report w]
puts $channel [join [list layout $layout $corner $source $::env(CLK_PERIOD_PS)] \t]
puts $channel [join [list worst [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]] \t]

# =====================================================================
# Hold buffer chains
# =====================================================================

set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc plain {name} {
    string map {\\ {}} $name
}

# Brackets of instance names are escaped for the timer's patterns, but
# a bus pin keeps its index as it is.
proc pattern {name} {
    set name [plain $name]
    set cut [string last / $name]
    if {$cut < 0} {
        return [string map {[ \\[ ] \\]} $name]
    }
    return [string map {[ \\[ ] \\]} [string range $name 0 $cut-1]][string range $name $cut end]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Every hold buffer is written with the pins that its chain ends on,
# that is the first loads below it that are not hold buffers.
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { lappend holds $inst }
}
if {![llength $holds]} {
    error "hold_buffers: the layout has no hold buffers"
}

set terminals {}
foreach inst $holds {
    set ends {}
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[is_hold $load]} {
                    lappend next [output_net $load]
                    continue
                }
                set name [plain [$load getName]]/[[$iterm getMTerm] getName]
                lappend ends $name
                dict set terminals $name [expr {[$master isSequential] || [$master isBlock] ? "end" : "gate"}]
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
                dict set terminals [$bterm getName] port
            }
        }
        set nets $next
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set head [expr {$driver eq "NULL" || ![is_hold [$driver getInst]]}]
    puts $channel [join [list buffer [$inst getName] [[$inst getMaster] getName] $head [join [lsort -unique $ends] " "]] \t]
}

# A chain that ends on a gate serves the endpoint of the worst hold path
# through that gate's input.
set endpoints {}
dict for {name kind} $terminals {
    if {$kind ne "gate"} {
        set endpoint $name
    } else {
        set end [lindex [sta::find_timing_paths -path_delay min -through [get_pins [pattern $name]]] 0]
        set endpoint [expr {$end eq "" ? "none" : [get_full_name [$end pin]]}]
    }
    puts $channel [join [list terminal $name $kind $endpoint] \t]
    if {$endpoint ne "none"} { dict set endpoints $endpoint 1 }
}

# =====================================================================
# Macro pins
# =====================================================================

set macro_insts {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
        lappend macros [pattern [$inst getName]]
    }
}

proc arrivals {pin} {
    list [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]] \
        [format %.2f [get_property $pin slew_max_rise]]
}

foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            puts $channel [join [list macro_clock [get_full_name $pin] {*}[arrivals $pin]] \t]
        } else {
            dict set endpoints [get_full_name $pin] 1
        }
    }
}

# The clock buffers above each macro, root first, with the arrivals at
# each buffer's input and output.
foreach inst $macro_insts {
    set clock_net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set clock_net [$iterm getNet]
            break
        }
    }
    set taps {}
    while {$clock_net ne "" && [set driver [$clock_net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} break
        set name [plain [$buffer getName]]
        set taps [linsert $taps 0 [join [list $name [$clock_net getName] {*}[arrivals [get_pins [pattern $name]/A]] \
                                              {*}[arrivals [get_pins [pattern $name]/Y]]] ,]]
        set clock_net [$input getNet]
    }
    puts $channel [join [list macro_taps [plain [$inst getName]] {*}$taps] \t]
}

# Inputs of the ungated tree that could feed a macro's clock buffer
# instead: buffer and clock gate inputs below the root through buffers
# alone, leaving out the macro buffers themselves. The three nearest to
# each macro's clock pin are written.
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match clkbuf_macro_* [$load getName]]} continue
            if {[string match BUF* $master]} {
                lappend candidates $iterm
                lappend next [output_net $load]
            } elseif {[string match ICG* $master]} {
                lappend candidates $iterm
            }
        }
    }
    set nets $next
}

set micron [$block getDbUnitsPerMicron]
foreach inst $macro_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} break
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach candidate $candidates {
        set box [$candidate getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($micron)}]
        lappend ranked [list $distance $candidate]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        lassign $entry distance candidate
        set name [plain [[$candidate getInst] getName]]/[[$candidate getMTerm] getName]
        puts $channel [join [list tap [plain [$inst getName]] $name [[$candidate getNet] getName] \
            [format %.1f $distance] {*}[arrivals [get_pins [pattern $name]]]] \t]
    }
}

# =====================================================================
# Worst hold path of each endpoint
# =====================================================================

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc clock_arrival {pin role} {
    if {[$pin is_top_level_port]} { return "" }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"]
    if {![llength $clock_pins]} { return "" }
    format %.2f [get_property [lindex $clock_pins 0] arrival_${role}_rise]
}

# The padding of a path is the delay from the input of its first hold
# buffer to its endpoint.
foreach name [dict keys $endpoints] {
    set target [get_pins -quiet [pattern $name]]
    if {$target eq ""} { set target [get_ports $name] }
    set end [lindex [sta::find_timing_paths -path_delay min -to $target] 0]
    if {$end eq ""} {
        puts $channel [join [list path $name unconstrained] \t]
        continue
    }
    set first ""
    set buffers 0
    foreach point [get_property $end points] {
        if {[regexp {^hold[0-9]+/(A|Y)$} [get_full_name [get_property $point pin]] -> side]} {
            if {$first eq ""} { set first [get_property $point arrival] }
            if {$side eq "Y"} { incr buffers }
        }
    }
    set arrival [ps [$end data_arrival_time]]
    set padding [expr {$first eq "" ? 0.0 : $arrival - $first}]
    set start [get_property $end startpoint]
    set capture_pin [get_property $end endpoint_clock_pin]
    set fields [list path $name [get_full_name $start] [ps [$end slack]] $arrival [ps [$end data_required_time]] \
                    [ps [$end margin]] $buffers [format %.2f $padding]]

    # Later searches free the path, so it is read out first.
    set slack_max [get_property $target slack_max]
    set capture [expr {$capture_pin eq "NULL" || $capture_pin eq "" ? "" : [format %.2f [get_property $capture_pin arrival_max_rise]]}]
    lappend fields [clock_arrival $start min] $capture [expr {$slack_max eq "INF" ? "" : [format %.2f $slack_max]}]
    puts $channel [join $fields \t]
}

# =====================================================================
# Macro read paths
# =====================================================================

# Setup at each macro output, with the capture register of its worst
# path and that register's clock arrival.
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        set end [lindex [sta::find_timing_paths -path_delay max -through $pin] 0]
        if {$end eq ""} {
            puts $channel [join [list read [get_full_name $pin] unconstrained] \t]
            continue
        }
        set fields [list read [get_full_name $pin] [get_full_name [$end pin]] [ps [$end slack]] [ps [$end data_arrival_time]]]
        set capture [$end pin]
        set slack_min [get_property $pin slack_min]
        lappend fields [clock_arrival $pin max] [clock_arrival $capture min] \
            [expr {$slack_min eq "INF" ? "" : [format %.2f $slack_min]}]
        puts $channel [join $fields \t]
    }
}

close $channel
