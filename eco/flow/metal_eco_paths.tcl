# =====================================================================
# metal_eco_paths.tcl : slack and clock arrival at a change's pins
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The grade's own period, from the project's constraints
read_sdc $::env(METAL_ECO_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction of each corner where given, else the finish's
foreach scene [sta::scenes] {
    set corner [$scene name]
    set file $::env(METAL_ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    if {![file exists $file]} {
        error "metal_eco_paths: no parasitics for the $corner corner in $file"
    }
    read_spef -corner $corner $file
}

set report [open $::env(METAL_ECO_PATHS_REPORT) w]
puts $report "# clk period $::env(CLK_PERIOD_PS) ps, setup at the slow corner, hold at the fast one"

# =====================================================================
# Pins of the change
# =====================================================================

# The list holds "endpoint NAME" and "clock NAME" lines. An input pin of
# a flop ends its paths; any other pin, a flop's output too, is timed
# through.
proc pin_of {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        error "metal_eco_paths: no pin $name"
    }
    return $pin
}

proc worst_slack {pin check} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" \
        && [string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
        set paths [find_timing_paths -to $pin -path_delay $check]
    } else {
        set paths [find_timing_paths -through $pin -path_delay $check]
    }
    if {![llength $paths]} {
        return "untimed"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set lines {}
set list [open $::env(METAL_ECO_PINS)]
while {[gets $list line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend lines $line }
}
close $list

puts $report [format "%-52s %12s %12s" endpoint setup_ps hold_ps]
foreach line $lines {
    lassign $line kind name
    if {$kind ne "endpoint"} continue
    set pin [pin_of $name]
    puts $report [format "%-52s %12s %12s" $name [worst_slack $pin max] [worst_slack $pin min]]
}

puts $report ""
puts $report [format "%-52s %12s %12s" "clock pin" slow_late_ps fast_early_ps]
foreach line $lines {
    lassign $line kind name
    if {$kind ne "clock"} continue
    set pin [pin_of $name]
    puts $report [format "%-52s %12.1f %12.1f" $name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
