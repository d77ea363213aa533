# =====================================================================
# eco_picture.tcl : layout picture with the ECO's cells marked
# =====================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# Highlights are drawn only by the GUI, which runs offscreen here.
if {![gui::enabled]} {
    error "eco_picture: highlights need openroad -gui"
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# =====================================================================
# ECO cells and nets
# =====================================================================

proc read_names {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set marked 0
foreach name [read_names $::env(ECO_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: no cell $name in $::env(LAYOUT_DEF)"
    }
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($scale))}]
    set y_min [expr {min($y_min, [$box yMin] / double($scale))}]
    set x_max [expr {max($x_max, [$box xMax] / double($scale))}]
    set y_max [expr {max($y_max, [$box yMax] / double($scale))}]
    incr marked
}
if {$marked == 0} {
    error "eco_picture: the cell list $::env(ECO_CELLS) is empty"
}

set routed 0
foreach name [read_names $::env(ECO_NETS)] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_picture: no net $name in $::env(LAYOUT_DEF)"
    }
    gui::highlight_net $name 1
    incr routed
}
puts "eco picture: $marked cells and $routed nets marked"

# =====================================================================
# Pictures
# =====================================================================

# The whole die with the macros, and a close view of the changed area
# with its cells and rerouted nets.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($scale)}]
set die_top   [expr {[$die yMax] / double($scale)}]
set quiet {
    -display_option {Nets/Power false} -display_option {Nets/Ground false}
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}
    -display_option {Misc/Instances/Names false}
}
gui::add_label [expr {($x_min + $x_max) / 2}] [expr {$y_max + 3}] "ECO ($marked cells)" center red 11
save_image -area [list 0 0 $die_right $die_top] -width $::env(PICTURE_WIDTH) {*}$quiet $::env(LAYOUT_PNG)

set margin 6.0
save_image -area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                       [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
    -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(LAYOUT_CLOSE_PNG)
