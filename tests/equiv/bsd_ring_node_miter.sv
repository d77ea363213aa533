// =====================================================================
// bsd_ring_node_miter.sv : held-off ring node against release 1.1
// =====================================================================

module bsd_ring_node_miter (
  input logic       ring_clk,
  input logic       ring_reset_free,
  input logic       ring_port_reset_free,
  input logic [7:0] ring_in_data,
  input logic       ring_in_frame,
  input logic       core_reset_free,
  input logic       core_ready,
  input logic       core_idle,
  input logic       queue_full,
  input logic       timestep_done
);

  // =====================================================================
  // Clocks and resets
  // =====================================================================

  // clk toggles at every step. ring_clk is free, so that every phase
  // and ratio between the two clocks is taken. At power-up the core
  // reset lasts until the ring reset has acted, as the interface
  // specification, section 4.1, requires of rst_n.
  logic       clk;
  logic [1:0] cycle = 2'd0;
  logic [1:0] ring_cycle = 2'd0;
  logic       core_reset;
  logic       ring_reset;
  logic       ring_port_reset;
  logic       checking;
  logic       ring_checking;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_cycle != 2'd3)
      ring_cycle <= ring_cycle + 2'd1;
  end

  assign core_reset      = core_reset_free | (cycle < 2'd2) | (ring_cycle < 2'd2);
  assign ring_reset      = ring_reset_free | (ring_cycle < 2'd2);
  assign ring_port_reset = ring_port_reset_free | (ring_cycle < 2'd2);
  assign checking        = (cycle != 2'd0);
  assign ring_checking   = (ring_cycle != 2'd0);

  // =====================================================================
  // Both releases
  // =====================================================================

  logic [7:0] new_ring_out_data;
  logic       new_ring_out_frame;
  logic [6:0] new_depth;
  logic [7:0] old_ring_out_data;
  logic       old_ring_out_frame;
  logic [6:0] old_depth;

  bsd_ring_node u_new (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (new_ring_out_data),
    .ring_out_frame  (new_ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .core_idle       (core_idle),
    .queue_full      (queue_full),
    .timestep_done   (timestep_done),
    .depth           (new_depth),
    .scan_en         (1'b0)
  );

  bsd_ring_node_r11 u_old (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (old_ring_out_data),
    .ring_out_frame  (old_ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .core_idle       (core_idle),
    .queue_full      (queue_full),
    .timestep_done   (timestep_done),
    .depth           (old_depth)
  );

  // =====================================================================
  // Read data qualifier
  // =====================================================================

  // The core read data has no reset and is defined from the first access
  // after the core reset on. Before that each release holds its own
  // power-up value.
  logic read_data_defined = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && u_old.access)
      read_data_defined <= 1'b1;
  end

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Registers of the core domain once it has been reset
  always_comb begin
    if (checking) begin
      assert (new_depth == old_depth);
      assert (u_new.request_seen == u_old.request_seen);
      assert (u_new.acknowledge_q == u_old.acknowledge_q);
      assert (u_new.settle_q == u_old.settle_q);
      assert (u_new.stale_q == u_old.stale_q);
      assert (u_new.reset_seen_q == u_old.reset_seen_q);
      assert (u_new.timesteps_q == u_old.timesteps_q);
    end
  end

  // The ring domain is compared once it has been reset.
  always_comb begin
    if (read_data_defined)
      assert (u_new.core_read_data_q == u_old.core_read_data_q);
    if (ring_checking) begin
      assert (new_ring_out_data == old_ring_out_data);
      assert (new_ring_out_frame == old_ring_out_frame);
      assert (u_new.request_q == u_old.request_q);
      assert (u_new.readback_valid_q == u_old.readback_valid_q);
      assert (u_new.readback_q == u_old.readback_q);
    end
  end

  // =====================================================================
  // Reach
  // =====================================================================

  // a completed core read, and TIMESTEPS past one count
  always_comb begin
    if (ring_checking && checking) begin
      cover (u_old.readback_valid_q && read_data_defined);
      cover (u_old.timesteps_q == 16'd2);
    end
  end

endmodule
