// =====================================================================
// cell_models.v : clock gate model for simulation
// =====================================================================

// The kit has a simulation model of the RVT clock gate only. This one
// stands in for the LVT and SLVT cells. Its latch is open while the clock
// is low and is written with a blocking assignment, so that the gated
// edge rises in the same step as the clock and no flop behind the gate
// samples a neighbour's new value.

`timescale 1ns/10ps

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
