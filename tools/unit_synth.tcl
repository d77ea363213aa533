# =====================================================================
# unit_synth.tcl : gatesyn netlist of one unit for its proofs
# =====================================================================

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)

set_thread_count $::env(UNIT_THREADS)

foreach lib $::env(UNIT_LIBS) {
    read_liberty $lib
}

# =====================================================================
# Design
# =====================================================================

set parameters {}
foreach parameter $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters -ignore_assertions {*}$::env(UNIT_RTL)

# Every register keeps its RTL name, constant or not, so that the proof
# pairs each one with the register of the same name in the reference.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =====================================================================
# Build
# =====================================================================

synthesize -period $::env(UNIT_PERIOD_PS) -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
