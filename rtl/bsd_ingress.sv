// =====================================================================
// bsd_ingress.sv : posterior capture, queue and row read
// =====================================================================

module bsd_ingress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [319:0] s_axis_tdata,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         row_request,
  output logic         row_valid,
  output logic [344:0] row_data,
  output logic         row_available,
  output logic         queue_empty,
  output logic         queue_full
);

  localparam int ROW_BITS   = 345;
  localparam int MACRO_BITS = 128;
  localparam int DEPTH      = 256;

  // =====================================================================
  // Queue counts
  // =====================================================================

  // Held counts rows in the macros not yet read, stored those not yet
  // requested.
  logic       capture_valid_q;
  logic       tready_q;
  logic       read_now;
  logic       write_now;
  logic [8:0] held_q;
  logic [8:0] held_next;
  logic [8:0] stored_q;
  logic [8:0] stored_next;
  logic       available_q;
  logic       read_pending_q;

  assign write_now   = capture_valid_q & ~read_now;
  assign held_next   = held_q + {8'd0, write_now} - {8'd0, read_now};
  assign stored_next = stored_q + {8'd0, write_now} - {8'd0, row_request};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      available_q <= 1'b0;
    end else begin
      available_q <= (stored_next != 9'd0);
    end
  end

  // Counts and pointers move only on a write, a request or a read
  logic queue_enable;
  logic queue_clock;

  assign queue_enable = core_reset | write_now | read_now | row_request;

  bsd_clock_gate queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (core_reset) begin
      held_q   <= '0;
      stored_q <= '0;
    end else begin
      held_q   <= held_next;
      stored_q <= stored_next;
    end
  end

  // =====================================================================
  // Control flops at the stream pins
  // =====================================================================

  // Each flop below has two next values, for tvalid low (index 0) and
  // high (index 1), computed from registers with the reset folded in.
  // The pin selects between them at the flop, because it arrives half a
  // period late. The keep attribute stops synthesis from merging the
  // selection back into the cones, which it does while the estimate
  // still meets the clock.
  logic       capture_held;
  logic [1:0] capture_valid_next;
  logic [1:0] full_next;
  logic       full_q;
  logic       empty_q;

  (* keep *) logic [1:0] capture_valid_d;
  (* keep *) logic [1:0] full_d;
  (* keep *) logic [1:0] empty_d;
  (* keep *) logic [1:0] tready_d;

  // The stage reloads whenever tready is high, because a beat held there
  // is always written in such a cycle. It holds only across a queue read.
  assign capture_held          = capture_valid_q & read_now;
  assign capture_valid_next[0] = ~tready_q & capture_held;
  assign capture_valid_next[1] = tready_q | capture_held;

  // Ready is low for a read
  for (genvar valid = 0; valid < 2; valid++) begin : g_next
    assign full_next[valid] = capture_valid_next[valid] ? (held_next == 9'(DEPTH - 1)) : (held_next == 9'(DEPTH));

    assign capture_valid_d[valid] = ~port_reset & capture_valid_next[valid];
    assign full_d[valid]          = ~core_reset & full_next[valid];
    assign empty_d[valid]         = core_reset | (~capture_valid_next[valid] & (held_next == 9'd0));
    assign tready_d[valid]        = ~port_reset & ~row_request & ~full_next[valid];
  end

  always_ff @(posedge clk) begin
    capture_valid_q <= s_axis_tvalid ? capture_valid_d[1] : capture_valid_d[0];
    full_q          <= s_axis_tvalid ? full_d[1] : full_d[0];
    empty_q         <= s_axis_tvalid ? empty_d[1] : empty_d[0];
    tready_q        <= s_axis_tvalid ? tready_d[1] : tready_d[0];
  end

  assign s_axis_tready = tready_q;
  assign row_available = available_q;
  assign queue_empty   = empty_q;
  assign queue_full    = full_q;

  // =====================================================================
  // Capture row
  // =====================================================================

  logic [ROW_BITS-1:0] capture_row_q;
  logic                capture_enable;
  logic                capture_clock;

  // The row is clocked only for an accepted beat. Its contents matter
  // only while capture_valid_q is high.
  assign capture_enable = port_reset | (tready_q & s_axis_tvalid);

  bsd_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  // Capture flops under the pins
  always_ff @(posedge capture_clock) begin
    if (port_reset) begin
      capture_row_q <= '0;
    end else begin
      capture_row_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // =====================================================================
  // Pointers
  // =====================================================================

  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= row_request;
    end
  end

  assign read_now = read_pending_q;

  always_ff @(posedge queue_clock) begin
    if (core_reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {7'd0, write_now};
      read_pointer_q  <= read_pointer_q + {7'd0, read_now};
    end
  end

  // =====================================================================
  // Queue macros
  // =====================================================================

  logic [3*MACRO_BITS-1:0] macro_write_data;
  logic [3*MACRO_BITS-1:0] macro_read_data;
  logic [7:0]              macro_address;
  logic                    macro_enable;

  // Row in pin order, macro 0 lowest
  assign macro_write_data = {{(3*MACRO_BITS-ROW_BITS){1'b0}}, capture_row_q};
  assign macro_address    = read_now ? read_pointer_q : write_pointer_q;
  assign macro_enable     = read_now | write_now;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    bsd_sram_sp_256x128 u_posterior (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_now),
      .address      (macro_address),
      .write_data   (macro_write_data[m*MACRO_BITS +: MACRO_BITS]),
      .read_data    (macro_read_data[m*MACRO_BITS +: MACRO_BITS])
    );
  end

  // =====================================================================
  // Row register
  // =====================================================================

  logic                read_data_valid_q;
  logic                row_valid_q;
  logic [ROW_BITS-1:0] row_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_data_valid_q <= 1'b0;
      row_valid_q       <= 1'b0;
    end else begin
      read_data_valid_q <= read_now;
      row_valid_q       <= read_data_valid_q;
    end
  end

  logic row_enable;
  logic row_clock;

  assign row_enable = core_reset | read_data_valid_q;

  bsd_clock_gate row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (core_reset) begin
      row_data_q <= '0;
    end else begin
      row_data_q <= macro_read_data[ROW_BITS-1:0];
    end
  end

  assign row_valid = row_valid_q;
  assign row_data  = row_data_q;

endmodule
