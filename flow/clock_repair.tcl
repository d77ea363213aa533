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
# Leaf nets of the register tree
# =====================================================================

# The nets below a root through buffers alone, so that a macro keeps
# the ungated clock that the RTL gives it. A leaf net drives registers.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {![is_clock_gate $inst] && [[$inst getMaster] isSequential]} {
                    incr registers
                }
            }
            if {$registers} { lappend leaves $net }
        }
        set nets $next
    }
    return $leaves
}

# =====================================================================
# Macro clock pins
# =====================================================================

# Each macro gets a clock buffer of its own beside its clock pins, fed
# from the parent of the leaf whose driver stands nearest, so that it is
# clocked about when the registers around it are. Joined straight onto a
# leaf, the 25 fF of each macro clock pin slowed that leaf's edges to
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
    foreach net [register_leaves $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getInst]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_repair: no register leaf under [$root getName] for $inst_name"
    }
    set parent [[[$best getInst] findITerm A] getNet]

    set name    "clkbuf_macro_$joined"
    set buffer  [odb::dbInst_create $block $macro_buffer $name]
    set net     [odb::dbNet_create $block "clknet_macro_$joined"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }
    # Beside the leaf driver, whose parent net already reaches there, so
    # that the buffer drives the long wire to the pins. Standing on the
    # macro pins, 61 um from the nearest leaf driver, and halfway, the
    # buffer's input edge reached 186 and 166 ps against the 160 ps data
    # limit, because one parent net feeds several macro buffers.
    lassign [centre [$best getInst]] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    incr joined
    puts [format "clock_repair: %s on %s from %s, leaf driver %.1f um away" $inst_name $name [$parent getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
