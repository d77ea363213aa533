# =====================================================================
# views.tcl : timing view, abstract and constraints of one session
# =====================================================================

set design  $::env(DESIGN_NAME)
set folder  $::env(VIEW_DIR)
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set task    $::env(VIEW_TASK)

# The func views keep the names that a parent already reads.
if {$mode eq "func"} {
    set view ${design}_$corner
} else {
    set view ${design}_${mode}_$corner
}

# One corner a session. With both corners loaded the fast view took the
# slow corner's clock-to-output, which hides hold at the parent.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# =====================================================================
# Parasitics and constraints
# =====================================================================

# Sign-off's extraction of the ECO layout, by the corner that the flow
# settings pair with this one.
set extraction [dict get $::env(ECO_SPEF_CORNERS) $corner]
set spef $folder/${design}_$extraction.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The SDC asks for clock arrivals before its set_load, and the timer
# keeps the reduced nets of that first request until the parasitics
# are read again.
read_spef $spef

if {$task eq "constraints"} {
    write_sdc $::env(VIEW_SDC_OUT)
    exit
}

# =====================================================================
# Port timing
# =====================================================================

report_worst_slack -max
report_worst_slack -min

# The constraints as read, whose reference registers give the clock
# arrival that every port budget counts from.
set constraints $folder/timing/${view}_model.sdc
write_sdc $constraints

set references {}
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $handle

set report [open $folder/timing/${view}_ports.txt w]
puts $report "# $design port timing, corner $corner ($extraction), mode $mode, ps"
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        sta::with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin: $text"
        }
        puts $report "reference $clock $pin $early $late"
    }
}
foreach port [get_ports *] {
    puts $report [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
                      [get_property $port slack_max] [get_property $port slack_min]]
}
close $report

# =====================================================================
# Timing model and abstract
# =====================================================================

write_timing_model -library_name $view $folder/$view.lib

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
