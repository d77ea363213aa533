// =====================================================================
// bsd_ring_node_flag_held.sv : held flag, its synchronizer and read bits
// =====================================================================

module bsd_ring_node_flag_held (
  input logic       ring_clk,
  input logic       ring_reset,
  input logic       ring_port_reset,
  input logic [7:0] ring_in_data,
  input logic       ring_in_frame,
  input logic       clk,
  input logic       core_reset,
  input logic       core_ready,
  input logic       core_idle,
  input logic       queue_full,
  input logic       timestep_done,
  input logic       scan_en
);

  logic [6:0] depth;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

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
    .scan_en         (scan_en)
  );

  // Ring reset seen at an edge
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_reset_seen <= 1'b1;
    end
  end

  // Flag, both stages, STATUS bit 6 and EVENTS bit 1
  always_comb begin
    assert (u_dut.queue_full_seen_q == 1'b0);
    if (u_dut.transfer_events_q & ~u_dut.transfer_timesteps_q) begin
      assert (u_dut.core_register_value[1] == 1'b0);
    end
    if (ring_reset_seen) begin
      assert (u_dut.u_queue_full_seen_sync.sync_first_q == 1'b0);
      assert (u_dut.u_queue_full_seen_sync.sync_second_q == 1'b0);
      assert (u_dut.status_value[6] == 1'b0);
    end
  end

endmodule
