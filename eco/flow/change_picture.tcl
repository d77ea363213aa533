# =====================================================================
# change_picture.tcl : corner of a metal-only change, highlighted
# =====================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Highlights are drawn only by the GUI, which runs offscreen here.
if {![gui::enabled]} {
    error "change_picture: highlights need openroad -gui"
}

# Connection list
set used [dict create]
set nets [dict create]
set file [open $::env(CHANGE_CONNECTIONS)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] != 3} {
        continue
    }
    lassign $words inst pin net
    if {[string match spare_* $inst]} {
        dict set used $inst 1
    }
    dict set nets $net 1
}
close $file
if {![dict size $nets]} {
    error "change_picture: $::env(CHANGE_CONNECTIONS) lists no connection"
}

# Used spares red, idle spares blue, the change's nets yellow. Tie nets
# are left plain, since they run through whole islands.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} {
        gui::highlight_inst $name 4
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 7
    }
}
foreach net [dict keys $nets] {
    if {[string match spare_*_one $net] || [string match spare_*_zero $net]} {
        continue
    }
    gui::highlight_net [string map {[ \\[ ] \\]} $net] 1
}

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) {*}$options $::env(LAYOUT_PNG)
