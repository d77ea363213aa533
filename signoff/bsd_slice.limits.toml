# bsd_slice.limits.toml: the specification's sign-off limits

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned size

[limits]
ir_drop_pct = 3                     # static drop, each rail

[routing]
top_layer        = "M7"             # signals on M2 to M7
top_supply_layer = "M9"             # M8 and M9 for power

[power]
macro_mw.fakeram_256x128    = 3.0   # estimate per 256x128 macro
macro_mw.fakeregfile_128x64 = 2.0   # estimate per two-port macro

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ---------------------------------------------------------------- ports

[[timing.port]]
name     = "s_axis_*"               # posterior stream
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axis_*"              # base-call stream
modes     = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- throughput

[[goal]]
figure = "cycles_per_beam"          # 80 cycles per timestep at beam width 32
value  = "bench_cycles_per_timestep / bench_beam_width"
max    = 2.5

[[goal]]
figure = "bench_beam_width"
min    = 24
max    = 40

# ---------------------------------------------------------------- power

# Cell power at the workload, TT, at 800 MHz (specification 8.6). The
# 1 GHz part's bound of 17.69 mW is the same energy a cycle.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 14.156

# ---------------------------------------------------------------- outline

# 52% utilization of the netlist frozen at RTL freeze (5,834 um2 of cells
# and 9,270 um2 of macros), 1.4:1, with the 2 um core margin and row
# snapping.
[[goal]]
figure = "die_area_um2"
max    = 30900
