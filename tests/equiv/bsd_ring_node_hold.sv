// =====================================================================
// bsd_ring_node_hold.sv : core read data changes only after an access
// =====================================================================

module bsd_ring_node_hold (
  input logic       ring_clk,
  input logic       ring_reset,
  input logic       ring_port_reset,
  input logic [7:0] ring_in_data,
  input logic       ring_in_frame,
  input logic       core_reset,
  input logic       core_ready,
  input logic       core_idle,
  input logic       queue_full,
  input logic       timestep_done
);

  logic        clk;
  logic [6:0]  depth;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] read_data_before;
  logic        access_before;
  logic        clk_before;
  logic        started;

  formal_clock u_clock (
    .clk (clk)
  );

  // Functional mode: scan_en low
  bsd_ring_node u_dut (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .core_idle       (core_idle),
    .queue_full      (queue_full),
    .timestep_done   (timestep_done),
    .depth           (depth),
    .scan_en         (1'b0)
  );

  // values one step before
  logic [31:0] previous;

  formal_past u_previous (
    .d       ({13'd0, clk, u_dut.access, u_dut.core_read_data_q}),
    .q       (previous),
    .started (started)
  );

  assign read_data_before = previous[15:0];
  assign access_before    = previous[16];
  assign clk_before       = previous[17];

  // A new value appears only on a rising edge of clk that ends a cycle
  // in which access was high.
  always_comb begin
    if (started && u_dut.core_read_data_q != read_data_before)
      assert (clk && !clk_before && access_before);
  end

endmodule
