# =====================================================================
# synth.tcl : gatesyn synthesis of the slice
# =====================================================================

set top    $::env(DESIGN_NAME)
set out    $::env(SYNTH_OUT)

set_thread_count $::env(NUM_CORES)

# =====================================================================
# Libraries
# =====================================================================

# The standard cells come first because the first library sets the time
# unit. The macro views are in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# =====================================================================
# Design
# =====================================================================

read_rtl -top $top -parameter $::env(SYNTH_PARAMETERS) -ignore_assertions {*}$::env(SYNTH_RTL)
set_reset_inputs {rst_n ring_rst_n}

# Registers keep their names and are neither joined nor dropped for being
# constant, so that the RTL check of sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The SDC sources the sign-off helper and its own common file, so both
# folders are opened to the reader.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)

# =====================================================================
# Build
# =====================================================================

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_cell_usage       > $out/cell_usage.rpt
report_results          > $out/results.rpt
report_estimate         > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
