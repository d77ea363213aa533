// =====================================================================
// ICGx1_ASAP7_75t_L.sv : formal model of the kit's clock gate
// =====================================================================

// The latch is open while the clock is low, so the enable of the low
// phase before an edge decides whether that edge passes.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
