# =====================================================================
# path_report.tcl : worst paths and output slacks of one corner
# =====================================================================

set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set spef    $::env(TIMING_SPEF)
set report  $::env(TIMING_REPORT)
set kit     $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM

# The kit's libraries time some arcs from output pins, which the timer
# passes by with a warning each.
suppress_message STA 1212

# One corner a session, with the kit releases that sign-off reads (the
# kit also holds a later SIMPLE RVT FF release). The cell libraries come
# first, because the macro views are in ns and the first library sets
# the units.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib*]
        if {[llength $found] != 1} {
            error "path_report: [llength $found] libraries of $group $flavour at $corner"
        }
        set library [lindex $found 0]

        # A clock gate held open would pass no rising edge, because the
        # kit's condition on its falling arc also disables the default
        # arc. Sign-off drops that condition, and so does this copy.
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

# The layout comes from the DEF, so that the macros are known as such
# and their clock pins stay out of the mean clock arrival that the port
# budgets count from.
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

# The SDC asks for clock arrivals before its set_load, and the timer
# keeps the reduced nets of that first request until the parasitics
# are read again.
read_spef $spef

# =====================================================================
# Worst paths
# =====================================================================

# Input pins split each stage into its wire and its cell delay. The
# derates of the SDC apply to both.
set channel [open $report w]
puts $channel "mode $mode corner $corner parasitics [file tail $spef]"
puts $channel [format "clk period %.1f ps" [get_property [get_clocks clk] period]]
puts $channel [format "worst setup slack %.1f ps" [worst_slack -max]]
puts $channel [format "worst hold slack %.1f ps" [worst_slack -min]]
close $channel

foreach {check delay} {setup max hold min} {
    set channel [open $report a]
    puts $channel "\n==== $check\n"
    close $channel
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report
}

# =====================================================================
# Outputs against a reference register
# =====================================================================

# The constraints as read give the reference register of each output.
# Slacks are those of the port, whatever path is worst there.
set constraints [file rootname $report]_read.sdc
write_sdc $constraints
set outputs {}
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_output_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
             $line -> clock pin port]} {
        dict set outputs $port [list $clock $pin]
    }
}
close $handle
if {![dict size $outputs]} {
    error "path_report: no output is timed against a reference register"
}

set channel [open $report a]
puts $channel "\n==== outputs\n"
set references {}
dict for {port reference} $outputs {
    lassign $reference clock pin
    if {[dict exists $references $clock $pin]} continue
    dict set references $clock $pin 1
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "path_report: no rising arrival of $clock at $pin: $text"
    }
    puts $channel "reference $clock $pin $early $late"
}
foreach port [lsort -dictionary [dict keys $outputs]] {
    lassign [dict get $outputs $port] clock pin
    set object [get_ports $port]
    puts $channel [format "output %s %s %s %s %s" $port $clock $pin \
                       [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel
