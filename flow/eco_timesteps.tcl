# =====================================================================
# eco_timesteps.tcl : TIMESTEPS register as a functional ECO
# =====================================================================

# The release layout gets the gates and registers of the synthesized
# difference, which names every existing pin that the new logic reads or
# drives by its register, port or macro. New cells take free sites near
# the pins they join, and no start cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_DIFFERENCE)

proc eco_log {text} { puts "eco: $text" }

# The database keeps the brackets of a flat name escaped, as the netlist
# reader leaves them, so that they read as part of the name, not as a bus
# index, in the netlist and parasitics that it writes.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# =====================================================================
# Start state
# =====================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wired [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set start_wired [$net getName] [net_pins $net]
}
eco_log "start: [dict size $start_cells] cells, [dict size $start_wired] routed nets"

# Sign-off parasitics time the existing nets; new nets get estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {scene corner} $::env(ECO_SPEF_CORNERS) {
    set file $::env(ECO_SPEF_DIR)/$corner.spef
    if {![file exists $file]} {
        error "eco: no sign-off parasitics for the $scene corner in $file"
    }
    read_spef -corner $scene $file
}
eco_log "timing before the change"
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup

# =====================================================================
# Fill
# =====================================================================

# The fill cells go so that the new cells find free sites. Each one that
# a new cell does not take comes back later under its own name and in
# its own place.
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
eco_log "[llength $fills] fill cells lifted"

global_route -start_incremental

# =====================================================================
# References
# =====================================================================

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# A net that an existing pin drives, or a new one, from a reference of
# the difference: a new net, a register's, macro's or gate's output, an
# input port or a constant, which comes from a tie cell of its own.
set ties 0
proc reference_net {reference} {
    global block db ties new_cells
    lassign $reference kind name pin
    switch -- $kind {
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { error "eco: new net $name not created" }
            return $net
        }
        pin {
            set iterm [find_iterm [find_inst $name] $pin]
            if {[$iterm getNet] eq "NULL"} { error "eco: $name/$pin drives no net" }
            return [$iterm getNet]
        }
        reg - macro {
            set net [[find_iterm [find_inst $name] $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_timesteps_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                [find_iterm [find_inst $name] $pin] connect $net
            }
            return $net
        }
        port {
            # Logic reads an input port behind the port's own buffer.
            set port [$block findBTerm $name]
            if {$port eq "NULL"} { error "eco: no port $name" }
            foreach iterm [[$port getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { return [$output getNet] }
                    }
                }
            }
            error "eco: input port $name has no buffer"
        }
        const {
            set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master eco_timesteps_tie_$ties]
            set net [odb::dbNet_create $block eco_timesteps_tie_net_$ties]
            [find_iterm $tie [expr {$name ? "H" : "L"}]] connect $net
            lappend new_cells $tie
            incr ties
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# =====================================================================
# New logic
# =====================================================================

set new_cells {}
set new_flops {}
foreach name $eco_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block [db_name $name]
}

# A plain flop of the synthesis becomes the scan flop of the same drive
# and threshold, as in the release. Its clock, scan enable and scan input
# are joined once it is placed.
foreach entry $eco_registers {
    lassign $entry name master clock connections
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco: register $name is a $master"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    foreach {pin reference} $connections {
        [find_iterm $flop $pin] connect [reference_net $reference]
    }
    lappend new_cells $flop
    lappend new_flops [list $flop $clock]
}

foreach entry $eco_cells {
    lassign $entry name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$cell eq "NULL"} { error "eco: cannot create $name of $master" }
    foreach {pin reference} $connections {
        [find_iterm $cell $pin] connect [reference_net $reference]
    }
    lappend new_cells $cell
}

# Changed registers read their new next state.
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set iterm [find_iterm [find_inst $name] $pin]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}
eco_log "[llength $new_flops] registers and [expr {[llength $new_cells] - [llength $new_flops]}] gates added,\
    [llength $eco_reconnect] register inputs reconnected"

# =====================================================================
# Dead logic
# =====================================================================

# Gates whose outputs no longer reach a pin go, round by round, and so
# do the nets that are left without pins.
set new_names [dict create]
foreach cell $new_cells { dict set new_names [$cell getName] 1 }

proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set swept {}
while 1 {
    set round {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} continue
        if {![dead $inst]} continue
        if {[dict exists $new_names [$inst getName]]} {
            error "eco: new cell [$inst getName] drives nothing"
        }
        lappend round $inst
    }
    if {[llength $round] == 0} break
    foreach inst $round {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
eco_log "[llength $swept] dead gates removed"

# =====================================================================
# Placement
# =====================================================================

# Each new cell starts at the mean of the placed pins that it joins,
# new cells' pins taking their neighbours' means over a few rounds, and
# the legalizer then takes it to the nearest free site. Start cells are
# locked while it runs.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set position [dict create]

for {set round 0} {$round < 8} {incr round} {
    foreach cell $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} continue
                if {[dict exists $new_names [$inst getName]]} {
                    if {![dict exists $position [$inst getName]]} continue
                    lassign [dict get $position [$inst getName]] x y
                } else {
                    lassign [centre $inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
        dict set position [$cell getName] [list $x $y]
    }
}
foreach cell $new_cells {
    if {![dict exists $position [$cell getName]]} {
        error "eco: no placed pin near [$cell getName]"
    }
    $cell setLocation {*}[dict get $position [$cell getName]]
    $cell setPlacementStatus PLACED
}

proc lock_start_cells {} {
    global block new_names
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc place_new_cells {} {
    set locked [lock_start_cells]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new_cells

# =====================================================================
# Clock, scan enable and scan chain of the new flops
# =====================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock of a clock pin: its port, through the tree's buffers and
# inverters, with the clock gates on the way named before it, so that a
# gated flop never stands for a free one.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set gates {}
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [join [concat $gates [list [$port getName]]] /] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
            set input CLK
        } else {
            set input A
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc first_stage {inst} {
    foreach pattern $::env(SYNC_FIRST_STAGES) {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# The flop whose scan input a synchronizer's first stage drives, through
# buffers, must keep it: a first stage feeds its second stage alone.
proc after_first_stage {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [first_stage $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Scan flops of the release by clock root.
set release_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $new_names [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    dict lappend release_flops [clock_root [$inst findITerm CLK]] $inst
}

# Each new flop hangs on the leaf clock net and scan enable net of the
# nearest release flop of its clock, and goes into that flop's chain
# right ahead of it. A second new flop near the same one goes ahead of
# the first, so that both stay in that chain.
set chain_log {}
foreach entry $new_flops {
    lassign $entry flop clock
    if {![dict exists $release_flops $clock]} {
        error "eco: no release flop on clock $clock"
    }
    lassign [centre $flop] fx fy
    set best ""
    set best_distance 0
    foreach other [dict get $release_flops $clock] {
        if {[first_stage $other] || [after_first_stage $other]} continue
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    [find_iterm $flop CLK] connect [[find_iterm $best CLK] getNet]
    [find_iterm $flop SE] connect [[find_iterm $best SE] getNet]
    set si [find_iterm $best SI]
    set source [$si getNet]
    $si disconnect
    [find_iterm $flop SI] connect $source
    $si connect [[find_iterm $flop QN] getNet]
    lappend chain_log "[$flop getName] before [$best getName] ([expr {$best_distance / 1000.0}] um),\
        clock net [[[find_iterm $best CLK] getNet] getName], scan input [$source getName]"
}
foreach line $chain_log { eco_log "scan and clock: $line" }

# =====================================================================
# Slew and load of the new nets
# =====================================================================

# The new logic may load an existing net beyond its slew limit, or drive
# a far load from a small cell. The design repair sees only the nets that
# touch a new cell; the rest, and every start cell, are held.
proc touches_new {net} {
    global new_names
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc hold_start {hold} {
    global block new_names
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch $hold }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {!$hold} {
            $net setDoNotTouch 0
        } elseif {![touches_new $net]} {
            $net setDoNotTouch 1
        }
    }
}

proc collect_new_cells {} {
    global block start_cells new_names new_cells
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
            dict set new_names [$inst getName] 1
            lappend new_cells $inst
        }
    }
}

estimate_parasitics -placement
hold_start 1
repair_design -verbose
hold_start 0
collect_new_cells
place_new_cells

# =====================================================================
# Timing of the new logic
# =====================================================================

# Paths into and out of the new registers and into the reconnected pins,
# on placement estimates for the new nets. Repair runs only where they
# miss, with the start cells and untouched nets held, so that it buffers
# or sizes the new logic alone.
estimate_parasitics -placement
foreach {scene corner} $::env(ECO_SPEF_CORNERS) {
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
}

proc new_paths {} {
    global new_flops eco_reconnect
    set ends {}
    set starts {}
    foreach entry $new_flops {
        lappend ends [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "direction == input"]
        lappend starts [get_cells [[lindex $entry 0] getName]]
    }
    foreach entry $eco_reconnect {
        lappend ends [get_pins "[lindex $entry 0]/[lindex $entry 1]"]
    }
    set worst {}
    foreach kind {max min} {
        set paths [concat [find_timing_paths -path_delay $kind -to [concat {*}$ends] -group_path_count 1000] \
                          [find_timing_paths -path_delay $kind -from [concat {*}$starts] -group_path_count 1000]]
        set slack 1e9
        foreach path $paths { set slack [expr {min($slack, [$path slack])}] }
        lappend worst $kind $slack
        report_checks -path_delay $kind -to [concat {*}$ends] -format end -group_path_count 5
        report_checks -path_delay $kind -from [concat {*}$starts] -format end -group_path_count 5
    }
    return $worst
}

eco_log "timing of the new logic before repair"
set worst [new_paths]
eco_log "worst slack of the new paths before repair: $worst"
report_worst_slack -max
report_worst_slack -min

set repair [expr {[dict get $worst max] < $::env(ECO_SETUP_MARGIN) * 1e-12 || \
                  [dict get $worst min] < $::env(ECO_HOLD_MARGIN) * 1e-12}]
if {$repair} {
    hold_start 1
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,buffer -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    hold_start 0
    collect_new_cells
    place_new_cells
    estimate_parasitics -placement
    foreach {scene corner} $::env(ECO_SPEF_CORNERS) {
        read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
    }
    eco_log "worst slack of the new paths after repair: [new_paths]"
}

# =====================================================================
# Start cells kept in place
# =====================================================================

set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
eco_log "[llength $moved] start cells moved, [llength $resized] resized"
if {[llength $moved] > 0} {
    error "eco: start cells moved: [lrange $moved 0 19]"
}

# =====================================================================
# Touched nets
# =====================================================================

# A net keeps its wires only if it joins the same pins as before and
# none of its cells is new or changed.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_wired $name] || [dict get $start_wired $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend rerouted $name }
}
eco_log "[llength $rerouted] nets to route"

# =====================================================================
# Route
# =====================================================================

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
set violations [detailed_route_num_drvs]
eco_log "$violations router violations"
if {$violations > 0} {
    error "eco: $violations router violations after the ECO route"
}

# =====================================================================
# Fill back
# =====================================================================

# Lifted fill cells return where no new cell stands, and the rest of the
# gaps get new fill.
set kept_fill 0
set lost_fill {}
set taken {}
foreach cell $new_cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set box [$cell getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fill $fills {
    lassign $fill name master location orient
    set master [$db findMaster $master]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box ax ay bx by
        if {$x < $bx && $ax < $x2 && $y < $by && $ay < $y2} { set free 0; break }
    }
    if {!$free} {
        lappend lost_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_log "$kept_fill fill cells back in place, [llength $lost_fill] gave way to new cells"

# =====================================================================
# Lists and timing after the ECO
# =====================================================================

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

set handle [open $::env(ECO_LISTS)/cells.txt w]
foreach cell $new_cells { puts $handle [$cell getName] }
close $handle
set handle [open $::env(ECO_LISTS)/nets.txt w]
foreach name $rerouted { puts $handle $name }
close $handle
set handle [open $::env(ECO_LISTS)/removed.txt w]
foreach entry $swept { puts $handle "[lindex $entry 0]\tdead\t[lindex $entry 1]" }
foreach name $lost_fill { puts $handle "$name\tfill" }
close $handle
set handle [open $::env(ECO_LISTS)/resized.txt w]
foreach name $resized { puts $handle $name }
close $handle
set handle [open $::env(ECO_LISTS)/chains.txt w]
foreach line $chain_log { puts $handle $line }
close $handle

eco_log "summary: [llength $new_cells] cells added, [llength $swept] dead gates removed,\
    [llength $lost_fill] fill cells removed, [llength $moved] moved, [llength $resized] resized,\
    [llength $rerouted] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
