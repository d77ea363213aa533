# =====================================================================
# path_delays.tcl : worst setup paths, extracted or estimated
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set folder $::env(RC_DIR)
set mode   $::env(RC_PARASITICS)
set count  1000
file mkdir $folder

# =====================================================================
# Parasitics
# =====================================================================

# The estimate runs on the global routes that the routed database keeps,
# so both sides time the same netlist and placement.
switch $mode {
    extracted {
        # Extraction takes the via resistance in force, which loading set
        # from the flow's table. The kit's values, which sign-off extracts
        # with, are set first, so that the extracted side never follows a
        # table under test.
        source $::env(PLATFORM_DIR)/setRC.tcl
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $folder/paths.spef
        foreach scene [sta::scenes] {
            read_spef -corner [$scene name] $folder/paths.spef
        }
    }
    estimated {
        source $::env(RC_TABLE)
        if {![grt::have_routes]} {
            error "path_delays: 6_final.odb holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    default {
        error "path_delays: RC_PARASITICS must be extracted or estimated, not $mode"
    }
}

# =====================================================================
# Path delay
# =====================================================================

# Delay runs from the launching clock pin, or from an input port, to the
# endpoint, in ps. The clock tree is left out of it, and its share shows
# in the slack difference instead.
proc path_delay {path_end} {
    set points [get_property $path_end points]
    set first  [lindex $points 0]
    set start  [$first pin]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    if {[get_property $start is_port]} {
        return [expr {$arrival - [$first arrival] * 1e12}]
    }
    set clock_pins {}
    foreach edge [get_timing_edges -to $start] {
        set from [$edge from_pin]
        if {[get_property $from is_register_clock]} {
            lappend clock_pins $from
        }
    }
    if {[llength $clock_pins] != 1} {
        error "path_delays: no single clock pin drives [get_full_name $start]"
    }
    set launch_edge [lindex [$first tag] 4]
    set property [expr {$launch_edge eq "^" ? "arrival_max_rise" : "arrival_max_fall"}]
    return [expr {$arrival - [get_property [lindex $clock_pins 0] $property]}]
}

proc path_pins {path_end} {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_full_name [$point pin]] [$point edge]
    }
    return $pins
}

proc object_of {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

proc edge_word {edge} {
    return [expr {$edge eq "^" ? "rise" : "fall"}]
}

# =====================================================================
# Worst paths
# =====================================================================

# Extracted: the 1,000 worst setup endpoints at the slow corner, one path
# each, with their pins and edges. Estimated: the same pins and edges
# timed again, so that each line compares one path.
switch $mode {
    extracted {
        set path_ends [find_timing_paths -path_delay max -scenes slow \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        foreach path_end $path_ends {
            lappend rows [list [expr {[$path_end slack] * 1e12}] [path_delay $path_end] [path_pins $path_end]]
        }
        set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
        set channel [open $folder/paths_extracted.txt w]
        set index 0
        foreach row $rows {
            lassign $row slack delay pins
            puts $channel [format "%d %.3f %.3f %s" $index $slack $delay [join $pins " "]]
            incr index
        }
        close $channel
    }
    estimated {
        set input [open $folder/paths_extracted.txt]
        set channel [open $folder/paths_estimated.txt w]
        while {[gets $input line] >= 0} {
            set index [lindex $line 0]
            set pins  [lrange $line 3 end]
            set last  [expr {[llength $pins] - 2}]
            set arguments [list -[edge_word [lindex $pins 1]]_from [object_of [lindex $pins 0]]]
            for {set position 2} {$position < $last} {incr position 2} {
                lappend arguments -[edge_word [lindex $pins $position+1]]_through \
                    [object_of [lindex $pins $position]]
            }
            lappend arguments -[edge_word [lindex $pins $last+1]]_to [object_of [lindex $pins $last]]
            # The same pins can also be passed through an inner pin of a cell
            # (a full adder's CON on the way to SN). Where the worst path
            # takes such a detour, the exact path is looked up among more.
            set match {}
            foreach depth {1 50} {
                set found [find_timing_paths -path_delay max -scenes slow {*}$arguments \
                    -group_path_count $depth -endpoint_path_count $depth]
                foreach path_end $found {
                    if {[join [path_pins $path_end] " "] eq [join $pins " "]} {
                        set match $path_end
                        break
                    }
                }
                if {$match ne ""} {
                    break
                }
            }
            if {$match eq ""} {
                puts $channel "$index missing"
                continue
            }
            puts $channel [format "%d %.3f %.3f %s" $index [expr {[$match slack] * 1e12}] \
                [path_delay $match] [join [path_pins $match] " "]]
        }
        close $input
        close $channel
    }
}
