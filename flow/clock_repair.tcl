# =====================================================================
# clock_repair.tcl : macros onto the tree, timing repair
# =====================================================================

set block [ord::get_db_block]

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =====================================================================
# Inputs of the ungated tree
# =====================================================================

# The buffer and clock gate inputs below a root through buffers alone,
# so that a macro keeps the ungated clock that the RTL gives it. Macro
# buffers made here are left out, so that no macro hangs on another.
proc tree_inputs {root} {
    set inputs {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[string match clkbuf_macro_* [$inst getName]]} continue
                if {[is_buffer $inst]} {
                    lappend inputs $iterm
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[is_clock_gate $inst]} {
                    lappend inputs $iterm
                }
            }
        }
        set nets $next
    }
    return $inputs
}

# =====================================================================
# Macro clock pins
# =====================================================================

# Each macro gets a clock buffer of its own, fed from the nearest buffer
# or clock gate input of the ungated tree and placed beside it, so that
# no tree net carries more than a few macro buffers. Hung instead on the
# parent of the nearest register leaf, nine macro buffers shared one net
# that reached 90 um to the posterior macros, and their clocks came 24
# to 51 ps after the registers that write them at FF (run 019), where
# their 50 ps input hold already wants them early. Joined straight onto
# a leaf, the 25 fF of each macro clock pin slowed that leaf's edges to
# 126 ps at the typical corner.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set pins_of [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict lappend pins_of $inst_name [list $pin_name $root_name]
}

set joined 0
dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    set box  [[$inst findITerm [lindex $pins 0 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach input [tree_inputs $root] {
        lassign [centre [$input getInst]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $input
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_repair: no ungated tree input under [$root getName] for $inst_name"
    }
    set parent [$best getNet]

    set name    "clkbuf_macro_$joined"
    set buffer  [odb::dbInst_create $block $macro_buffer $name]
    set net     [odb::dbNet_create $block "clknet_macro_$joined"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }

    # Beside the tree input, whose net already reaches there, so that
    # the buffer drives the wire to the pins. Standing on the macro pins
    # 61 um from the nearest leaf driver, the buffer's input edge reached
    # 186 ps against the 160 ps data limit.
    lassign [centre [$best getInst]] tap_x tap_y
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    incr joined
    puts [format "clock_repair: %s on %s from %s at %s, %.1f um away" $inst_name $name [$parent getName] \
        [[$best getInst] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
if {!$joined} {
    error "clock_repair: no macro clock pins were taken off before the tree"
}

# The new buffers stand where they were put until they are legalized.
detailed_placement

# =====================================================================
# Constraints with the tree
# =====================================================================

# Port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# =====================================================================
# Timing repair
# =====================================================================

# Cells keep the sizes and buffers that the placement gave them, so that
# what placement met still holds after the tree, and the repair mends
# what fails. Repairs that gave slack back for area took up to 109 ps
# from paths into the merge lanes between placement and the tree.
repair_timing_helper -skip_size_down

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
