# =====================================================================
# bsd_slice_1g_trial.toml : sign-off of the metal-only trial, 1 GHz
# =====================================================================
# The trial layout is release 1.4's final layout with spare cells rewired
# for STATUS.write_done (make metal-eco). The RTL and testbench are the
# patched copies that the design file names. The faults of the own checks
# stay with the release configurations.

include = ["signoff/bsd_slice_1g.limits.toml", "signoff/common/bsd_slice_common.toml"]
name    = "bsd_slice_1g-trial"
design  = "eco/design_trial_1g.json"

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
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]
