# bsd_slice_1g.limits.toml: the specification's sign-off limits of the
# 1 GHz speed grade. The same limits as the 800 MHz part in every other
# respect: uncertainty, port budgets in absolute time, ring and scan
# shift clocks, layers, IR drop, SLVT share, outline.

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned size

[limits]
ir_drop_pct = 3                     # static drop, each rail

[routing]
top_layer        = "M7"             # signals on M2 to M7
top_supply_layer = "M9"             # M8 and M9 for power

# The macro estimates of 3.0 and 2.0 mW hold at 800 MHz. The macros take
# the same accesses a cycle at 1 GHz, so each estimate is scaled by the
# clock ratio, 1.25.
[power]
macro_mw.fakeram_256x128    = 3.75  # estimate per 256x128 macro at 1 GHz
macro_mw.fakeregfile_128x64 = 2.5   # estimate per two-port macro at 1 GHz

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# The neighbours' output and input times do not scale with the clock,
# so the budgets stay in absolute time.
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

# Cell power at the workload: the 800 MHz part's bound of 14.156 mW,
# scaled to 1 GHz at the same energy a cycle.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 17.69

# ---------------------------------------------------------------- outline

# The outline of the 800 MHz part, so that the grades share one abstract.
[[goal]]
figure = "die_area_um2"
max    = 30900
