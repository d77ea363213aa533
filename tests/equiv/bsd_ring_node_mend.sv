// =====================================================================
// bsd_ring_node_mend.sv : core_ready gate and held read data
// =====================================================================

module bsd_ring_node_mend (
  input logic       ring_clk,
  input logic       ring_reset,
  input logic       ring_port_reset,
  input logic [7:0] ring_in_data,
  input logic       ring_in_frame,
  input logic       core_reset,
  input logic       startup_done,
  input logic       core_idle,
  input logic       queue_full,
  input logic       timestep_done
);

  logic        clk;
  logic [6:0]  depth;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        started;

  formal_clock u_clock (
    .clk (clk)
  );

  // =====================================================================
  // Environment
  // =====================================================================

  // core_ready as the sequencer makes it, cleared at an edge of clk in
  // core reset and set by startup_done. The node needs the sweep to last
  // at least two edges of ring_clk after the release, which is all that
  // is assumed of startup_done. A core reset counts from its own level,
  // so that the count restarts between two edges of ring_clk.
  logic       core_ready;
  logic [1:0] ring_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (core_reset)
      core_ready <= 1'b0;
    else if (startup_done)
      core_ready <= 1'b1;
  end

  always_ff @(posedge ring_clk or posedge core_reset) begin
    if (core_reset) begin
      ring_edges <= 2'd0;
    end else if (ring_edges != 2'd2) begin
      ring_edges <= ring_edges + 2'd1;
    end
  end

  always_comb begin
    if (ring_edges != 2'd2)
      assume (!startup_done);
  end

  // =====================================================================
  // Ring node
  // =====================================================================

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

  // Both domains reset once at an edge of their own clock
  logic ring_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      core_reset_seen <= 1'b1;
  end

  // =====================================================================
  // Values one step before
  // =====================================================================

  logic        in_capture;
  logic [31:0] previous;
  logic [15:0] read_data_before;
  logic        read_done_before;
  logic        acknowledge_before;
  logic        access_before;
  logic        ready_before;
  logic        capture_before;
  logic        clk_before;
  logic        checking_before;
  logic        checking;
  logic        changed;

  // The ring may capture the read data from the edge that puts the
  // acknowledge into its synchronizer until the edge that drops the
  // request.
  assign in_capture = u_dut.request_q
                    & (u_dut.u_acknowledge_sync.sync_first_q | u_dut.u_acknowledge_sync.sync_second_q);
  assign checking   = ring_reset_seen & core_reset_seen;

  formal_past u_previous (
    .d       ({8'd0, checking, clk, in_capture, core_ready, u_dut.access, u_dut.acknowledge_q,
               u_dut.core_read_done_q, u_dut.core_read_data_q}),
    .q       (previous),
    .started (started)
  );

  assign read_data_before   = previous[15:0];
  assign read_done_before   = previous[16];
  assign acknowledge_before = previous[17];
  assign access_before      = previous[18];
  assign ready_before       = previous[19];
  assign capture_before     = previous[20];
  assign clk_before         = previous[21];
  assign checking_before    = previous[22];

  assign changed = (u_dut.core_read_data_q != read_data_before) | (u_dut.core_read_done_q != read_done_before);

  // =====================================================================
  // Properties
  // =====================================================================

  // Task capture defines CAPTURE_ONLY and keeps the crossing property
  // alone, so that a planted fault can be held to it.
  always_comb begin
    if (started && checking_before) begin
`ifndef CAPTURE_ONLY
      // no acknowledge and no read data load without core_ready
      if (u_dut.acknowledge_q && !acknowledge_before)
        assert (clk && !clk_before && ready_before);
      if (changed)
        assert (clk && !clk_before && access_before && ready_before);

      // read data and done flag still while the acknowledge is high
      if (changed)
        assert (!acknowledge_before);
`endif

      // and still while the ring may capture them, a core reset included
      if (changed)
        assert (!capture_before);
    end

`ifndef CAPTURE_ONLY
    // no core register access accepted while STATUS.core_ready is 0
    if (!u_dut.core_ready_sync)
      assert (u_dut.response != 2'b01);
`endif
  end

  // =====================================================================
  // Reach
  // =====================================================================

  // a core reset while the ring may capture, and the capture after it
  logic reset_in_capture = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && core_reset && in_capture)
      reset_in_capture <= 1'b1;
  end

  always_comb begin
    if (started && checking_before) begin
      cover (reset_in_capture && capture_before && !u_dut.request_q && u_dut.readback_valid_q);
      cover (u_dut.request_q && u_dut.acknowledge_seen && !u_dut.transfer_write_q && !u_dut.core_read_done_q);
    end
  end

endmodule
