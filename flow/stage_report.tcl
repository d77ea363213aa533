# =====================================================================
# stage_report.tcl : setup and hold at the end of a stage
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(REPORT_STAGE)
set folder $::env(REPORT_DIR)
set count  1000
file mkdir $folder

dict set databases place 3_place
dict set databases cts   4_cts
dict set databases grt   5_1_grt
dict set databases final 6_final
dict set databases eco   6_final

# A metal-only change is the final stage of a variant of its own.
if {![dict exists $databases $stage]} {
    dict set databases $stage 6_final
}
set database [dict get $databases $stage]
load_design $database.odb $database.sdc

# =====================================================================
# Parasitics of the stage
# =====================================================================

# Placement and tree stages use the same estimates as the flow, with the
# clock wires priced on the tree's own layer. Placement is timed with the
# skew estimate of its repair.
switch $stage {
    place {
        source [file join [file dirname [info script]] skew_estimate.tcl]
        add_skew_estimate $::env(CLOCK_SKEW_LIMIT)
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
    }
    grt {
        if {![grt::have_routes]} {
            error "stage_report: $database.odb holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    default {
        # One extraction, read for each corner alone. Reading it once
        # for all corners left fast-corner hold a few ps off sign-off.
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $folder/$stage.spef
        foreach scene [sta::scenes] {
            read_spef -corner [$scene name] $folder/$stage.spef
        }
    }
}

if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# =====================================================================
# Endpoint tables
# =====================================================================

# One line per endpoint, worst first, slack in ps. The stage margins
# are drawn from these tables.
proc endpoint_table {file delay scene count} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path $paths {
        lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
    if {![llength $rows]} {
        error "stage_report: no $delay paths at the $scene corner"
    }

    set channel [open $file w]
    puts $channel [format "%-80s %10s" endpoint slack_ps]
    foreach row $rows {
        puts $channel [format "%-80s %10.2f" {*}$row]
    }
    close $channel
    return [llength $rows]
}

set setup_rows [endpoint_table $folder/${stage}_setup.txt max slow $count]
set hold_rows  [endpoint_table $folder/${stage}_hold.txt  min fast $count]

# =====================================================================
# Summary and worst paths
# =====================================================================

set summary [open $folder/${stage}.rpt w]
puts $summary "stage            $stage ($database)"
puts $summary [format "setup WNS slow   %.2f ps" [worst_slack -max -scene slow]]
puts $summary [format "setup TNS slow   %.2f ps" [total_negative_slack -max -scene slow]]
puts $summary [format "hold WNS fast    %.2f ps" [worst_slack -min -scene fast]]
puts $summary [format "hold TNS fast    %.2f ps" [total_negative_slack -min -scene fast]]
puts $summary "setup endpoints  $setup_rows in ${stage}_setup.txt"
puts $summary "hold endpoints   $hold_rows in ${stage}_hold.txt"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 2 >> $folder/${stage}.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 2 >> $folder/${stage}.rpt
