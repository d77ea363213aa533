// =====================================================================
// bsd_reset_sync.sv : reset synchronizer with early port reset
// =====================================================================

module bsd_reset_sync #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             reset_n_in,
  input  logic             test_mode,
  output logic             port_reset,
  output logic [UNITS-1:0] core_reset
);

  // Non-scan stages. They sample the pin itself, so they need no reset
  // of their own and settle within three edges of the pin falling.
  logic             reset_sync_first_q;
  logic             reset_sync_second_q;
  logic             reset_sync_third_q;
  logic [UNITS-1:0] reset_last;

  always_ff @(posedge clk) begin
    reset_sync_first_q  <= ~reset_n_in;
    reset_sync_second_q <= reset_sync_first_q;
    reset_sync_third_q  <= reset_sync_second_q;
  end

  // With several units, each reads a copy of the third stage that loads
  // from the second stage as the third does. No single flop then drives
  // every reset of the domain, and the latency stays three edges. The
  // third stage itself is left to the port reset.
  if (UNITS > 1) begin : g_copies
    logic [UNITS-1:0] reset_sync_last_q;

    always_ff @(posedge clk) begin
      reset_sync_last_q <= {UNITS{reset_sync_second_q}};
    end

    assign reset_last = reset_sync_last_q;
  end else begin : g_single
    assign reset_last = reset_sync_third_q;
  end

  // Port flops are held from the second stage until the third releases,
  // so a port never leaves reset ahead of the logic behind it.
  assign port_reset = test_mode ? ~reset_n_in : (reset_sync_second_q | reset_sync_third_q);
  assign core_reset = test_mode ? {UNITS{~reset_n_in}} : reset_last;

endmodule
