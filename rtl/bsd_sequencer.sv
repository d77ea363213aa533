// =====================================================================
// bsd_sequencer.sv : timestep and chunk control
// =====================================================================

module bsd_sequencer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Posterior queue
  input  logic        row_available,
  input  logic        queue_empty,
  output logic        row_request,
  input  logic        row_valid,
  input  logic        row_last,
  input  logic [23:0] row_user,

  // Expander
  output logic        scores_load,
  output logic        list_load,
  output logic        root_load,
  output logic        start,
  input  logic        expander_done,

  // Merge and sorter
  output logic        fill_start,
  input  logic        startup_done,
  input  logic        merge_idle,
  input  logic        sorter_busy,
  output logic        sorter_clear,

  // Traceback
  input  logic        traceback_ready,
  input  logic        traceback_idle,
  output logic        row_write,
  output logic        chunk_first,
  output logic        chunk_last,
  output logic [6:0]  depth,
  output logic [23:0] chunk_user,

  // Core registers and status
  input  logic [6:0]  depth_register,
  output logic        core_ready,
  output logic        core_idle
);

  // =====================================================================
  // Timestep state
  // =====================================================================

  typedef enum logic {
    STEP_IDLE,
    STEP_BUSY
  } step_state_t;

  step_state_t step_state_q;
  logic        ready_q;
  logic        root_pending_q;
  logic        scores_loaded_q;
  logic        row_pending_q;
  logic        handover;
  logic        launch;
  logic        launch_first;

  // Done falls in the cycle after start, so in STEP_BUSY it belongs to the
  // timestep in flight. The decision is registered to keep the status of
  // four units off the wide load and clear enables. Its conditions still
  // hold in the next cycle, because nothing moves until the handover.
  logic handover_due;
  logic handover_q;

  assign handover_due = (step_state_q == STEP_BUSY) & ~handover_q & expander_done & merge_idle & ~sorter_busy & traceback_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      handover_q <= 1'b0;
    end else begin
      handover_q <= handover_due;
    end
  end

  assign handover = handover_q;

  // A timestep launches from idle, or in the handover cycle itself, with
  // the list that the handover loads.
  assign launch = scores_loaded_q & ready_q & ((step_state_q == STEP_IDLE) | handover);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_state_q <= STEP_IDLE;
    end else if (launch) begin
      step_state_q <= STEP_BUSY;
    end else if (handover) begin
      step_state_q <= STEP_IDLE;
    end
  end

  // Start-up and root list
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end else if (startup_done) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      root_pending_q <= 1'b1;
    end else begin
      root_pending_q <= 1'b0;
    end
  end

  assign fill_start = launch;
  assign start      = launch;

  // =====================================================================
  // Row fetch
  // =====================================================================

  // The score register is free once the last beam has issued, so the
  // next row is read while the merge drains.
  assign row_request = expander_done & ~scores_loaded_q & ~row_pending_q & row_available;
  assign scores_load = row_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_pending_q <= 1'b0;
    end else if (row_request) begin
      row_pending_q <= 1'b1;
    end else if (row_valid) begin
      row_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scores_loaded_q <= 1'b0;
    end else if (row_valid) begin
      scores_loaded_q <= 1'b1;
    end else if (launch) begin
      scores_loaded_q <= 1'b0;
    end
  end

  // =====================================================================
  // Chunk state
  // =====================================================================

  logic        next_last_q;
  logic [23:0] next_user_q;
  logic        first_pending_q;
  logic        step_first_q;
  logic        step_last_q;
  logic [6:0]  chunk_depth_q;
  logic [23:0] chunk_user_q;

  // Flags of the loaded row
  logic next_enable;
  logic next_clock;

  assign next_enable = core_reset | row_valid;

  bsd_clock_gate next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (core_reset) begin
      next_last_q <= 1'b0;
      next_user_q <= '0;
    end else begin
      next_last_q <= row_last;
      next_user_q <= row_user;
    end
  end

  // A timestep that launches in a handover cycle follows the chunk state
  // that the handover leaves, not the registered one.
  assign launch_first = handover ? step_last_q : first_pending_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_pending_q <= 1'b1;
    end else if (launch) begin
      first_pending_q <= 1'b0;
    end else if (handover) begin
      first_pending_q <= step_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_first_q <= 1'b0;
      step_last_q  <= 1'b0;
    end else if (launch) begin
      step_first_q <= launch_first;
      step_last_q  <= next_last_q;
    end
  end

  // Depth and user, once a chunk
  logic chunk_enable;
  logic chunk_clock;

  assign chunk_enable = core_reset | (launch & launch_first);

  bsd_clock_gate chunk_gate (
    .clk         (clk),
    .enable      (chunk_enable),
    .test_enable (scan_en),
    .gated_clock (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    if (core_reset) begin
      chunk_depth_q <= '0;
      chunk_user_q  <= '0;
    end else begin
      chunk_depth_q <= depth_register;
      chunk_user_q  <= next_user_q;
    end
  end

  // =====================================================================
  // Handover
  // =====================================================================

  assign list_load    = handover & ~step_last_q;
  assign root_load    = (handover & step_last_q) | root_pending_q;
  assign sorter_clear = handover;
  assign row_write    = handover;
  assign chunk_first  = step_first_q;
  assign chunk_last   = step_last_q;
  assign depth        = chunk_depth_q;
  assign chunk_user   = chunk_user_q;

  // =====================================================================
  // Status
  // =====================================================================

  logic core_idle_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= (step_state_q == STEP_IDLE) & ~scores_loaded_q & ~row_pending_q & queue_empty & traceback_idle;
    end
  end

  assign core_ready = ready_q;
  assign core_idle  = core_idle_q;

endmodule
