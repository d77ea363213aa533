// =====================================================================
// bsd_sorter.sv : presort and one-cycle list merge
// =====================================================================

module bsd_sorter #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic [3:0]                    update_valid,
  input  logic [3:0][15:0]              update_score,
  input  logic [3:0][23:0]              update_hash,
  input  logic [3:0][2:0]               update_state,
  input  logic [3:0][RB-1:0]            update_parent,
  input  logic [3:0][2:0]               update_move,
  input  logic                          clear,
  output logic                          busy,
  output logic [BEAM_WIDTH-1:0]         list_valid,
  output logic [BEAM_WIDTH-1:0][15:0]   list_score,
  output logic [BEAM_WIDTH-1:0][23:0]   list_hash,
  output logic [BEAM_WIDTH-1:0][2:0]    list_state,
  output logic [BEAM_WIDTH-1:0][RB-1:0] list_parent,
  output logic [BEAM_WIDTH-1:0][2:0]    list_move
);

  localparam int W          = BEAM_WIDTH;
  localparam int LEVELS     = $clog2(W);
  localparam int KEY_BITS   = 25;
  localparam int ENTRY_BITS = 46 + RB;
  localparam int MOVE_LSB   = 0;
  localparam int PARENT_LSB = 3;
  localparam int STATE_LSB  = 3 + RB;
  localparam int HASH_LSB   = 6 + RB;
  localparam int SCORE_LSB  = 30 + RB;

  // Entries are kept as {score, hash, state, parent, move}. The sort key
  // is {score with its sign bit inverted, inverted bucket id}, so that an
  // unsigned compare gives the list order directly.

  // =====================================================================
  // Compare terms
  // =====================================================================

  // Key compares are written as a parallel prefix over the bits, with a
  // greater and an equal term for each span, so that their depth grows
  // with the log of the key width. Synthesis keeps the tree. The plain
  // operator was built as a ripple chain, which held the worst path of
  // release 1.2's layout at 1 GHz.
  localparam int KEY_SPAN = 1 << $clog2(KEY_BITS);

  function automatic logic key_greater(input logic [KEY_BITS-1:0] left, input logic [KEY_BITS-1:0] right);
    logic [KEY_SPAN-1:0] greater;
    logic [KEY_SPAN-1:0] equal;
    greater = '0;
    equal   = '1;
    for (int j = 0; j < KEY_BITS; j++) begin
      greater[j] = left[j] & ~right[j];
      equal[j]   = ~(left[j] ^ right[j]);
    end
    for (int span = 1; span < KEY_SPAN; span = 2 * span) begin
      for (int j = 0; j < KEY_SPAN; j = j + 2 * span) begin
        greater[j] = greater[j+span] | (equal[j+span] & greater[j]);
        equal[j]   = equal[j+span] & equal[j];
      end
    end
    return greater[0];
  endfunction

  // how many of four bits are set, one-hot from 0 to 4
  function automatic logic [4:0] count_of_four(input logic [3:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low  = {bits[1] & bits[0], bits[1] ^ bits[0], ~(bits[1] | bits[0])};
    high = {bits[3] & bits[2], bits[3] ^ bits[2], ~(bits[3] | bits[2])};
    return {low[2] & high[2],
            (low[2] & high[1]) | (low[1] & high[2]),
            (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]),
            (low[1] & high[0]) | (low[0] & high[1]),
            low[0] & high[0]};
  endfunction

  // =====================================================================
  // Presort
  // =====================================================================

  logic [3:0][ENTRY_BITS-1:0] update_entry;
  logic [3:0][KEY_BITS-1:0]   update_key;
  logic [3:0][3:0]            update_ahead;
  logic [3:0][4:0]            update_rank;
  logic [3:0]                 next_group_valid;
  logic [3:0][ENTRY_BITS-1:0] next_group_entry;
  logic [3:0]                 group_valid;
  logic [3:0][ENTRY_BITS-1:0] group_entry;

  for (genvar p = 0; p < 4; p++) begin : g_update
    assign update_entry[p] = {update_score[p], update_hash[p], update_state[p], update_parent[p], update_move[p]};
    assign update_key[p]   = {~update_score[p][15], update_score[p][14:0], ~update_hash[p][8:0]};
  end

  // pairwise order, valid updates first
  for (genvar p = 0; p < 4; p++) begin : g_ahead_row
    for (genvar q = 0; q < 4; q++) begin : g_ahead_column
      if (p < q) begin : g_upper
        assign update_ahead[p][q] = update_valid[p] & (~update_valid[q] | key_greater(update_key[p], update_key[q]));
      end
      else if (p > q) begin : g_lower
        assign update_ahead[p][q] = ~update_ahead[q][p];
      end
      else begin : g_diagonal
        assign update_ahead[p][q] = 1'b0;
      end
    end
  end

  // rank of each update, one-hot; the diagonal term is 0, so it stays below 4
  for (genvar q = 0; q < 4; q++) begin : g_rank
    assign update_rank[q] = count_of_four({update_ahead[3][q], update_ahead[2][q], update_ahead[1][q], update_ahead[0][q]});
  end

  // route each update to the slot of its rank
  always_comb begin
    next_group_valid = '0;
    next_group_entry = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++) begin
        next_group_valid[slot] = next_group_valid[slot] | (update_rank[p][slot] & update_valid[p]);
        next_group_entry[slot] = next_group_entry[slot] | ({ENTRY_BITS{update_rank[p][slot]}} & update_entry[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_valid <= '0;
    end
    else begin
      group_valid <= next_group_valid;
    end
  end

  // A slot of the group loads only with a valid update, so that the
  // compares behind it hold still otherwise. Its enable counts the valid
  // bits rather than waiting for the ranks, which come from the key
  // compares.
  logic [2:0] update_count;

  assign update_count = 3'(update_valid[0]) + 3'(update_valid[1]) + 3'(update_valid[2]) + 3'(update_valid[3]);

  for (genvar k = 0; k < 4; k++) begin : g_group_slot
    logic                  group_clock;
    logic [ENTRY_BITS-1:0] slot_entry;

    bsd_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (core_reset | (update_count > 3'(k))),
      .test_enable (scan_en),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (core_reset) begin
        slot_entry <= '0;
      end
      else begin
        slot_entry <= next_group_entry[k];
      end
    end

    assign group_entry[k] = slot_entry;
  end

  assign busy = |group_valid;

  // =====================================================================
  // Merge into the list
  // =====================================================================

  logic [W-1:0][ENTRY_BITS-1:0] list_entry;
  logic [W-1:0][KEY_BITS-1:0]   list_key;
  logic [3:0][KEY_BITS-1:0]     group_key;
  logic [3:0][W-1:0]            group_above;
  logic [3:0][W-1:0]            group_match;

  for (genvar k = 0; k < 4; k++) begin : g_group_key
    assign group_key[k] = {~group_entry[k][SCORE_LSB+15], group_entry[k][SCORE_LSB +: 15], ~group_entry[k][HASH_LSB +: 9]};
  end

  for (genvar i = 0; i < W; i++) begin : g_list_key
    assign list_key[i] = {~list_entry[i][SCORE_LSB+15], list_entry[i][SCORE_LSB +: 15], ~list_entry[i][HASH_LSB +: 9]};
  end

  // compare every candidate with every entry
  for (genvar k = 0; k < 4; k++) begin : g_compare_group
    for (genvar i = 0; i < W; i++) begin : g_compare_entry
      assign group_above[k][i] = group_valid[k] & key_greater(group_key[k], list_key[i]);
      assign group_match[k][i] = group_valid[k] & list_valid[i] & (group_entry[k][HASH_LSB +: 9] == list_entry[i][HASH_LSB +: 9]);
    end
  end

  // replaced entries above each rank, by a parallel prefix OR
  logic [3:0][LEVELS:0][W-1:0] match_spread;
  logic [3:0][W:0]             replaced_above;

  for (genvar k = 0; k < 4; k++) begin : g_prefix
    assign match_spread[k][0] = group_match[k];
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      assign match_spread[k][level+1] = match_spread[k][level] | (match_spread[k][level] << (1 << level));
    end
    assign replaced_above[k] = {match_spread[k][LEVELS], 1'b0};
  end

  // Entry i moves down by the candidates above it less the replaced
  // entries above it. Each replaced entry above i has its candidate
  // above i too, so the difference is a count of four single bits, kept
  // one-hot so that each slot decodes only the shift that brings entry i
  // to it.
  logic [W-1:0]      entry_keep;
  logic [W-1:0][4:0] entry_shift;

  for (genvar i = 0; i < W; i++) begin : g_shift
    logic [3:0] pushed;
    for (genvar k = 0; k < 4; k++) begin : g_pushed
      assign pushed[k] = group_above[k][i] & ~replaced_above[k][i];
    end
    assign entry_shift[i] = count_of_four(pushed);
    assign entry_keep[i]  = list_valid[i] & ~(group_match[0][i] | group_match[1][i] | group_match[2][i] | group_match[3][i]);
  end

  // Candidate k lands at k plus the kept entries above it. Its boundary b
  // is the number of entries above it, found where the run of entries
  // above it ends. Only candidates 0 to k-1 can have replaced an entry
  // above candidate k, so their count at b is all that is needed.
  logic [3:0][W+1:0]      entry_ahead;
  logic [3:0][W:0]        group_boundary;
  logic [3:0][W:0][4:0]   replaced_count;

  for (genvar k = 0; k < 4; k++) begin : g_boundary
    assign entry_ahead[k]    = {1'b0, list_valid & ~group_above[k], 1'b1};
    assign group_boundary[k] = entry_ahead[k][W:0] & ~entry_ahead[k][W+1:1];
  end

  // one-hot, from candidates 0 to k-1
  for (genvar b = 0; b <= W; b++) begin : g_replaced_count
    assign replaced_count[0][b] = count_of_four(4'b0000);
    assign replaced_count[1][b] = count_of_four({3'b000, replaced_above[0][b]});
    assign replaced_count[2][b] = count_of_four({2'b00, replaced_above[1][b], replaced_above[0][b]});
    assign replaced_count[3][b] = count_of_four({1'b0, replaced_above[2][b], replaced_above[1][b], replaced_above[0][b]});
  end

  // slot s takes one of entries s-4 to s or one of the candidates
  logic [W-1:0]                 next_valid;
  logic [W-1:0][ENTRY_BITS-1:0] next_entry;

  for (genvar s = 0; s < W; s++) begin : g_slot
    logic [4:0]                 take_entry;
    logic [3:0]                 take_group;
    logic [8:0][ENTRY_BITS-1:0] source;

    for (genvar d = 0; d < 5; d++) begin : g_take_entry
      if (s >= d) begin : g_in_range
        assign take_entry[d] = entry_keep[s-d] & entry_shift[s-d][d];
        assign source[d]     = {ENTRY_BITS{take_entry[d]}} & list_entry[s-d];
      end
      else begin : g_out_of_range
        assign take_entry[d] = 1'b0;
        assign source[d]     = '0;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_take_group
      logic [k:0] landed;
      for (genvar r = 0; r <= k; r++) begin : g_replaced
        if (s - k + r >= 0) begin : g_in_range
          assign landed[r] = group_boundary[k][s-k+r] & replaced_count[k][s-k+r][r];
        end
        else begin : g_out_of_range
          assign landed[r] = 1'b0;
        end
      end
      assign take_group[k] = group_valid[k] & (|landed);
      assign source[5+k]   = {ENTRY_BITS{take_group[k]}} & group_entry[k];
    end

    assign next_valid[s] = (|take_entry) | (|take_group);

    always_comb begin
      next_entry[s] = '0;
      for (int m = 0; m < 9; m++) begin
        next_entry[s] = next_entry[s] | source[m];
      end
    end
  end

  // =====================================================================
  // List register
  // =====================================================================

  // Slot s takes entry s-d (d = 1 to 4) only when d candidates are
  // valid, and a candidate lands there only below a valid entry s-d with
  // d-1 valid candidates ahead of it, or at the top when more than s
  // candidates are valid. The group's valid bits are a prefix, so an
  // empty slot out of that reach stays empty. An empty slot holds zeros,
  // which the merge would write again. The enable comes from registers
  // alone, because the merge's compares are the slowest path of the
  // design. The list is gated in blocks of four slots.
  localparam int BLOCKS = (W + 3) / 4;

  logic [W-1:0] slot_open;

  for (genvar s = 0; s < W; s++) begin : g_slot_open
    logic [4:0] reach;

    assign reach[0] = busy & list_valid[s];
    for (genvar e = 1; e <= 4; e++) begin : g_reach
      if (s >= e) begin : g_entry
        assign reach[e] = group_valid[e-1] & list_valid[s-e];
      end
      else if (s == e - 1) begin : g_top
        assign reach[e] = group_valid[s];
      end
      else begin : g_none
        assign reach[e] = 1'b0;
      end
    end
    assign slot_open[s] = |reach;
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_list_block
    localparam int FIRST = 4 * block;
    localparam int LAST  = (4 * block + 3 < W) ? 4 * block + 3 : W - 1;

    logic                                list_enable;
    logic                                list_clock;
    logic [LAST-FIRST:0]                 block_valid;
    logic [LAST-FIRST:0][ENTRY_BITS-1:0] block_entry;

    assign list_enable = core_reset | clear | (|slot_open[LAST:FIRST]);

    bsd_clock_gate list_gate (
      .clk         (clk),
      .enable      (list_enable),
      .test_enable (scan_en),
      .gated_clock (list_clock)
    );

    always_ff @(posedge list_clock) begin
      if (core_reset | clear) begin
        block_valid <= '0;
        block_entry <= '0;
      end
      else begin
        block_valid <= next_valid[LAST:FIRST];
        block_entry <= next_entry[LAST:FIRST];
      end
    end

    assign list_valid[LAST:FIRST] = block_valid;
    assign list_entry[LAST:FIRST] = block_entry;
  end

  for (genvar i = 0; i < W; i++) begin : g_list_out
    assign list_score[i]  = list_entry[i][SCORE_LSB +: 16];
    assign list_hash[i]   = list_entry[i][HASH_LSB +: 24];
    assign list_state[i]  = list_entry[i][STATE_LSB +: 3];
    assign list_parent[i] = list_entry[i][PARENT_LSB +: RB];
    assign list_move[i]   = list_entry[i][MOVE_LSB +: 3];
  end

endmodule
