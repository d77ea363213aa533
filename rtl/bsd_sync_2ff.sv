// =====================================================================
// bsd_sync_2ff.sv : two-flop level synchronizer
// =====================================================================

module bsd_sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic sync_first_q;
  logic sync_second_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_first_q  <= 1'b0;
      sync_second_q <= 1'b0;
    end else begin
      sync_first_q  <= d;
      sync_second_q <= sync_first_q;
    end
  end

  assign q = sync_second_q;

endmodule
