// =====================================================================
// bsd_merge_lane_miter.sv : lane of release 1.2 against release 1.1
// =====================================================================

module bsd_merge_lane_miter #(
  parameter  int BEAM_WIDTH = 32,
  parameter  int BANK       = 0,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic            reset_request,
  input  logic            issue_request,
  input  logic [15:0]     new_score_in,
  input  logic [23:2]     new_hash_in,
  input  logic [2:0]      new_state_in,
  input  logic [RB-1:0]   new_parent_in,
  input  logic [2:0]      new_move_in,
  input  logic [15:0]     old_score_in,
  input  logic [23:2]     old_hash_in,
  input  logic [2:0]      old_state_in,
  input  logic [RB-1:0]   old_parent_in,
  input  logic [2:0]      old_move_in,
  input  logic            fill_request,
  input  logic [7:0]      epoch_in,
  input  logic            startup_end,
  input  logic [1:0][6:0] sweep_address_in
);

  localparam int FROM_SET_A = 3;
  localparam int FROM_SET_B = 4;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // =====================================================================
  // Reset
  // =====================================================================

  logic [1:0] cycle;
  logic       core_reset;
  logic       reset_q;

  initial cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    reset_q <= reset_request;
  end

  assign core_reset = (cycle < 2'd2) | reset_q;

  // =====================================================================
  // Lane inputs
  // =====================================================================

  // Both copies share the control inputs. Their candidate data are free
  // apart from one another and equal only while issue_valid is high, as
  // the merge queues of the two releases drive them.
  logic                issue_valid;
  logic [15:0]         new_score;
  logic [23:2]         new_hash;
  logic [2:0]          new_state;
  logic [RB-1:0]       new_parent;
  logic [2:0]          new_move;
  logic [15:0]         old_score;
  logic [23:2]         old_hash;
  logic [2:0]          old_state;
  logic [RB-1:0]       old_parent;
  logic [2:0]          old_move;
  logic                fill_start;
  logic                fill_set;
  logic [7:0]          fill_epoch;
  logic                startup;
  logic [1:0]          sweep_valid;
  logic [1:0][6:0]     sweep_address;

  always_ff @(posedge clk) begin
    issue_valid   <= issue_request;
    new_score     <= new_score_in;
    new_hash      <= new_hash_in;
    new_state     <= new_state_in;
    new_parent    <= new_parent_in;
    new_move      <= new_move_in;
    old_score     <= old_score_in;
    old_hash      <= old_hash_in;
    old_state     <= old_state_in;
    old_parent    <= old_parent_in;
    old_move      <= old_move_in;
    fill_start    <= fill_request;
    sweep_address <= sweep_address_in;
  end

  // The set flips and the epoch moves only at a fill start, and both sets
  // are swept from a reset until the start-up sweep ends.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_set   <= 1'b1;
      fill_epoch <= '0;
      startup    <= 1'b1;
    end else begin
      if (fill_start) begin
        fill_set   <= ~fill_set;
        fill_epoch <= epoch_in;
      end
      if (startup_end) begin
        startup <= 1'b0;
      end
    end
  end

  assign sweep_valid[0] = startup | fill_set;
  assign sweep_valid[1] = startup | ~fill_set;

  // =====================================================================
  // Copies
  // =====================================================================

  logic                new_busy;
  logic                new_update_valid;
  logic [15:0]         new_update_score;
  logic [23:0]         new_update_hash;
  logic [2:0]          new_update_state;
  logic [RB-1:0]       new_update_parent;
  logic [2:0]          new_update_move;
  logic                old_busy;
  logic                old_update_valid;
  logic [15:0]         old_update_score;
  logic [23:0]         old_update_hash;
  logic [2:0]          old_update_state;
  logic [RB-1:0]       old_update_parent;
  logic [2:0]          old_update_move;

  bsd_merge_lane #(
    .BEAM_WIDTH (BEAM_WIDTH),
    .BANK       (BANK)
  ) u_new (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (1'b0),
    .issue_valid   (issue_valid),
    .issue_score   (new_score),
    .issue_hash    (new_hash),
    .issue_state   (new_state),
    .issue_parent  (new_parent),
    .issue_move    (new_move),
    .fill_start    (fill_start),
    .fill_set      (fill_set),
    .fill_epoch    (fill_epoch),
    .sweep_valid   (sweep_valid),
    .sweep_address (sweep_address),
    .busy          (new_busy),
    .update_valid  (new_update_valid),
    .update_score  (new_update_score),
    .update_hash   (new_update_hash),
    .update_state  (new_update_state),
    .update_parent (new_update_parent),
    .update_move   (new_update_move)
  );

  bsd_merge_lane_r11 #(
    .BEAM_WIDTH (BEAM_WIDTH),
    .BANK       (BANK)
  ) u_old (
    .clk           (clk),
    .core_reset    (core_reset),
    .issue_valid   (issue_valid),
    .issue_score   (old_score),
    .issue_hash    (old_hash),
    .issue_state   (old_state),
    .issue_parent  (old_parent),
    .issue_move    (old_move),
    .fill_start    (fill_start),
    .fill_set      (fill_set),
    .fill_epoch    (fill_epoch),
    .sweep_valid   (sweep_valid),
    .sweep_address (sweep_address),
    .busy          (old_busy),
    .update_valid  (old_update_valid),
    .update_score  (old_update_score),
    .update_hash   (old_update_hash),
    .update_state  (old_update_state),
    .update_parent (old_update_parent),
    .update_move   (old_update_move)
  );

  // =====================================================================
  // Environment
  // =====================================================================

  // The merge issues nothing during the start-up sweep, and starts a fill
  // only when its queues and lanes are idle. Both copies read the same
  // bank word, which holds while the write pins compare equal.
  logic environment;

  assign environment = (~issue_valid | (new_score == old_score && new_hash == old_hash && new_state == old_state
                                        && new_parent == old_parent && new_move == old_move))
                     & (~issue_valid | ~startup)
                     & (~fill_start | (~issue_valid & ~old_busy & ~startup))
                     & (u_new.u_bank_a.u_regfile.addressed_word == u_old.u_bank_a.u_regfile.addressed_word)
                     & (u_new.u_bank_b.u_regfile.addressed_word == u_old.u_bank_b.u_regfile.addressed_word);

  // =====================================================================
  // Comparisons
  // =====================================================================

  // hold2 is compared in the cycle after hold1_valid, when the compare
  // stage may take it.
  logic hold1_valid_before;
  logic checking;

  always_ff @(posedge clk) begin
    hold1_valid_before <= u_old.hold1_valid;
  end

  assign checking = cycle >= 2'd2;

  logic control_equal;
  logic update_equal;
  logic read_equal;
  logic compare_equal;
  logic write_equal;
  logic hold1_equal;
  logic hold2_equal;
  logic stored_equal;
  logic bank_equal;
  logic equal;

  assign control_equal = new_busy == old_busy
                      && new_update_valid == old_update_valid
                      && u_new.read_valid == u_old.read_valid
                      && u_new.compare_valid == u_old.compare_valid
                      && u_new.write_valid == u_old.write_valid
                      && u_new.write_changed == u_old.write_changed
                      && u_new.hold1_valid == u_old.hold1_valid;

  assign update_equal = ~old_update_valid
                      | (new_update_score == old_update_score && new_update_hash == old_update_hash
                         && new_update_state == old_update_state && new_update_parent == old_update_parent
                         && new_update_move == old_update_move);

  assign read_equal = ~u_old.read_valid
                    | (u_new.read_score == u_old.read_score && u_new.read_hash == u_old.read_hash
                       && u_new.read_state == u_old.read_state && u_new.read_parent == u_old.read_parent
                       && u_new.read_move == u_old.read_move);

  assign compare_equal = ~u_old.compare_valid
                       | (u_new.compare_score == u_old.compare_score && u_new.compare_hash == u_old.compare_hash
                          && u_new.compare_state == u_old.compare_state && u_new.compare_parent == u_old.compare_parent
                          && u_new.compare_move == u_old.compare_move && u_new.compare_source == u_old.compare_source);

  assign write_equal = ~u_old.write_valid
                     | (u_new.write_score == u_old.write_score && u_new.write_hash == u_old.write_hash
                        && u_new.write_state == u_old.write_state && u_new.write_parent == u_old.write_parent
                        && u_new.write_move == u_old.write_move);

  assign hold1_equal = ~u_old.hold1_valid
                     | (u_new.hold1_score == u_old.hold1_score && u_new.hold1_hash == u_old.hold1_hash
                        && u_new.hold1_state == u_old.hold1_state && u_new.hold1_parent == u_old.hold1_parent
                        && u_new.hold1_move == u_old.hold1_move);

  assign hold2_equal = ~hold1_valid_before
                     | (u_new.hold2_score == u_old.hold2_score && u_new.hold2_hash == u_old.hold2_hash
                        && u_new.hold2_state == u_old.hold2_state && u_new.hold2_parent == u_old.hold2_parent
                        && u_new.hold2_move == u_old.hold2_move);

  // A set's read word is compared in the cycles where the compare stage
  // selects it.
  logic [1:0] stored_used;
  logic [1:0] stored_match;

  assign stored_used[0] = u_old.compare_valid & u_old.compare_source[FROM_SET_A];
  assign stored_used[1] = u_old.compare_valid & u_old.compare_source[FROM_SET_B];

  for (genvar set = 0; set < 2; set++) begin : g_stored
    assign stored_match[set] = u_new.stored_valid[set] == u_old.stored_valid[set]
                            && u_new.stored_epoch[set] == u_old.stored_epoch[set]
                            && u_new.stored_hash[set] == u_old.stored_hash[set]
                            && u_new.stored_score[set] == u_old.stored_score[set]
                            && u_new.stored_parent[set] == u_old.stored_parent[set]
                            && u_new.stored_move[set] == u_old.stored_move[set]
                            && u_new.stored_state[set] == u_old.stored_state[set];
  end

  assign stored_equal = &(~stored_used | stored_match);

  // Bank pins: enables in every cycle, write address and data while
  // enabled. The read address is the issue hash.
  logic [1:0] bank_match;

  for (genvar set = 0; set < 2; set++) begin : g_bank
    assign bank_match[set] = u_new.bank_read_enable[set] == u_old.bank_read_enable[set]
                          && u_new.bank_write_enable[set] == u_old.bank_write_enable[set]
                          && (~u_old.bank_write_enable[set]
                              | (u_new.bank_write_address[set] == u_old.bank_write_address[set]
                                 && u_new.bank_write_data[set] == u_old.bank_write_data[set]));
  end

  assign bank_equal = &bank_match;

  // A read word that the read stage selects is equal in both copies, and
  // release 1.2's read flags follow the read stage. These make the
  // comparisons above inductive.
  logic read_word_equal;
  logic read_bank_equal;

  assign read_word_equal = (~(u_old.read_valid & u_old.read_source[FROM_SET_A]) | u_new.bank_read_data[0] == u_old.bank_read_data[0])
                         & (~(u_old.read_valid & u_old.read_source[FROM_SET_B]) | u_new.bank_read_data[1] == u_old.bank_read_data[1]);

  assign read_bank_equal = u_new.read_bank == {u_old.read_valid & fill_set, u_old.read_valid & ~fill_set};

  assign equal = ~checking
               | (control_equal & update_equal & read_equal & compare_equal & write_equal
                  & hold1_equal & hold2_equal & stored_equal & bank_equal
                  & read_word_equal & read_bank_equal);

endmodule
