# =====================================================================
# picture.tcl : layout picture of a DEF
# =====================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# Supply nets hide the cells, so the picture leaves them out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# A DEF holds no global routes, so the congestion picture marks the
# gcells that the flow's global route left over capacity, read from its
# congestion report, as placement blockages of this session alone. Each
# is drawn 2 um wider on every side to stay visible at this scale.
if {[info exists ::env(CONGESTION_REPORT)]} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set file  [open $::env(CONGESTION_REPORT)]
    set marked 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
            odb::dbBlockage_create $block {*}[lmap value [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] {
                expr {round($value * $scale)}
            }]
            incr marked
        }
    }
    close $file
    puts "picture: $marked congested gcells marked"
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Blockages/Placement true}
}

save_image -width $width {*}$options $::env(LAYOUT_PNG)
