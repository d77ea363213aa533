# =====================================================================
# bsd_slice_trial.toml : sign-off of the metal-only trial, 800 MHz
# =====================================================================
# The same trial layout as signoff/bsd_slice_1g_trial.toml, at a clk
# period of 1.25 ns. The faults of the own checks stay with the release
# configurations.

include = ["signoff/bsd_slice.limits.toml", "signoff/common/bsd_slice_common.toml"]
name    = "bsd_slice-trial"
design  = "eco/design_trial.json"

[vars]
flow    = "build/flow"
variant = "trial"

[files]
synth = "build/metal_eco/trial/synth/bsd_slice.v"
def   = "$flow/results/asap7/bsd_slice/$variant/6_final.def"
gds   = "$flow/results/asap7/bsd_slice/$variant/6_final.gds"

# Only the wires and vias of M2 to M7 may differ from the release layout.
# M1 is left out of the layers, because the check counts a via against
# both its layers, and every pin that the change joins needs its own M1
# to M2 via. The cells, and with them their M1, are held by base_layers.
[frozen]
start  = "build/metal_eco/trial/release.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "Pad"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]
