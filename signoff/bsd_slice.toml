# =====================================================================
# bsd_slice.toml : sign-off configuration of the slice, 800 MHz grade
# =====================================================================
# The 1 GHz grade's configuration, signoff/bsd_slice_1g.toml, signs the
# same layout off at 1.0 ns. Both include the shared settings, and the
# locked limits of each grade hold its cell-power goal.

include = ["signoff/bsd_slice.limits.toml", "signoff/common/bsd_slice_common.toml",
           "signoff/common/bsd_slice_faults.toml"]
design  = "design.json"

# The final layout is the ECO stage's; the ECO reads the parasitics of
# the routed layout with -D layout=base. Trial layouts built in another
# folder are named with -D flow=FOLDER.
[vars]
layout = "eco"
flow   = "build/flow"

[files]
synth = "$flow/synth/bsd_slice.v"
def   = "$flow/results/asap7/bsd_slice/$layout/6_final.def"
gds   = "$flow/results/asap7/bsd_slice/$layout/6_final.gds"

# ---------------------------------------------------------------- modes

# The func constraints take the clk period of the grade from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]
