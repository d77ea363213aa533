# =====================================================================
# skew_estimate.tcl : tree skew as setup uncertainty on ideal clocks
# =====================================================================

# Clocks are still ideal at placement, while the tree may deliver a
# register up to its builder's skew limit later than the register that
# launches into it. That skew joins the setup uncertainty of the session
# that calls this, so that placement is repaired and judged against what
# the tree takes.
proc add_skew_estimate {skew} {
    set file [file join $::env(OBJECTS_DIR) place_constraints.sdc]
    write_sdc $file
    set found 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (.*)$} $line -> value clocks]} {
            eval set_clock_uncertainty -setup [expr {$value + $skew}] $clocks
            incr found
        }
    }
    close $channel
    if {!$found} {
        error "skew_estimate: the constraints set no setup uncertainty"
    }
    puts "skew_estimate: $skew ps of skew added to $found setup uncertainties"
}
