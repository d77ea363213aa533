// =====================================================================
// bsd_expander_miter.sv : expander against its release 1.1 copy
// =====================================================================

module bsd_expander_miter #(
  parameter  int BEAM_WIDTH = 32,
  localparam int W          = BEAM_WIDTH,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input logic                 core_reset_in,
  input logic                 scores_load_in,
  input logic [319:0]         row_tdata_in,
  input logic                 list_load_in,
  input logic                 root_load_in,
  input logic [W-1:0]         list_valid_in,
  input logic [W-1:0][15:0]   list_score_in,
  input logic [W-1:0][23:0]   list_hash_in,
  input logic [W-1:0][2:0]    list_state_in,
  input logic                 start_in,
  input logic                 candidate_ready_in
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
  logic               core_reset_q;
  logic               scores_load;
  logic [319:0]       row_tdata;
  logic               list_load;
  logic               root_load;
  logic [W-1:0]       list_valid;
  logic [W-1:0][15:0] list_score;
  logic [W-1:0][23:0] list_hash;
  logic [W-1:0][2:0]  list_state;
  logic               start;
  logic               candidate_ready;
  logic               core_reset;

  always_ff @(posedge clk) begin
    core_reset_q    <= core_reset_in;
    scores_load     <= scores_load_in;
    row_tdata       <= row_tdata_in;
    list_load       <= list_load_in;
    root_load       <= root_load_in;
    list_valid      <= list_valid_in;
    list_score      <= list_score_in;
    list_hash       <= list_hash_in;
    list_state      <= list_state_in;
    start           <= start_in;
    candidate_ready <= candidate_ready_in;
  end

  assign core_reset = ~checking | core_reset_q;

  // A loaded list holds its valid entries from rank 0 up (specification,
  // section 6.2), which the expander asserts in simulation.
  always_comb begin
    if (list_load & ~root_load) begin
      assume ((list_valid & (list_valid + W'(1))) == '0);
    end
  end

  // =====================================================================
  // Both copies
  // =====================================================================

  logic                new_done,             old_done;
  logic                new_candidate_valid,  old_candidate_valid;
  logic [4:0][15:0]    new_candidate_score,  old_candidate_score;
  logic [4:0][23:0]    new_candidate_hash,   old_candidate_hash;
  logic [4:0][2:0]     new_candidate_state,  old_candidate_state;
  logic [RB-1:0]       new_candidate_parent, old_candidate_parent;

  bsd_expander #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_new (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .scores_load      (scores_load),
    .row_tdata        (row_tdata),
    .list_load        (list_load),
    .root_load        (root_load),
    .list_valid       (list_valid),
    .list_score       (list_score),
    .list_hash        (list_hash),
    .list_state       (list_state),
    .start            (start),
    .done             (new_done),
    .candidate_valid  (new_candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_score  (new_candidate_score),
    .candidate_hash   (new_candidate_hash),
    .candidate_state  (new_candidate_state),
    .candidate_parent (new_candidate_parent)
  );

  bsd_expander_r11 #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_old (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .scores_load      (scores_load),
    .row_tdata        (row_tdata),
    .list_load        (list_load),
    .root_load        (root_load),
    .list_valid       (list_valid),
    .list_score       (list_score),
    .list_hash        (list_hash),
    .list_state       (list_state),
    .start            (start),
    .done             (old_done),
    .candidate_valid  (old_candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_score  (old_candidate_score),
    .candidate_hash   (old_candidate_hash),
    .candidate_state  (old_candidate_state),
    .candidate_parent (old_candidate_parent)
  );

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Issue control, the valid bits, the rank, the best score and the score
  // register keep their load conditions, so they match in every cycle. An
  // entry of the list is compared while its valid bit is set, and the
  // candidates while candidate_valid is high. The valid bits stay a run
  // from rank 0, which the bank clocks rely on.
  always_comb begin
    if (checking) begin
      assert (new_done == old_done);
      assert (new_candidate_valid == old_candidate_valid);

      assert (u_new.running == u_old.running);
      assert (u_new.beam_valid == u_old.beam_valid);
      assert (u_new.beam_rank == u_old.beam_rank);
      assert (u_new.best_score == u_old.best_score);
      assert (u_new.lane_score == u_old.lane_score);
      assert ((u_old.beam_valid & (u_old.beam_valid + W'(1))) == '0);

      if (old_candidate_valid) begin
        assert (new_candidate_score == old_candidate_score);
        assert (new_candidate_hash == old_candidate_hash);
        assert (new_candidate_state == old_candidate_state);
        assert (new_candidate_parent == old_candidate_parent);
      end
    end
  end

  for (genvar entry = 0; entry < W; entry++) begin : g_entry
    always_comb begin
      if (checking & u_old.beam_valid[entry]) begin
        assert (u_new.beam_score[entry] == u_old.beam_score[entry]);
        assert (u_new.beam_hash[entry] == u_old.beam_hash[entry]);
        assert (u_new.beam_state[entry] == u_old.beam_state[entry]);
      end
    end
  end

endmodule
