# =====================================================================
# bsd_slice.toml : sign-off configuration of the slice
# =====================================================================

include = "signoff/bsd_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/bsd_slice/base/1_2_yosys.v"
def   = "build/flow/results/asap7/bsd_slice/base/6_final.def"
gds   = "build/flow/results/asap7/bsd_slice/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
