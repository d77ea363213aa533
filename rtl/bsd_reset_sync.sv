// =====================================================================
// bsd_reset_sync.sv : reset synchronizer with early port reset
// =====================================================================

module bsd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic port_reset,
  output logic core_reset
);

  // Non-scan stages. They sample the pin itself, so they need no reset
  // of their own and settle within three edges of the pin falling.
  logic reset_sync_first_q;
  logic reset_sync_second_q;
  logic reset_sync_third_q;

  always_ff @(posedge clk) begin
    reset_sync_first_q  <= ~reset_n_in;
    reset_sync_second_q <= reset_sync_first_q;
    reset_sync_third_q  <= reset_sync_second_q;
  end

  // Port flops are held from the second stage until the third releases,
  // so a port never leaves reset ahead of the logic behind it.
  assign port_reset = test_mode ? ~reset_n_in : (reset_sync_second_q | reset_sync_third_q);
  assign core_reset = test_mode ? ~reset_n_in : reset_sync_third_q;

endmodule
