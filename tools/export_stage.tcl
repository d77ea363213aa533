# =====================================================================
# export_stage.tcl : DEF and netlist of a saved stage
# =====================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# The equivalence copy leaves out the scan outputs, which the RTL ties
# low until the chains are stitched, and the cells without logic.
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(STAGE_NETLIST)
