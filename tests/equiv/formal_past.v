// =====================================================================
// formal_past.v : value of a signal one solver step before
// =====================================================================

// Fixed at 32 bits, because an instance read by the SystemVerilog
// frontend can't override a parameter of this module.
module formal_past (
  input      [31:0] d,
  output reg [31:0] q,
  output reg        started
);

  initial started = 1'b0;

  always @($global_clock) begin
    q       <= d;
    started <= 1'b1;
  end

endmodule
