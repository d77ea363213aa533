// =====================================================================
// bsd_icg_cell.sv : functional model of the kit's clock gate
// =====================================================================

// The platform ships no simulation model of the LVT clock gate, so the
// testbench runs outside sign-off use this one.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
