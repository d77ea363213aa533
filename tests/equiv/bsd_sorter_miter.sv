// =====================================================================
// bsd_sorter_miter.sv : sorter of release 1.2 against release 1.1
// =====================================================================

module bsd_sorter_miter #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input logic                core_reset_free,
  input logic                clear,
  input logic [3:0]          update_valid,
  input logic [3:0][15:0]    update_score,
  input logic [3:0][23:0]    update_hash,
  input logic [3:0][2:0]     update_state,
  input logic [3:0][RB-1:0]  update_parent,
  input logic [3:0][2:0]     update_move
);

  localparam int W = BEAM_WIDTH;

  // =====================================================================
  // Clock and reset
  // =====================================================================

  logic       clk;
  logic [1:0] cycle = 2'd0;
  logic       core_reset;
  logic       checking;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  assign core_reset = core_reset_free | (cycle < 2'd2);
  assign checking   = (cycle != 2'd0);

  // =====================================================================
  // Both releases
  // =====================================================================

  logic                  new_busy;
  logic [W-1:0]          new_list_valid;
  logic [W-1:0][15:0]    new_list_score;
  logic [W-1:0][23:0]    new_list_hash;
  logic [W-1:0][2:0]     new_list_state;
  logic [W-1:0][RB-1:0]  new_list_parent;
  logic [W-1:0][2:0]     new_list_move;
  logic                  old_busy;
  logic [W-1:0]          old_list_valid;
  logic [W-1:0][15:0]    old_list_score;
  logic [W-1:0][23:0]    old_list_hash;
  logic [W-1:0][2:0]     old_list_state;
  logic [W-1:0][RB-1:0]  old_list_parent;
  logic [W-1:0][2:0]     old_list_move;

  bsd_sorter #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_new (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (1'b0),
    .update_valid  (update_valid),
    .update_score  (update_score),
    .update_hash   (update_hash),
    .update_state  (update_state),
    .update_parent (update_parent),
    .update_move   (update_move),
    .clear         (clear),
    .busy          (new_busy),
    .list_valid    (new_list_valid),
    .list_score    (new_list_score),
    .list_hash     (new_list_hash),
    .list_state    (new_list_state),
    .list_parent   (new_list_parent),
    .list_move     (new_list_move)
  );

  bsd_sorter_r11 #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_old (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (1'b0),
    .update_valid  (update_valid),
    .update_score  (update_score),
    .update_hash   (update_hash),
    .update_state  (update_state),
    .update_parent (update_parent),
    .update_move   (update_move),
    .clear         (clear),
    .busy          (old_busy),
    .list_valid    (old_list_valid),
    .list_score    (old_list_score),
    .list_hash     (old_list_hash),
    .list_state    (old_list_state),
    .list_parent   (old_list_parent),
    .list_move     (old_list_move)
  );

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Control and valid bits in every step, data under its valid bit.
  // Invalid list slots hold zeros in both releases, so the list data is
  // also compared unqualified.
  always_comb begin
    if (checking) begin
      assert (new_busy == old_busy);
      assert (new_list_valid == old_list_valid);
      assert (u_new.group_valid == u_old.group_valid);
      for (int k = 0; k < 4; k++) begin
        if (u_old.group_valid[k])
          assert (u_new.group_entry[k] == u_old.group_entry[k]);
      end
      for (int i = 0; i < W; i++) begin
        if (old_list_valid[i]) begin
          assert (new_list_score[i] == old_list_score[i]);
          assert (new_list_hash[i] == old_list_hash[i]);
          assert (new_list_state[i] == old_list_state[i]);
          assert (new_list_parent[i] == old_list_parent[i]);
          assert (new_list_move[i] == old_list_move[i]);
        end
      end
      assert ({new_list_score, new_list_hash, new_list_state, new_list_parent, new_list_move}
              == {old_list_score, old_list_hash, old_list_state, old_list_parent, old_list_move});
    end
  end

  // =====================================================================
  // Reach
  // =====================================================================

  // a full list, and a merge with the last list block closed
  localparam int LAST_BLOCK = (W + 3) / 4 - 1;

  always_comb begin
    if (checking) begin
      cover (old_list_valid[W-1]);
      cover (old_busy && !u_new.g_list_block[LAST_BLOCK].list_enable);
    end
  end

  // =====================================================================
  // Invariants
  // =====================================================================

  // Both hold from reset on in each release. They make the comparisons
  // inductive: the valid updates take the first group slots, and an
  // empty list slot holds zeros, which a closed list block keeps.
  always_comb begin
    if (checking) begin
      for (int k = 1; k < 4; k++) begin
        if (u_old.group_valid[k])
          assert (u_old.group_valid[k-1]);
      end
      for (int i = 0; i < W; i++) begin
        if (!old_list_valid[i])
          assert ({old_list_score[i], old_list_hash[i], old_list_state[i], old_list_parent[i], old_list_move[i]} == '0);
      end
    end
  end

endmodule
