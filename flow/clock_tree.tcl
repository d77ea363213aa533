# =====================================================================
# clock_tree.tcl : clock wires, macro clock pins and scan_en tree
# =====================================================================

# =====================================================================
# Clock wire estimate
# =====================================================================

# The platform prices clock wires at 51 ohm/um, which is far from the
# 19 ohm/um of the layer that the tree is routed on. Leaf and trunk
# estimates then follow that layer instead.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# =====================================================================
# Macro clock pins
# =====================================================================

# The tree builder would put the 13 macros on a macro tree of their own,
# clocked well ahead of or behind the registers that feed them, and hold
# repair at their inputs would then need many more buffers. Their clock
# pins are taken off here and joined onto leaf nets of the register tree
# once it is built (clock_repair.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# =====================================================================
# scan_en buffer tree
# =====================================================================

# scan_en and test_mode are held by case analysis in func, so ordinary
# repair leaves them with every scan flop and clock gate on one net.
# They get a buffer tree like any other high-fanout net.
repair_design -case_ports

foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    puts "clock_tree: $port drives [llength [$net getITerms]] pins after buffering"
}
