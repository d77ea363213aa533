# =====================================================================
# bsd_slice_1g.toml : sign-off configuration of the slice, 1 GHz grade
# =====================================================================
# The same layout as signoff/bsd_slice.toml (800 MHz), at a clk period
# of 1.0 ns. Its own design file gives clk at 1.0 ns, so that the bench
# and the workload's power run at that period. The locked limits hold
# the cell-power goal of this grade.

include = ["signoff/bsd_slice_1g.limits.toml", "signoff/common/bsd_slice_common.toml",
           "signoff/common/bsd_slice_faults.toml"]
design  = "design_1g.json"

# As in the 800 MHz configuration: the final layout is the ECO stage's,
# and -D layout=base or -D flow=FOLDER names another.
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
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]
