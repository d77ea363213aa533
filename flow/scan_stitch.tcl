# =====================================================================
# scan_stitch.tcl : scan chains stitched by location
# =====================================================================

set block [ord::get_db_block]

# Seven chains on clk and one on ring_clk. Each chain takes a vertical
# band of the die and runs north on the band's west half and back south
# on its east half, so that it starts and ends near the south pins.
set chains_of [dict create clk {0 1 2 3 4 5 6} ring_clk {7}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port at the root of a clock pin, through buffers and clock gates,
# and the first clock gate on the way, if any.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [list [$port getName] $gate] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set is_gate [string match ICG* [[$inst getMaster] getName]]
        if {$is_gate && $gate eq ""} { set gate [$inst getName] }
        set net [[$inst findITerm [expr {$is_gate ? "CLK" : "A"}]] getNet]
    }
    return [list "" $gate]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# A spare flop stays out of the chains only while SI, SE and D are on
# tie cells and QN drives nothing. A spare that a change has put to use
# is stitched like any other flop.
proc is_idle_spare {inst} {
    if {![string match $::env(SPARE_PATTERN) [$inst getName]]} { return 0 }
    foreach pin {SI SE D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    set output [[$inst findITerm QN] getNet]
    expr {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)}
}

# =====================================================================
# Flops by clock
# =====================================================================

set flops [dict create clk {} ring_clk {}]
set idle_spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[is_idle_spare $inst]} {
        incr idle_spares
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root gate
    if {![dict exists $flops $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root [list {*}[centre $inst] $inst $gate]
}

puts "scan_stitch: $idle_spares idle spare flops left out"

# =====================================================================
# Chains
# =====================================================================

set chains [dict create]
dict for {clock numbers} $chains_of {
    set ordered [lsort -integer -index 0 [dict get $flops $clock]]
    set count   [llength $ordered]
    set bands   [llength $numbers]
    set band    0
    foreach chain $numbers {
        set members [lrange $ordered [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set half [expr {[llength $members] / 2}]
        set path [concat \
            [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

        # The flops of one clock gate follow each other, at the mean of
        # their places along the band, so that a shift path leaves a gated
        # branch about once per gate. Shift paths between branches of
        # different insertion delay otherwise each need hold buffers.
        # Ungated flops keep their own places.
        set place_sum [dict create]
        set place_count [dict create]
        set index 0
        foreach entry $path {
            dict incr place_sum [lindex $entry 3] $index
            dict incr place_count [lindex $entry 3]
            incr index
        }
        set keyed {}
        set index 0
        foreach entry $path {
            set gate [lindex $entry 3]
            set mean $index
            if {$gate ne ""} {
                set mean [expr {double([dict get $place_sum $gate]) / [dict get $place_count $gate]}]
            }
            lappend keyed [list $mean $gate $index [lindex $entry 2]]
            incr index
        }
        set keyed [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
        dict set chains $chain [lmap entry $keyed {lindex $entry 3}]
        set changes 0
        set previous_gate -
        foreach entry $keyed {
            if {[lindex $entry 1] ne $previous_gate} { incr changes }
            set previous_gate [lindex $entry 1]
        }
        puts "scan_stitch: chain $chain changes clock branch $changes times"
        incr band
    }
}

# =====================================================================
# Synchronizers
# =====================================================================

# The flop that the first stage of a synchronizer feeds, through the
# reset gate and at most five more gates or buffers, which the placement
# repair may add between the stages.
proc next_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 6} {incr level} {
        set outputs {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { lappend outputs [$pin getNet] }
                }
            }
        }
        set nets $outputs
    }
    error "scan_stitch: no second stage after [$flop getName]"
}

# A first stage goes right before its second stage, so that it never ends
# a chain and its output reaches no other flop.
foreach chain [dict keys $chains] {
    foreach flop [dict get $chains $chain] {
        set first 0
        foreach pattern $::env(SYNC_FIRST_STAGES) {
            if {[string match $pattern [$flop getName]]} { set first 1 }
        }
        if {!$first} continue
        set second [next_stage $flop]
        dict for {other members} $chains {
            set members [lsearch -all -inline -not -exact $members $flop]
            set at [lsearch -exact $members $second]
            if {$at >= 0} { set members [linsert $members $at $flop] }
            dict set chains $other $members
        }
    }
}

# =====================================================================
# Wiring
# =====================================================================

dict for {chain members} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties the scan output low. The tie cell goes once the port
    # leaves its net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $chain, [llength $members] flops, ends on [[lindex $members end] getName]"
}

# =====================================================================
# Scan port buffers
# =====================================================================

# The flow buffers the ports before the chains exist, so the scan ports
# would meet the first and last flop of each chain directly. Each gets
# a buffer of its own beside its pin, which placement then legalizes.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc pin_location {port} {
    set box [$port getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

# The port keeps its own net, which a netlist writes under the port's
# name, and the chain moves to a new net behind the buffer.
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set base [string map {[ _ ] {}} $name]

    set port_net  [$port getNet]
    set chain_net [odb::dbNet_create $block ${base}_chain]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    set buffer [odb::dbInst_create $block $port_buffer ${base}_buffer]
    if {[string match scan_in* $name]} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $chain_net
    } else {
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation {*}[pin_location $port]
    $buffer setPlacementStatus PLACED
}

# The buffers join the supply nets by the grid's connection rules.
global_connect
