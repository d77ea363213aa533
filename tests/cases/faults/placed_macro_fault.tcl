# =====================================================================
# placed_macro_fault.tcl : deliberate test bug for the placed check
# =====================================================================
# deliberate test bug: turns one macro sideways and cuts one cell's supply

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm VDD]
        if {$iterm ne "NULL"} {
            $iterm disconnect
            break
        }
    }
}

write_db $::env(FAULT_ODB)
