// =====================================================================
// bsd_ring_node.sv : register ring node and core registers
// =====================================================================

module bsd_ring_node #(
  parameter int BEAM_WIDTH = 32
) (
  // Ring domain
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_port_reset,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  // Core domain
  input  logic       clk,
  input  logic       core_reset,
  input  logic       core_ready,
  input  logic       core_idle,
  input  logic       queue_full,
  input  logic       timestep_done,
  output logic [6:0] depth,

  // Test
  input  logic       scan_en
);

  localparam int ROWS_PER_READ = (BEAM_WIDTH <= 32) ? 1 : 2;
  localparam int DEPTH_MAX     = (5 * BEAM_WIDTH - 16) / (2 * ROWS_PER_READ);

  localparam logic [5:0] REG_STATUS    = 6'h00;
  localparam logic [5:0] REG_READBACK  = 6'h01;
  localparam logic [5:0] REG_IDENT     = 6'h02;
  localparam logic [5:0] REG_DEPTH     = 6'h10;
  localparam logic [5:0] REG_EVENTS    = 6'h11;
  localparam logic [5:0] REG_TIMESTEPS = 6'h12;

  localparam logic [1:0] OP_STATUS = 2'b00;
  localparam logic [1:0] OP_WRITE  = 2'b01;
  localparam logic [1:0] OP_READ   = 2'b10;

  localparam logic [1:0] RESPONSE_REFUSED  = 2'b00;
  localparam logic [1:0] RESPONSE_ACCEPTED = 2'b01;
  localparam logic [1:0] RESPONSE_ERROR    = 2'b10;
  localparam logic [1:0] RESPONSE_DATA     = 2'b11;

  localparam logic [15:0] IDENT_VALUE = {8'(BEAM_WIDTH), 8'(DEPTH_MAX)};

  // Crossing signals
  logic        request_q;
  logic        acknowledge_q;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        transfer_write_q;
  logic        transfer_events_q;
  logic        transfer_timesteps_q;
  logic [15:0] transfer_data_q;
  logic [15:0] core_read_data_q;
  logic        core_read_done_q;
  logic        reset_seen_q;
  logic        queue_full_seen_q;

  // =====================================================================
  // Ring domain: status synchronizers
  // =====================================================================

  logic core_ready_sync;
  logic core_idle_sync;
  logic queue_full_sync;
  logic reset_seen_sync;
  logic queue_full_seen_sync;

  bsd_sync_2ff u_acknowledge_sync (.clk(ring_clk), .reset(ring_reset), .d(acknowledge_q), .q(acknowledge_seen));
  bsd_sync_2ff u_core_ready_sync  (.clk(ring_clk), .reset(ring_reset), .d(core_ready),    .q(core_ready_sync));
  bsd_sync_2ff u_core_idle_sync   (.clk(ring_clk), .reset(ring_reset), .d(core_idle),     .q(core_idle_sync));
  bsd_sync_2ff u_queue_full_sync  (.clk(ring_clk), .reset(ring_reset), .d(queue_full),    .q(queue_full_sync));
  bsd_sync_2ff u_reset_seen_sync  (.clk(ring_clk), .reset(ring_reset), .d(reset_seen_q),  .q(reset_seen_sync));
  bsd_sync_2ff u_queue_full_seen_sync (.clk(ring_clk), .reset(ring_reset), .d(queue_full_seen_q), .q(queue_full_seen_sync));

  // =====================================================================
  // Ring domain: frame position
  // =====================================================================

  // Index of the byte at the input, 4 for any byte after the fourth.
  // A frame already under way when the reset ends is forwarded as it
  // stands, so that its tail is never taken for a new frame.
  logic [2:0] byte_index_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_index_q <= ring_in_frame ? 3'd4 : 3'd0;
    end else if (~ring_in_frame) begin
      byte_index_q <= 3'd0;
    end else if (byte_index_q != 3'd4) begin
      byte_index_q <= byte_index_q + 3'd1;
    end
  end

  logic at_byte0;
  logic at_byte1;
  logic at_byte2;
  logic at_byte3;

  assign at_byte0 = ring_in_frame & (byte_index_q == 3'd0);
  assign at_byte1 = ring_in_frame & (byte_index_q == 3'd1);
  assign at_byte2 = ring_in_frame & (byte_index_q == 3'd2);
  assign at_byte3 = ring_in_frame & (byte_index_q == 3'd3);

  // =====================================================================
  // Ring domain: operation decode
  // =====================================================================

  logic        addressed_q;
  logic        send_data_q;
  logic        start_pending_q;
  logic        operation_write_q;
  logic        operation_events_q;
  logic        operation_timesteps_q;
  logic [15:0] read_value_q;
  logic [7:0]  write_low_q;
  logic        readback_valid_q;
  logic [15:0] readback_q;
  logic        busy;

  logic [1:0]  operation;
  logic [5:0]  register_address;
  logic        core_register;
  logic        ring_register;
  logic        core_refused;
  logic [1:0]  response;
  logic [15:0] status_value;
  logic [15:0] ring_register_value;

  assign busy             = request_q | acknowledge_seen;
  assign operation        = ring_in_data[7:6];
  assign register_address = ring_in_data[5:0];
  assign core_register    = (register_address == REG_DEPTH) | (register_address == REG_EVENTS) | (register_address == REG_TIMESTEPS);
  assign ring_register    = (register_address == REG_STATUS) | (register_address == REG_READBACK) | (register_address == REG_IDENT);

  // Response. A core access is refused while a transfer is in flight,
  // and while the core is in reset or its start-up sweep runs, as
  // STATUS.core_ready shows it.
  assign core_refused = busy | ~core_ready_sync;

  always_comb begin
    case (operation)
      OP_STATUS: response = RESPONSE_DATA;
      OP_WRITE:  response = core_register ? (core_refused ? RESPONSE_REFUSED : RESPONSE_ACCEPTED) : RESPONSE_ERROR;
      OP_READ:   response = ring_register ? RESPONSE_DATA : (core_register ? (core_refused ? RESPONSE_REFUSED : RESPONSE_ACCEPTED) : RESPONSE_ERROR);
      default:   response = RESPONSE_ERROR;
    endcase
  end

  assign status_value = {9'd0, queue_full_seen_sync, reset_seen_sync, queue_full_sync, core_idle_sync, core_ready_sync, readback_valid_q, busy};

  // Ring register read
  always_comb begin
    case (register_address)
      REG_READBACK: ring_register_value = readback_q;
      REG_IDENT:    ring_register_value = IDENT_VALUE;
      default:      ring_register_value = status_value;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      addressed_q           <= 1'b0;
      send_data_q           <= 1'b0;
      start_pending_q       <= 1'b0;
      operation_write_q     <= 1'b0;
      operation_events_q    <= 1'b0;
      operation_timesteps_q <= 1'b0;
      read_value_q          <= '0;
      write_low_q           <= '0;
    end else begin
      if (at_byte0) begin
        addressed_q <= (ring_in_data == 8'd0);
      end
      if (at_byte1) begin
        send_data_q           <= (response == RESPONSE_DATA);
        start_pending_q       <= (response == RESPONSE_ACCEPTED);
        operation_write_q     <= (operation == OP_WRITE);
        operation_events_q    <= (register_address == REG_EVENTS);
        operation_timesteps_q <= (register_address == REG_TIMESTEPS);
        read_value_q          <= (operation == OP_STATUS) ? status_value : ring_register_value;
      end
      if (at_byte2) begin
        write_low_q <= ring_in_data;
      end
    end
  end

  // =====================================================================
  // Ring domain: forwarding
  // =====================================================================

  logic [7:0] out_data_next;
  logic [7:0] out_data_q;
  logic       out_frame_q;

  always_comb begin
    out_data_next = ring_in_data;
    if (at_byte0) begin
      out_data_next = ring_in_data - 8'd1;
    end else if (at_byte1 & addressed_q) begin
      out_data_next = {response, register_address};
    end else if (at_byte2 & addressed_q & send_data_q) begin
      out_data_next = read_value_q[7:0];
    end else if (at_byte3 & addressed_q & send_data_q) begin
      out_data_next = read_value_q[15:8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_reset) begin
      out_data_q  <= '0;
      out_frame_q <= 1'b0;
    end else begin
      out_data_q  <= out_data_next;
      out_frame_q <= ring_in_frame;
    end
  end

  assign ring_out_data  = out_data_q;
  assign ring_out_frame = out_frame_q;

  // =====================================================================
  // Ring domain: transfer request
  // =====================================================================

  logic transfer_start;

  assign transfer_start = at_byte3 & addressed_q & start_pending_q;

  // Held across a ring reset, because the core may still be performing
  // the access that they describe.
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      transfer_write_q     <= operation_write_q;
      transfer_events_q    <= operation_events_q;
      transfer_timesteps_q <= operation_timesteps_q;
      transfer_data_q      <= {ring_in_data, write_low_q};
    end
  end

  // Request and READBACK. A read completes only if the core performed
  // it; one that a core reset cancelled leaves READBACK as it was and
  // STATUS.readback_valid at 0.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q        <= 1'b0;
      readback_valid_q <= 1'b0;
      readback_q       <= '0;
    end else if (transfer_start) begin
      request_q        <= 1'b1;
      readback_valid_q <= 1'b0;
    end else if (request_q & acknowledge_seen) begin
      request_q <= 1'b0;
      if (~transfer_write_q & core_read_done_q) begin
        readback_q       <= core_read_data_q;
        readback_valid_q <= 1'b1;
      end
    end
  end

  // =====================================================================
  // Core domain: transfer acknowledge
  // =====================================================================

  bsd_sync_2ff u_request_sync (.clk(clk), .reset(core_reset), .d(request_q), .q(request_seen));

  // A request already high when the core leaves reset belongs to an
  // access that the reset cancelled. It is acknowledged without effect.
  // The synchronizer restarts from zero, so its output is trusted only
  // from the third cycle after the release.
  //
  // No request is acknowledged before core_ready, that is, before the
  // start-up sweep after a core reset has finished. An acknowledge that
  // the ring caught before the reset is captured, and its request
  // dropped, within three ring cycles, so the read data register, which
  // loads only in a cycle in which the core takes a request, holds still
  // until then.
  logic [1:0] settle_q;
  logic       stale_q;
  logic       access;
  logic       perform;

  assign access  = request_seen & ~acknowledge_q & core_ready;
  assign perform = access & ~stale_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_q <= 2'b00;
      stale_q  <= 1'b1;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] & ~request_seen) begin
        stale_q <= 1'b0;
      end
    end
  end

  // Four-phase acknowledge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else if (access) begin
      acknowledge_q <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  // =====================================================================
  // Core domain: registers
  // =====================================================================

  logic [6:0]  depth_q;
  logic [6:0]  depth_clamped;
  logic [15:0] timesteps_q;
  logic [15:0] core_register_value;

  // Depth clamp
  assign depth_clamped = (transfer_data_q == 16'd0)                ? 7'd1 :
                         (transfer_data_q > 16'(DEPTH_MAX))        ? 7'(DEPTH_MAX) :
                                                                     transfer_data_q[6:0];

  assign core_register_value = transfer_timesteps_q ? timesteps_q :
                               transfer_events_q    ? {14'd0, queue_full_seen_q, reset_seen_q} :
                                                      {9'd0, depth_q};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      depth_q <= 7'(DEPTH_MAX);
    end else if (perform & transfer_write_q & ~transfer_events_q & ~transfer_timesteps_q) begin
      depth_q <= depth_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen_q <= 1'b1;
    end else if (perform & transfer_write_q & transfer_events_q & transfer_data_q[0]) begin
      reset_seen_q <= 1'b0;
    end
  end

  // A full queue in the cycle of a clearing write sets the flag, so that
  // no event is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_full_seen_q <= 1'b0;
    end else if (queue_full) begin
      queue_full_seen_q <= 1'b1;
    end else if (perform & transfer_write_q & transfer_events_q & transfer_data_q[1]) begin
      queue_full_seen_q <= 1'b0;
    end
  end

  // A timestep that finishes in the cycle of a clearing write is counted
  // before the write, so the register holds 0 after it. The gate opens on
  // any performed access, to keep the held transfer registers, which
  // cross from the ring clock, out of the gate enable.
  logic timesteps_clock;

  bsd_clock_gate u_timesteps_gate (
    .clk         (clk),
    .enable      (core_reset | perform | timestep_done),
    .test_enable (scan_en),
    .gated_clock (timesteps_clock)
  );

  always_ff @(posedge timesteps_clock) begin
    if (core_reset) begin
      timesteps_q <= '0;
    end else if (perform & transfer_write_q & transfer_timesteps_q) begin
      timesteps_q <= '0;
    end else if (timestep_done) begin
      timesteps_q <= timesteps_q + 16'd1;
    end
  end

  // Read data for READBACK, and whether the core performed the access
  // No reset: the ring samples these registers once it sees the
  // acknowledge, and a core reset at that moment must not change them
  // under the sampling. For the same reason core_reset stays out of
  // their gate enable.
  logic read_data_clock;

  bsd_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    core_read_data_q <= stale_q ? 16'd0 : core_register_value;
    core_read_done_q <= ~stale_q;
  end

  assign depth = depth_q;

endmodule
