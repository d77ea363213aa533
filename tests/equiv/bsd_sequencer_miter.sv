// =====================================================================
// bsd_sequencer_miter.sv : sequencer against its release 1.1 copy
// =====================================================================

module bsd_sequencer_miter (
  input logic        core_reset_in,
  input logic        row_available_in,
  input logic        queue_empty_in,
  input logic        row_valid_in,
  input logic        row_last_in,
  input logic [23:0] row_user_in,
  input logic        expander_done_in,
  input logic        startup_done_in,
  input logic        merge_idle_in,
  input logic        sorter_busy_in,
  input logic        traceback_ready_in,
  input logic        traceback_idle_in,
  input logic [6:0]  depth_register_in
);

  // =====================================================================
  // Clock, reset and inputs
  // =====================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= ~clk;
  end

  // Two reset cycles, then the reset is free like every other input
  localparam int RESET_CYCLES = 2;

  logic [1:0] cycle = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign checking = (cycle >= 2'(RESET_CYCLES));

  // Inputs change only after a clock edge, as they do from registers
  logic        core_reset_q;
  logic        row_available;
  logic        queue_empty;
  logic        row_valid;
  logic        row_last;
  logic [23:0] row_user;
  logic        expander_done;
  logic        startup_done;
  logic        merge_idle;
  logic        sorter_busy;
  logic        traceback_ready;
  logic        traceback_idle;
  logic [6:0]  depth_register;
  logic        core_reset;

  always_ff @(posedge clk) begin
    core_reset_q    <= core_reset_in;
    row_available   <= row_available_in;
    queue_empty     <= queue_empty_in;
    row_valid       <= row_valid_in;
    row_last        <= row_last_in;
    row_user        <= row_user_in;
    expander_done   <= expander_done_in;
    startup_done    <= startup_done_in;
    merge_idle      <= merge_idle_in;
    sorter_busy     <= sorter_busy_in;
    traceback_ready <= traceback_ready_in;
    traceback_idle  <= traceback_idle_in;
    depth_register  <= depth_register_in;
  end

  assign core_reset = ~checking | core_reset_q;

  // =====================================================================
  // Both copies
  // =====================================================================

  logic        new_row_request,  old_row_request;
  logic        new_scores_load,  old_scores_load;
  logic        new_list_load,    old_list_load;
  logic        new_root_load,    old_root_load;
  logic        new_start,        old_start;
  logic        new_fill_start,   old_fill_start;
  logic        new_sorter_clear, old_sorter_clear;
  logic        new_row_write,    old_row_write;
  logic        new_chunk_first,  old_chunk_first;
  logic        new_chunk_last,   old_chunk_last;
  logic [6:0]  new_depth,        old_depth;
  logic [23:0] new_chunk_user,   old_chunk_user;
  logic        new_core_ready,   old_core_ready;
  logic        new_core_idle,    old_core_idle;

  bsd_sequencer u_new (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .row_available   (row_available),
    .queue_empty     (queue_empty),
    .row_request     (new_row_request),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_user        (row_user),
    .scores_load     (new_scores_load),
    .list_load       (new_list_load),
    .root_load       (new_root_load),
    .start           (new_start),
    .expander_done   (expander_done),
    .fill_start      (new_fill_start),
    .startup_done    (startup_done),
    .merge_idle      (merge_idle),
    .sorter_busy     (sorter_busy),
    .sorter_clear    (new_sorter_clear),
    .traceback_ready (traceback_ready),
    .traceback_idle  (traceback_idle),
    .row_write       (new_row_write),
    .chunk_first     (new_chunk_first),
    .chunk_last      (new_chunk_last),
    .depth           (new_depth),
    .chunk_user      (new_chunk_user),
    .depth_register  (depth_register),
    .core_ready      (new_core_ready),
    .core_idle       (new_core_idle)
  );

  bsd_sequencer_r11 u_old (
    .clk             (clk),
    .core_reset      (core_reset),
    .row_available   (row_available),
    .queue_empty     (queue_empty),
    .row_request     (old_row_request),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_user        (row_user),
    .scores_load     (old_scores_load),
    .list_load       (old_list_load),
    .root_load       (old_root_load),
    .start           (old_start),
    .expander_done   (expander_done),
    .fill_start      (old_fill_start),
    .startup_done    (startup_done),
    .merge_idle      (merge_idle),
    .sorter_busy     (sorter_busy),
    .sorter_clear    (old_sorter_clear),
    .traceback_ready (traceback_ready),
    .traceback_idle  (traceback_idle),
    .row_write       (old_row_write),
    .chunk_first     (old_chunk_first),
    .chunk_last      (old_chunk_last),
    .depth           (old_depth),
    .chunk_user      (old_chunk_user),
    .depth_register  (depth_register),
    .core_ready      (old_core_ready),
    .core_idle       (old_core_idle)
  );

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Only the row flags and the chunk's depth and user moved behind
  // gates, with their own load conditions, so every output and register
  // must match in every cycle.
  always_comb begin
    if (checking) begin
      assert (new_row_request == old_row_request);
      assert (new_scores_load == old_scores_load);
      assert (new_list_load == old_list_load);
      assert (new_root_load == old_root_load);
      assert (new_start == old_start);
      assert (new_fill_start == old_fill_start);
      assert (new_sorter_clear == old_sorter_clear);
      assert (new_row_write == old_row_write);
      assert (new_chunk_first == old_chunk_first);
      assert (new_chunk_last == old_chunk_last);
      assert (new_depth == old_depth);
      assert (new_chunk_user == old_chunk_user);
      assert (new_core_ready == old_core_ready);
      assert (new_core_idle == old_core_idle);

      assert (u_new.handover_q == u_old.handover_q);
      assert (1'(u_new.step_state_q) == 1'(u_old.step_state_q));
      assert (u_new.ready_q == u_old.ready_q);
      assert (u_new.root_pending_q == u_old.root_pending_q);
      assert (u_new.row_pending_q == u_old.row_pending_q);
      assert (u_new.scores_loaded_q == u_old.scores_loaded_q);
      assert (u_new.next_last_q == u_old.next_last_q);
      assert (u_new.next_user_q == u_old.next_user_q);
      assert (u_new.first_pending_q == u_old.first_pending_q);
      assert (u_new.step_first_q == u_old.step_first_q);
      assert (u_new.step_last_q == u_old.step_last_q);
      assert (u_new.chunk_depth_q == u_old.chunk_depth_q);
      assert (u_new.chunk_user_q == u_old.chunk_user_q);
      assert (u_new.core_idle_q == u_old.core_idle_q);
    end
  end

endmodule
