# =====================================================================
# scan_replace.tcl : swap plain flops for scan flops
# =====================================================================

# The flow's scan insertion fails on this kit, so each DFFHQNx<n> becomes
# the SDFHx<n> of the same drive and threshold, keeping its name. SE goes
# to scan_en, and SI to the flop's own output until the chains are
# stitched after global placement.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue

    set name [$inst getName]
    set plain 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set plain 1 }
    }
    if {$plain} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}__scan]
    odb::dbInst_destroy $inst
    $scan rename $name

    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "scan_replace: $swapped flops swapped, $kept kept plain"
