// =====================================================================
// bsd_expander.sv : previous list, score register and candidates
// =====================================================================

module bsd_expander #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic                          scores_load,
  input  logic [319:0]                  row_tdata,
  input  logic                          list_load,
  input  logic                          root_load,
  input  logic [BEAM_WIDTH-1:0]         list_valid,
  input  logic [BEAM_WIDTH-1:0][15:0]   list_score,
  input  logic [BEAM_WIDTH-1:0][23:0]   list_hash,
  input  logic [BEAM_WIDTH-1:0][2:0]    list_state,
  input  logic                          start,
  output logic                          done,
  output logic                          candidate_valid,
  input  logic                          candidate_ready,
  output logic [4:0][15:0]              candidate_score,
  output logic [4:0][23:0]              candidate_hash,
  output logic [4:0][2:0]               candidate_state,
  output logic [RB-1:0]                 candidate_parent
);

  localparam int W            = BEAM_WIDTH;
  localparam int BANK_ENTRIES = 4;
  localparam int BANKS        = (W + BANK_ENTRIES - 1) / BANK_ENTRIES;

  localparam logic [3:0][23:0] HASH_CONSTANT = {24'hA1F04B, 24'h369D72, 24'hC3A5E1, 24'h5A3C90};

  localparam logic [2:0] ROOT_STATE = 3'd4;

  localparam logic [W-1:0][2:0] ROOT_LIST_STATE = {{(W-1){3'd0}}, ROOT_STATE};

  // pin position of the score of lane 5 s + j
  function automatic int pin_of_lane(int lane);
    int source;
    int base;
    source = lane / 5;
    base   = lane % 5 - 1;
    if (base < 0 && source < 4) begin
      return 9 * source;
    end
    if (base < 0) begin
      return 33 + 2 * (source - 4);
    end
    if (base == source) begin
      return 32 + 2 * source;
    end
    return 8 * base + source;
  endfunction

  // =====================================================================
  // Score register
  // =====================================================================

  logic             score_enable;
  logic             score_clock;
  logic [39:0][7:0] lane_score;
  logic [39:0][7:0] row_in_lanes;

  assign score_enable = core_reset | scores_load;

  bsd_clock_gate score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gated_clock (score_clock)
  );

  for (genvar lane = 0; lane < 40; lane++) begin : g_lane
    assign row_in_lanes[lane] = row_tdata[8 * pin_of_lane(lane) +: 8];
  end

  always_ff @(posedge score_clock) begin
    if (core_reset) begin
      lane_score <= '0;
    end
    else begin
      lane_score <= row_in_lanes;
    end
  end

  // =====================================================================
  // Previous list
  // =====================================================================

  // The list shifts up by one entry at each issue, so the beam being
  // expanded is always at rank 0 of the register. Its own rank is
  // counted in beam_rank, and the best score is kept apart.

  logic                 issue;
  logic                 list_load_any;
  logic                 list_enable;
  logic                 list_clock;
  logic [W-1:0]         beam_valid;
  logic [W-1:0][15:0]   beam_score;
  logic [W-1:0][23:0]   beam_hash;
  logic [W-1:0][2:0]    beam_state;
  logic [W-1:0][15:0]   shifted_score;
  logic [W-1:0][23:0]   shifted_hash;
  logic [W-1:0][2:0]    shifted_state;
  logic [15:0]          best_score;
  logic [RB-1:0]        beam_rank;

  assign list_load_any = core_reset | list_load | root_load;
  assign list_enable   = list_load_any | issue;

  bsd_clock_gate list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clock (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (core_reset) begin
      beam_valid <= '0;
      beam_rank  <= '0;
    end
    else if (root_load) begin
      beam_valid <= W'(1);
      beam_rank  <= '0;
    end
    else if (list_load) begin
      beam_valid <= list_valid;
      beam_rank  <= '0;
    end
    else begin
      beam_valid <= beam_valid >> 1;
      beam_rank  <= beam_rank + 1'b1;
    end
  end

  // Best score, once a timestep
  logic best_clock;

  bsd_clock_gate best_gate (
    .clk         (clk),
    .enable      (list_load_any),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (core_reset | root_load) begin
      best_score <= '0;
    end
    else begin
      best_score <= list_score[0];
    end
  end

  // Entry banks
  assign shifted_score = beam_score >> 16;
  assign shifted_hash  = beam_hash >> 24;
  assign shifted_state = beam_state >> 3;

  // An issue clocks a bank only while the entry above its lowest one is
  // valid. Valid entries lie from rank 0 up, so any other bank would only
  // shift in entries that never issue.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int LOW  = bank * BANK_ENTRIES;
    localparam int SIZE = (W - LOW < BANK_ENTRIES) ? W - LOW : BANK_ENTRIES;

    logic                  bank_enable;
    logic                  bank_clock;
    logic [SIZE-1:0][15:0] score;
    logic [SIZE-1:0][23:0] hash;
    logic [SIZE-1:0][2:0]  state;

    if (LOW + 1 < W) begin : g_shift
      assign bank_enable = list_load_any | (issue & beam_valid[LOW+1]);
    end
    else begin : g_last
      assign bank_enable = list_load_any;
    end

    bsd_clock_gate bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (core_reset) begin
        score <= '0;
        hash  <= '0;
        state <= '0;
      end
      else if (root_load) begin
        score <= '0;
        hash  <= '0;
        state <= ROOT_LIST_STATE[LOW +: SIZE];
      end
      else if (list_load) begin
        score <= list_score[LOW +: SIZE];
        hash  <= list_hash[LOW +: SIZE];
        state <= list_state[LOW +: SIZE];
      end
      else begin
        score <= shifted_score[LOW +: SIZE];
        hash  <= shifted_hash[LOW +: SIZE];
        state <= shifted_state[LOW +: SIZE];
      end
    end

    assign beam_score[LOW +: SIZE] = score;
    assign beam_hash[LOW +: SIZE]  = hash;
    assign beam_state[LOW +: SIZE] = state;
  end

  // =====================================================================
  // Issue control
  // =====================================================================

  logic running;
  logic output_free;
  logic next_running;
  logic next_candidate_valid;

  assign output_free          = ~candidate_valid | candidate_ready;
  assign issue                = running & beam_valid[0] & output_free;
  assign next_running         = start | (running & beam_valid[0]);
  assign next_candidate_valid = output_free ? (running & beam_valid[0]) : candidate_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
    else begin
      running <= next_running;
      done    <= ~next_running & ~next_candidate_valid;
    end
  end

  // =====================================================================
  // Candidates of the beam at rank 0
  // =====================================================================

  logic [2:0]       head_state;
  logic [23:0]      head_hash;
  logic [17:0]      head_offset;
  logic [4:0][7:0]  transition_score;
  logic [4:0][17:0] score_sum;
  logic [4:0][15:0] next_score;
  logic [4:0][23:0] next_hash;
  logic [3:0]       next_move_to_flop;
  logic [2:0]       stay_state;
  logic [3:0]       move_to_flop;

  assign head_state  = beam_state[0];
  assign head_hash   = beam_hash[0];
  assign head_offset = {{2{beam_score[0][15]}}, beam_score[0]} - {{2{best_score[15]}}, best_score};

  always_comb begin
    transition_score = '0;
    for (int source = 0; source < 8; source++) begin
      if (head_state == 3'(source)) begin
        transition_score = lane_score[5 * source +: 5];
      end
    end
  end

  // Scores below -32768 saturate. The sum can't exceed 255, because no
  // entry ranks above the best one.
  for (genvar j = 0; j < 5; j++) begin : g_score
    assign score_sum[j]  = head_offset + {10'd0, transition_score[j]};
    assign next_score[j] = (score_sum[j][17] & ~&score_sum[j][16:15]) ? 16'h8000 : score_sum[j][15:0];
  end

  assign next_hash[0] = head_hash;

  // A move's state is flip or flop of its own base, so only the flop bit
  // of a move is registered.
  for (genvar base = 0; base < 4; base++) begin : g_move
    assign next_hash[base+1]       = ({head_hash[17:0], head_hash[23:18]} ^ HASH_CONSTANT[base]) + {3'd0, head_hash[23:3]};
    assign next_move_to_flop[base] = ~head_state[2] & (head_state[1:0] == 2'(base));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end
    else if (output_free) begin
      candidate_valid <= running & beam_valid[0];
    end
  end

  // The candidates are clocked only for an issue. Their contents matter
  // only while candidate_valid is high.
  logic candidate_enable;
  logic candidate_clock;

  assign candidate_enable = core_reset | issue;

  bsd_clock_gate candidate_gate (
    .clk         (clk),
    .enable      (candidate_enable),
    .test_enable (scan_en),
    .gated_clock (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (core_reset) begin
      candidate_score  <= '0;
      candidate_hash   <= '0;
      stay_state       <= '0;
      move_to_flop     <= '0;
      candidate_parent <= '0;
    end
    else begin
      candidate_score  <= next_score;
      candidate_hash   <= next_hash;
      stay_state       <= head_state;
      move_to_flop     <= next_move_to_flop;
      candidate_parent <= beam_rank;
    end
  end

  assign candidate_state[0] = stay_state;

  for (genvar base = 0; base < 4; base++) begin : g_move_state
    assign candidate_state[base+1] = {move_to_flop[base], 2'(base)};
  end

  // =====================================================================
  // Assertions
  // =====================================================================

  // The check starts after the first reset, because the reset synchronizer
  // starts unknown in a four-state simulation.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // a loaded list holds its valid entries from rank 0 up, as the bank clocks need
  always_ff @(posedge clk) begin
    if (core_reset === 1'b0 && reset_seen === 1'b1 && list_load && !root_load) begin
      assert ((list_valid & (list_valid + W'(1))) == '0);
    end
  end

endmodule
