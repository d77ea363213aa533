# =====================================================================
# bsd_slice_r15.toml : sign-off of release 1.5, 800 MHz grade
# =====================================================================
# Release 1.5 is release 1.4's final layout with spare cells rewired for
# EVENTS.queue_full_seen (make metal-eco). The RTL and testbench are the
# patched copies that the design file names, and the netlist's reference
# is the patched RTL's synthesis.

include = ["signoff/bsd_slice.limits.toml", "signoff/common/bsd_slice_common.toml",
           "signoff/common/bsd_slice_faults.toml", "signoff/common/bsd_slice_r15.toml"]
design  = "eco/design_r15.json"

[vars]
flow    = "build/flow"
variant = "r15"

[files]
synth = "build/metal_eco/$variant/synth/bsd_slice.v"
def   = "$flow/results/asap7/bsd_slice/$variant/6_final.def"
gds   = "$flow/results/asap7/bsd_slice/$variant/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]
