# =====================================================================
# bsd_slice.toml : sign-off configuration of the slice, 800 MHz grade
# =====================================================================
# The 1 GHz grade's configuration, signoff/bsd_slice_1g.toml, signs the
# same layout off at 1.0 ns. Both include the shared settings.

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

# ---------------------------------------------------------------- power

# Release 1.2 recovered cell power at release 1.1's function, clocks and
# outline. The baseline is release 1.1's cell power at the workload,
# 16.654 mW (clock 3.106, sequential 7.666, combinational 5.881), from
# the sign-off report of release 1.1's layout (runs/release_1.1.rst), and
# the bound is 85% of it. The macro terms stay out of the sum, because
# they are the kit's placeholder tables and the specification's estimates.
# The 1 GHz grade's locked bound, 17.69 mW, is the same energy a cycle.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 14.156
