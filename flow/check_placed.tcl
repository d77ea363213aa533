# =====================================================================
# check_placed.tcl : macros and supplies after global placement
# =====================================================================

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set faults 0

# ---------------------------------------------------------------- macros

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 13} {
    puts "FAIL macros: [llength $macros] found, 13 expected"
    incr faults
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
        puts "FAIL macro $name: placement status [$inst getPlacementStatus], FIRM or LOCKED expected"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        incr faults
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
        puts "FAIL macro $name: orientation [$inst getOrient], R0 or MY expected"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            puts "FAIL macro $name: overlaps [$other getName]"
            incr faults
        }
    }
}

# ---------------------------------------------------------------- supplies

# Every supply pin of every instance must sit on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName]: not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL supplies: $open_supplies supply pins unconnected"
    incr faults
}

# Standard cells are not legalized after global placement, so the grid is
# checked on its own shapes and the macros' pins.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL grid $net: $message"
        incr faults
    }
}

if {$faults > 0} {
    puts "PLACED CHECK FAIL: $faults faults"
    exit 1
}
puts "PLACED CHECK PASS: [llength $macros] macros legal, every supply pin connected, grid joined"
