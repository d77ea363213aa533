# =====================================================================
# unit_picture.tcl : layout picture with cells coloured by unit
# =====================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Highlights are drawn only by the GUI, which runs offscreen here.
if {![gui::enabled]} {
    error "unit_picture: highlights need openroad -gui"
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# =====================================================================
# Units
# =====================================================================

# One highlight group each, with the colour that the group is drawn in.
# Neighbours differ in hue. The legend writes the dark colours lighter
# so that they stay legible on black.
set units {
    u_ingress         0 green          "ingress"
    u_sequencer       6 "dark magenta" "sequencer"
    u_expander        2 cyan           "expander"
    u_merge           3 magenta        "merge"
    u_sorter          4 red            "sorter"
    u_traceback       7 blue           "traceback"
    u_ring_node       1 yellow         "ring node"
    reset_sync        5 "dark green"   "reset synchronizers"
}
set label_colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff2020 5 #00b000 6 #c000c0 7 #5080ff}
set group_of [dict create]
foreach {top group colour title} $units {
    dict set group_of $top $group
}

proc unit_of {name} {
    if {[regexp {^u_(core|ring)_reset_sync\.} $name]} {
        return reset_sync
    }
    if {[regexp {^(u_[a-z_]+?)\.} $name -> top]} {
        return $top
    }
    return ""
}

# =====================================================================
# Cells without a unit name
# =====================================================================

# Synthesis names registers, clock gates and macros after their unit but
# numbers the logic between them. Each such cell takes the unit of the
# nearest named cell, counted in nets passed, over signal nets of at most
# 16 pins, so that the reset, scan enable and clock trees join nothing.
set max_pins 16
set unit [dict create]
set queue {}
set named 0
foreach inst [$block getInsts] {
    set top [unit_of [$inst getName]]
    if {[dict exists $group_of $top]} {
        dict set unit $inst $top
        lappend queue $inst
        incr named
    }
}

set position 0
while {$position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    set top [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_pins} {
            continue
        }
        foreach pin $pins {
            set other [$pin getInst]
            if {![dict exists $unit $other]} {
                dict set unit $other $top
                lappend queue $other
            }
        }
    }
}

# =====================================================================
# Highlights and labels
# =====================================================================

set counts [dict create]
dict for {inst top} $unit {
    gui::highlight_inst [$inst getName] [dict get $group_of $top]
    dict incr counts $top
}

set left_out 0
foreach inst [$block getInsts] {
    if {[dict exists $unit $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            incr left_out
            break
        }
    }
}

# Each macro carries its role and index, such as posterior 0 or bank a 2,
# with the index on a line of its own to fit the narrow banks.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set parts [split [string map {\\ {}} [$inst getName]] .]
    set role [string map {_ { }} [regsub {^u_} [lindex $parts end-1] {}]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    if {[regexp {\[(\d+)\]} [join $parts .] -> index]} {
        gui::add_label $x [expr {$y + 2.5}] $role center white 8
        gui::add_label $x [expr {$y - 2.5}] $index center white 8
    } else {
        gui::add_label $x $y $role center white 8
    }
}

# The reset synchronizers are six flops, too small to see, so a label
# marks the first cell of each.
foreach name {u_core_reset_sync u_ring_reset_sync} {
    foreach inst [$block getInsts] {
        if {[string match $name.* [$inst getName]]} {
            set box [$inst getBBox]
            gui::add_label [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}] \
                "< [string map {u_ {} _ { }} $name]" "left center" white 9
            break
        }
    }
}

# =====================================================================
# Spare islands
# =====================================================================

# The islands take no unit. A white cross marks the middle of each.
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+?)_(tie_one|tie_zero|[a-z0-9]+)$} [$inst getName] -> island]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $islands $island]} {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    lassign [dict get $islands $island] x_low y_low x_high y_high cells
    dict set islands $island [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}] [incr cells]]
}
set spare_cells 0
dict for {island box} $islands {
    lassign $box x_low y_low x_high y_high cells
    gui::add_label [expr {($x_low + $x_high) / 2.0 / $scale}] [expr {($y_low + $y_high) / 2.0 / $scale}] \
        "x" center white 10
    incr spare_cells $cells
}

# =====================================================================
# Legend and picture
# =====================================================================

set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($scale)}]
set die_top   [expr {[$die yMax] / double($scale)}]
set margin    64.0
set row       [expr {$die_top - 6}]
set caption [open $::env(LAYOUT_CAPTION) w]
puts $caption "Written by flow/unit_picture.tcl: [file tail $::env(LAYOUT_PNG)] from [file tail $::env(LAYOUT_DEF)]"
puts $caption "The cells are coloured by unit, and routing and supply nets are left out. Macros are outlined"
puts $caption "and labelled by role. Registers, clock gates and macros carry their unit in their names, and"
puts $caption "each numbered logic cell takes the unit of the nearest named cell over signal nets of at most"
puts $caption "$max_pins pins. The counts include both."
puts $caption ""
puts $caption [format "%-20s %-13s %8s" unit colour cells]
foreach {top group colour title} $units {
    set count [expr {[dict exists $counts $top] ? [dict get $counts $top] : 0}]
    gui::add_label [expr {$die_right + 4}] $row "$title ($count)" "left center" [dict get $label_colours $group] 11
    set row [expr {$row - 7}]
    puts $caption [format "%-20s %-13s %8d" $title $colour $count]
}
gui::add_label [expr {$die_right + 4}] $row "x spare island ([dict size $islands])" "left center" white 11
puts $caption [format "%-20s %-13s %8d" "spare cells" "white x" $spare_cells]
puts $caption ""
puts $caption "$named named cells, [expr {[dict size $unit] - $named}] numbered cells given a unit, $left_out connected cells left out."
puts $caption "[dict size $islands] spare islands of $spare_cells cells, each marked by a white cross at its middle."
close $caption
puts "unit picture: $named named cells, [dict size $unit] coloured, $left_out connected cells left out"

save_image -area [list 0 0 [expr {$die_right + $margin}] $die_top] -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} $::env(LAYOUT_PNG)
