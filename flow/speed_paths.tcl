# =====================================================================
# speed_paths.tcl : failing paths and sorter pair slacks, one corner
# =====================================================================

set corner   $::env(TIMING_CORNER)
set check    $::env(TIMING_CHECK)
set spef     $::env(TIMING_SPEF)
set report   $::env(TIMING_REPORT)
set kit      $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $kit/lib/NLDM

suppress_message STA 1212

# Libraries as in flow/path_report.tcl, with the clock gate's falling arc
# freed of the condition that sign-off drops too.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib*]
        if {[llength $found] != 1} {
            error "speed_paths: [llength $found] libraries of $group $flavour at $corner"
        }
        set library [lindex $found 0]
        if {$group eq "SEQ"} {
            set handle [open $library]
            set text [read $handle]
            close $handle
            set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$mended > 0} {
                set library [file rootname $report]_[file tail $library]
                set handle [open $library w]
                puts -nonewline $handle $text
                close $handle
            }
        }
        read_liberty $library
    }
}
read_liberty $kit_lib/fakeram_256x128.lib
read_liberty $kit_lib/fakeregfile_128x64.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_def $::env(TIMING_DEF)

# =====================================================================
# Parasitics and constraints
# =====================================================================

read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC's clock-arrival helper reduces the nets before set_load, so the
# parasitics are read again.
read_spef $spef

set delay [expr {$check eq "setup" ? "max" : "min"}]
set channel [open $report w]
puts $channel "mode func corner $corner check $check period $::env(CLK_PERIOD_PS) parasitics $spef layout $::env(TIMING_DEF)"
puts $channel [format "worst %s slack %.1f ps" $check [expr {[sta::worst_slack_cmd $delay] * 1e12}]]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc name {object} { string map {\\ {}} [get_full_name $object] }

# =====================================================================
# Failing endpoints
# =====================================================================

# Every endpoint below zero with its worst start, to hold against
# sign-off's own list.
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
    puts $channel "failing [ps [$end slack]] [name [$end pin]] [name [get_property $end startpoint]]"
}
puts $channel "failing_count [llength $ends]"

# Cells whose output is on a failing path, with their worst slack
if {$check eq "setup"} {
    foreach cell [sta::network_leaf_instances] {
        if {[$cell liberty_cell] eq "NULL"} continue
        set worst ""
        set iterator [$cell pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[sta::pin_direction $pin] ne "output"} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        $iterator finish
        if {$worst ne "" && $worst < 0} {
            puts $channel "critical [format %.1f $worst] [name $cell] [get_property $cell ref_name]"
        }
    }
}

# =====================================================================
# Sorter registers by group
# =====================================================================

set sources {}
foreach cell [all_registers -cells] {
    set label [name $cell]
    if {[regexp {^u_sorter\.g_group_slot\[(\d+)\]\.} $label -> slot]} {
        dict lappend sources slot$slot $cell
    } elseif {[regexp {^u_sorter\.group_valid\[} $label]} {
        dict lappend sources valid $cell
    } elseif {[regexp {^u_sorter\.g_list_block\[(\d+)\]\.block_} $label -> block]} {
        dict lappend sources block$block $cell
    }
}
dict for {source cells} $sources {
    puts $channel "source $source [llength $cells]"
}

# Everything else that reaches the list: other registers and the inputs
set listed {}
dict for {source cells} $sources {
    foreach cell $cells { dict set listed $cell 1 }
}
set outside {}
foreach cell [all_registers -cells] {
    if {![dict exists $listed $cell]} { lappend outside $cell }
}
set blocks {}
dict for {source cells} $sources {
    if {[string match block* $source]} { lappend blocks {*}$cells }
}
puts $channel "source outside [llength $outside]"

# =====================================================================
# Slack of every endpoint that each sorter group reaches
# =====================================================================

dict for {source cells} $sources {
    set ends [find_timing_paths -from $cells -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $channel "reach $source [ps [$end slack]] [name [$end pin]]"
    }
}
set ends [find_timing_paths -from [concat $outside [all_inputs -no_clocks]] -to $blocks -path_delay $delay \
              -group_path_count 10000000 -endpoint_path_count 1]
foreach end $ends {
    puts $channel "reach outside [ps [$end slack]] [name [$end pin]]"
}
close $channel

# =====================================================================
# Worst path of each named endpoint
# =====================================================================

# The endpoint file holds one "label pin" line each. Input pins split each
# stage into its wire and its cell delay.
if {[info exists ::env(TIMING_ENDPOINTS)]} {
    set handle [open $::env(TIMING_ENDPOINTS)]
    set lines [split [string trim [read $handle]] \n]
    close $handle

    # Names are looked up without the DEF's escapes, which a pattern
    # would take for wildcards.
    set pins {}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        dict set pins [name $pin] $pin
    }
    foreach line $lines {
        lassign $line label pin

        # A clock gate's enable is no register data pin
        if {![dict exists $pins $pin]} {
            set owner [file dirname $pin]
            foreach cell [sta::network_leaf_instances] {
                if {[name $cell] ne $owner} continue
                set iterator [$cell pin_iterator]
                while {[$iterator has_next]} {
                    set other [$iterator next]
                    dict set pins [name $other] $other
                }
                $iterator finish
            }
        }
        if {![dict exists $pins $pin]} {
            error "speed_paths: endpoint $pin of $label is in the layout neither as a pin nor as an output"
        }
        set found [dict get $pins $pin]
        set channel [open $report a]
        puts $channel "\n==== path $label\n"
        close $channel
        report_checks -path_delay $delay -to $found -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report
    }
}

set channel [open $report a]
puts $channel "\n==== end"
close $channel
