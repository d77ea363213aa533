// =====================================================================
// bsd_reset_copies.sv : last reset stage copies against the third stage
// =====================================================================

module bsd_reset_copies #(
  parameter int UNITS = 7
) (
  input logic clk,
  input logic reset_n_in,
  input logic test_mode
);

  logic             port_reset;
  logic [UNITS-1:0] core_reset;

  bsd_reset_sync #(
    .UNITS (UNITS)
  ) u_sync (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .test_mode  (test_mode),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  // No stage has an initial value, so the copies meet the third stage
  // from the first edge on.
  logic stepped = 1'b0;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
  end

  // Each copy, and so each unit's reset, is the third stage
  always_comb begin
    if (stepped) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        assert (u_sync.g_copies.reset_sync_last_q[unit] == u_sync.reset_sync_third_q);
        assert (core_reset[unit] == (test_mode ? ~reset_n_in : u_sync.reset_sync_third_q));
      end
    end
  end

endmodule
