# =====================================================================
# picture.tcl : layout picture of a DEF
# =====================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# Supply nets hide the cells, so the picture leaves them out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

save_image -width $width {*}$options $::env(LAYOUT_PNG)
