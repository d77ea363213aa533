# =====================================================================
# spares.tcl : spare cell islands, fixed before the clock tree
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_bare.odb 2_floorplan.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# =====================================================================
# Island contents
# =====================================================================

# Kind, master and the tie that holds its inputs. Inputs of NAND gates
# are held high and all others low. The flop's clock is left for the
# tree, so it has no tie.
set regular_even {
    flop  SDFHx1_ASAP7_75t_R   zero
    nand2 NAND2xp5_ASAP7_75t_L one
    nor2  NOR2xp33_ASAP7_75t_L zero
    aoi21 AOI21xp5_ASAP7_75t_R zero
    oai21 OAI21xp5_ASAP7_75t_R zero
    xor2  XOR2xp5_ASAP7_75t_R  zero
    inv   INVx1_ASAP7_75t_R    zero
    buf   BUFx2_ASAP7_75t_L    zero
    delay HB1xp67_ASAP7_75t_R  zero
}
set regular_odd [string map {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L} $regular_even]

# Islands beside the control logic hold two more flops, both inverter
# and buffer drives and the strongest buffer.
set control [concat {
    flop  SDFHx1_ASAP7_75t_R   zero
    flop  SDFHx1_ASAP7_75t_R   zero
} [lrange $regular_even 0 20] {
    inv   INVx3_ASAP7_75t_L    zero
} [lrange $regular_even 21 23] {
    buf   BUFx6f_ASAP7_75t_L   zero
} [lrange $regular_even 24 26]]

# =====================================================================
# Free places
# =====================================================================

# Macros, taps and every blockage, by row height. Soft blockages count
# too, since they keep the lane channels free for routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]

proc take {x_low y_low x_high y_high} {
    global taken row_height
    for {set y [expr {$y_low / $row_height * $row_height}]} {$y < $y_high} {incr y $row_height} {
        dict lappend taken $y [list $x_low $x_high]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" \
        && [$inst getPlacementStatus] ne "FIXED"} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {row_y x_low x_high} {
    global taken
    if {![dict exists $taken $row_y]} { return 1 }
    foreach span [dict get $taken $row_y] {
        if {$x_low < [lindex $span 1] && [lindex $span 0] < $x_high} { return 0 }
    }
    return 1
}

# The row place nearest to (x, y) where a stretch of the given width
# is free, searched outwards a site at a time.
proc free_place {x y width} {
    global block row_height
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$distance_y > 8000} continue
        lappend candidates [list $distance_y $row]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance_y row
        if {$best ne "" && $distance_y >= [lindex $best 0]} break
        set box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {$origin + ($x - $width / 2 - $origin) / $site_width * $site_width}]
        for {set step 0} {$step < 600} {incr step} {
            set offset [expr {($step + 1) / 2 * $site_width * ($step % 2 ? 1 : -1)}]
            set x_low [expr {$start + $offset}]
            set cost [expr {$distance_y + abs($offset)}]
            if {$best ne "" && $cost >= [lindex $best 0]} break
            if {$x_low < [$box xMin] || $x_low + $width > [$box xMax]} continue
            if {![is_free [$box yMin] $x_low [expr {$x_low + $width}]]} continue
            set best [list $cost $row $x_low]
            break
        }
    }
    return $best
}

# =====================================================================
# Islands
# =====================================================================

# A regular grid of the pitch over the core, each point moved to the
# nearest free row place within half a pitch, and the points that land
# within ten microns of another dropped. The control islands follow.
set pitch  [expr {round($::env(SPARE_PITCH_UM) * $units)}]
set core   [$block getCoreArea]
set span_x [expr {[$core xMax] - [$core xMin]}]
set span_y [expr {[$core yMax] - [$core yMin]}]
set count_x [expr {$span_x / $pitch + 1}]
set count_y [expr {$span_y / $pitch + 1}]
set first_x [expr {[$core xMin] + ($span_x - ($count_x - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ($span_y - ($count_y - 1) * $pitch) / 2}]

set islands {}
set number 0
for {set column 0} {$column < $count_x} {incr column} {
    for {set line 0} {$line < $count_y} {incr line} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $line * $pitch}]
        set contents $regular_even
        if {$number % 2} { set contents $regular_odd }
        lappend islands [list [format "g%02d" $number] $x $y clk $contents 1]
        incr number
    }
}
foreach {name x y clock} $::env(SPARE_CONTROL_ISLANDS) {
    lappend islands [list $name [expr {round($x * $units)}] [expr {round($y * $units)}] $clock $control 0]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

set tie_high [master_of TIEHIx1_ASAP7_75t_R]
set tie_low  [master_of TIELOx1_ASAP7_75t_R]
set placed_islands {}
set created 0
set spare_area 0

foreach island $islands {
    lassign $island name x y clock contents on_grid

    set width [expr {[$tie_high getWidth] + [$tie_low getWidth]}]
    foreach {kind master tie} $contents {
        incr width [[master_of $master] getWidth]
    }
    set place [free_place $x $y $width]
    if {$place eq ""} {
        if {$on_grid} continue
        error "spares: no free place for island $name"
    }
    lassign $place cost row x_low
    if {$on_grid && $cost > $pitch / 2} continue

    set centre_x [expr {$x_low + $width / 2}]
    set centre_y [expr {[[$row getBBox] yMin] + $row_height / 2}]
    set near ""
    foreach other $placed_islands {
        lassign $other other_name other_x other_y
        if {hypot($centre_x - $other_x, $centre_y - $other_y) < 10 * $units} { set near $other_name }
    }
    if {$on_grid && $near ne ""} continue
    lappend placed_islands [list $name $centre_x $centre_y]

    set row_y  [[$row getBBox] yMin]
    set orient [$row getOrient]
    set ties [dict create]
    foreach {level master pin} [list one $tie_high H zero $tie_low L] {
        set net  [odb::dbNet_create $block spare_${name}_$level]
        set inst [odb::dbInst_create $block $master spare_${name}_tie_$level]
        [$inst findITerm $pin] connect $net
        dict set ties $level [list $inst $net]
    }

    set cells [list [lindex [dict get $ties one] 0]]
    set index [dict create]
    foreach {kind master tie} $contents {
        dict incr index $kind
        set inst [odb::dbInst_create $block [master_of $master] spare_${name}_$kind[dict get $index $kind]]
        set tie_net [lindex [dict get $ties $tie] 1]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } else {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }
    lappend cells [lindex [dict get $ties zero] 0]
    foreach level {one zero} { [lindex [dict get $ties $level] 1] setDoNotTouch 1 }

    # The flops stay free of the hold on resizing, since the tree
    # builder must reach their clock pins.
    set x_next $x_low
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x_next $row_y
        $inst setPlacementStatus LOCKED
        if {![string match *_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
        incr x_next [[$inst getMaster] getWidth]
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * $row_height}]
        incr created
    }
    take $x_low $row_y $x_next [expr {$row_y + $row_height}]
    puts [format "spares: island %-10s at (%.2f, %.2f) um, %d cells, clock %s" $name \
        [expr {double($x_low) / $units}] [expr {double($row_y) / $units}] [llength $cells] $clock]
}

global_connect

# =====================================================================
# Report
# =====================================================================

set instances 0
set cell_area 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($span_x) * $span_y}]
set before_area [expr {$cell_area - $spare_area}]
puts [format "spares: %d islands, %d cells of %.1f um2" [llength $placed_islands] $created \
    [expr {$spare_area / double($units * $units)}]]
puts [format "spares: instances %d without spares, %d with" [expr {$instances - $created}] $instances]
puts [format "spares: utilization %.2f%% without spares, %.2f%% with" \
    [expr {100 * $before_area / $core_area}] [expr {100 * $cell_area / $core_area}]]

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
