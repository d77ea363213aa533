# =====================================================================
# floorplan.tcl : macro placement and pins along the data flow
# =====================================================================

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core     [$block getCoreArea]
set core_xl  [um [$core xMin]]
set core_yl  [um [$core yMin]]
set core_xh  [um [$core xMax]]
set core_yh  [um [$core yMax]]

puts [format "floorplan: core %.2f x %.2f um" [expr {$core_xh - $core_xl}] [expr {$core_yh - $core_yl}]]

# =====================================================================
# Sizes
# =====================================================================

# A channel beside each pin edge takes that macro's hold buffers, up to
# five delay cells of about 0.1 um2 on every input. That is some 70 um2
# in the 840 um2 beside a 256x128 macro, and 80 um2 for the two banks of
# a lane in a 670 um2 channel that also holds the lane pipeline. The two
# traceback rows share one channel with the traceback logic. The strip
# under the north pins holds the 444 capture and output flops.
#
# At 16 um the lane channels of the 1 GHz netlist overflowed global
# routing by up to four M6 tracks, and at 20 um by none at densities of
# 0.54, 0.56 and 0.58 (run 018). The gaps between lane groups give up the
# 4 um, so that the gaps' centres, and the south pins in them, stay where
# the abstract has them.
set strip          8.0
set ram_channel   10.0
set row_channel   20.0
set lane_channel  20.0
set lane_gap       4.0

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set posterior [macros_of fakeram_256x128    u_ingress.*]
set history   [macros_of fakeram_256x128    u_traceback.*]
set banks     [macros_of fakeregfile_128x64 u_merge.*]

if {[llength $posterior] != 3 || [llength $history] != 2 || [llength $banks] != 8} {
    error "floorplan: expected 3 posterior, 2 traceback and 8 bank macros, found\
           [llength $posterior], [llength $history] and [llength $banks]"
}

set ram_master  [[ord::get_db] findMaster fakeram_256x128]
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width   [um [$ram_master getWidth]]
set ram_height  [um [$ram_master getHeight]]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set ram_top     [expr {$core_yh - $strip}]
set ram_bottom  [expr {$ram_top - $ram_height}]
set lane_width  [expr {2 * $bank_width + $lane_channel}]
set lane_row    [expr {4 * $lane_width + 3 * $lane_gap}]
set lane_start  [expr {($core_xl + $core_xh - $lane_row) / 2}]
set west_end    [expr {$core_xl + 2 * $ram_width + $row_channel}]
set east_start  [expr {$core_xh - 3 * ($ram_width + $ram_channel)}]

if {$east_start - $west_end < 40.0 || $ram_bottom - ($core_yl + $bank_height) < 15.0 || $lane_start < $core_xl} {
    error "floorplan: the macros do not fit a core of\
           [expr {$core_xh - $core_xl}] x [expr {$core_yh - $core_yl}] um"
}

# =====================================================================
# Macros
# =====================================================================

# A bank's pins are 24 nm M4 squares on one edge, 48 nm short of the
# ends of its M4 supply pins. The router enters a pin by a V4 on an M5
# track, and where that track crosses the inner part of the pin, the
# via's M4 enclosure (23 nm each side) breaks the spacing to the supply
# pin ends beyond repair (runs 002 to 007). Each bank therefore moves
# by under 144 nm so that an M5 track lies 12 nm outside its pin edge,
# and of those positions the one with the nearest usable M3 track
# outside is taken. M3 is obstructed over the whole macro, so a track
# closer than 27 nm to the edge is unusable.
proc track_phase {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set x [$grid getGridX]
    list [lindex $x 0] [expr {[lindex $x 1] - [lindex $x 0]}]
}

set ::m5_phase [track_phase M5]
set ::m3_phase [track_phase M3]

proc pins_off_tracks {x width facing} {
    lassign $::m5_phase m5_origin m5_pitch
    lassign $::m3_phase m3_origin m3_pitch
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set origin [expr {round($x * $units)}]
    set outward [expr {$facing eq "east" ? 1 : -1}]
    set best ""
    for {set shift 0} {$shift < 3 * $m5_pitch} {incr shift} {
        set edge [expr {$origin + $shift + ($facing eq "east" ? round($width * $units) : 0)}]
        if {($edge + $outward * 12 - $m5_origin) % $m5_pitch != 0} continue
        set m3_gap [expr {($outward * ($m3_origin - $edge)) % $m3_pitch}]
        if {$m3_gap < 27} { incr m3_gap $m3_pitch }
        if {$best eq "" || $m3_gap < [lindex $best 1]} { set best [list $shift $m3_gap] }
    }
    return [expr {($origin + [lindex $best 0]) / double($units)}]
}

# The two traceback rows sit north-west under the base-call pins and face
# each other across a channel that holds the traceback logic. Side by
# side with both pin edges east, the west macro's nets crossed the other
# macro on M6 and overflowed at its pin edge.
place_macro -macro_name [lindex $history 0] -orientation MY -location [list $core_xl $ram_bottom]
place_macro -macro_name [lindex $history 1] -orientation R0 \
    -location [list [expr {$core_xl + $ram_width + $row_channel}] $ram_bottom]

# The posterior queue sits north-east under the score pins, pins west
# towards the channel beside each macro and the expander.
foreach name $posterior index {0 1 2} {
    place_macro -macro_name $name -orientation R0 \
        -location [list [expr {$east_start + $ram_channel + $index * ($ram_width + $ram_channel)}] $ram_bottom]
}

# Each lane group has its set A bank (MY) and set B bank (R0) on the
# south edge, pins facing the shared channel of the lane pipeline.
foreach {set_a set_b} $banks lane {0 1 2 3} {
    set x [expr {$lane_start + $lane * ($lane_width + $lane_gap)}]
    set x_b [expr {$x + $bank_width + $lane_channel}]
    place_macro -macro_name $set_a -orientation MY -location [list [pins_off_tracks $x $bank_width east] $core_yl]
    place_macro -macro_name $set_b -orientation R0 -location [list [pins_off_tracks $x_b $bank_width west] $core_yl]
}

# Cells in the gaps between lane groups reach the lane channels only over
# the banks, where M6 is the one free east-west layer, and global routing
# overflowed there at the bank edges. The gaps hold no logic in global
# placement up to the bank tops. The buffers of the south pins can still
# be legalized into them.
set dbu [$block getDbUnitsPerMicron]
foreach gap {0 1 2} {
    set gap_xl [expr {$lane_start + ($gap + 1) * $lane_width + $gap * $lane_gap}]
    set blockage [odb::dbBlockage_create $block [expr {round($gap_xl * $dbu)}] [expr {round($core_yl * $dbu)}] \
        [expr {round(($gap_xl + $lane_gap) * $dbu)}] [expr {round(($core_yl + $bank_height) * $dbu)}]]
    $blockage setSoft
}

# Nets between the traceback channel and the sorter cross the upper row
# macro on M6. With the sorter's cells standing against the macro's east
# edge, global routing overflowed by a track on three M6 edges there, and
# with this 3 um keep-out it overflowed nowhere (run 018).
set row_keepout 3.0
set row_east    [expr {$core_xl + 2 * $ram_width + $row_channel}]
set blockage [odb::dbBlockage_create $block [expr {round($row_east * $dbu)}] [expr {round($ram_bottom * $dbu)}] \
    [expr {round(($row_east + $row_keepout) * $dbu)}] [expr {round(($ram_bottom + $ram_height) * $dbu)}]]
$blockage setSoft

# The bank pins lie on M4 tracks only while the banks' base does.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pin_centre [expr {[$core yMin] + 60 - [lindex $m4_tracks 0]}]
if {$pin_centre % ([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) != 0} {
    error "floorplan: the bank pins at the core's base are off the M4 tracks"
}

# =====================================================================
# Pins
# =====================================================================

proc place_pin_row {names layer side start step} {
    set die   [[ord::get_db_block] getDieArea]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $side {
            north { set location [list $along [um [$die yMax]]] }
            south { set location [list $along [um [$die yMin]]] }
            west  { set location [list [um [$die xMin]] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North edge: both streams in the network engine's order, west to east.
set north {}
set file [open $::env(NORTH_PINS)]
foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
        lappend north {*}[bus $name $first $last]
    } else {
        lappend north $line
    }
}
close $file

set streams {}
foreach port [$block getBTerms] {
    if {[string match s_axis_* [$port getName]] || [string match m_axis_* [$port getName]]} {
        lappend streams [$port getName]
    }
}
if {[lsort $north] ne [lsort $streams]} {
    error "floorplan: $::env(NORTH_PINS) does not list each stream port exactly once"
}

set north_pitch [expr {floor(($core_xh - $core_xl) / [llength $north] / 0.048) * 0.048}]
set north_start [expr {($core_xl + $core_xh - ([llength $north] - 1) * $north_pitch) / 2}]
place_pin_row $north M5 north $north_start $north_pitch

# West edge: the ring, below the traceback rows.
set ring [concat [bus ring_in_data 7 0] ring_in_frame ring_rst_n ring_clk ring_out_frame [bus ring_out_data 0 7]]
set ring_pitch 0.96
set ring_start [expr {($core_yl + $bank_height + $ram_bottom - ([llength $ring] - 1) * $ring_pitch) / 2}]
place_pin_row $ring M4 west $ring_start $ring_pitch

# South edge: clock, reset and test pins in the gaps between lane groups.
set gaps [list \
    [concat scan_in\[7\] scan_out\[7\] [bus scan_in 0 2] [bus scan_out 0 2]] \
    [list scan_en rst_n clk test_mode] \
    [concat [bus scan_in 3 6] [bus scan_out 3 6]]]
set south_pitch 0.48
foreach names $gaps gap {0 1 2} {
    set centre [expr {$lane_start + ($gap + 1) * $lane_width + $gap * $lane_gap + $lane_gap / 2}]
    place_pin_row $names M5 south [expr {$centre - ([llength $names] - 1) * $south_pitch / 2}] $south_pitch
}
