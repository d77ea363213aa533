# =====================================================================
# pdn.tcl : M1/M2 rails, M8/M9 mesh and macro via stacks
# =====================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid
# =====================================================================

# The M9 straps are the block's supply pins. Thin M5 straps, as in the
# kit's own grid, carry the rails up to the mesh and cross the macros'
# M4 supply pins. Stacks from M2 straight to M9 left rows unconnected
# (PDN-0179), and so did M8 straps over 0.5 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -spacing 0.072 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 0.48  -pitch 16.0 -spacing 7.52  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.2   -pitch 16.0 -spacing 6.8   -offset 4.0

# Wide via arrays break the deck's cut spacing, so their cuts are
# spread to a pitch that passes: V6 in the stack from M5 to M8 wants
# 45 nm between cuts, and the grid's own arrays left 2,515 faults there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =====================================================================
# Macro grid
# =====================================================================

# The core's M5 straps cross a register file only once or twice, and
# the drop at the banks reached 4.9%, against under 1.5% in the rows. A
# macro grid of M5 straps at a fifth of the core pitch joins every macro's
# M4 supply pins to the M8 straps above it.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -spacing 0.072 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}
