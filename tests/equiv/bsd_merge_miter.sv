// =====================================================================
// bsd_merge_miter.sv : merge of release 1.2 against release 1.1
// =====================================================================

module bsd_merge_miter #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic             reset_request,
  input  logic             candidate_request,
  input  logic [4:0][15:0] new_score_in,
  input  logic [4:0][23:0] new_hash_in,
  input  logic [4:0][2:0]  new_state_in,
  input  logic [RB-1:0]    new_parent_in,
  input  logic [4:0][15:0] old_score_in,
  input  logic [4:0][23:0] old_hash_in,
  input  logic [4:0][2:0]  old_state_in,
  input  logic [RB-1:0]    old_parent_in,
  input  logic             fill_request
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
  // Merge inputs
  // =====================================================================

  // Both copies share the control inputs. Their candidate data are free
  // apart from one another and equal only while candidate_valid is high,
  // since the expanders of the two releases differ in the other cycles.
  logic             candidate_valid;
  logic [4:0][15:0] new_score;
  logic [4:0][23:0] new_hash;
  logic [4:0][2:0]  new_state;
  logic [RB-1:0]    new_parent;
  logic [4:0][15:0] old_score;
  logic [4:0][23:0] old_hash;
  logic [4:0][2:0]  old_state;
  logic [RB-1:0]    old_parent;
  logic             fill_start;

  always_ff @(posedge clk) begin
    candidate_valid <= candidate_request;
    new_score       <= new_score_in;
    new_hash        <= new_hash_in;
    new_state       <= new_state_in;
    new_parent      <= new_parent_in;
    old_score       <= old_score_in;
    old_hash        <= old_hash_in;
    old_state       <= old_state_in;
    old_parent      <= old_parent_in;
    fill_start      <= fill_request;
  end

  // =====================================================================
  // Copies
  // =====================================================================

  logic                  new_ready;
  logic                  new_startup_done;
  logic                  new_idle;
  logic [3:0]            new_update_valid;
  logic [3:0][15:0]      new_update_score;
  logic [3:0][23:0]      new_update_hash;
  logic [3:0][2:0]       new_update_state;
  logic [3:0][RB-1:0]    new_update_parent;
  logic [3:0][2:0]       new_update_move;
  logic                  old_ready;
  logic                  old_startup_done;
  logic                  old_idle;
  logic [3:0]            old_update_valid;
  logic [3:0][15:0]      old_update_score;
  logic [3:0][23:0]      old_update_hash;
  logic [3:0][2:0]       old_update_state;
  logic [3:0][RB-1:0]    old_update_parent;
  logic [3:0][2:0]       old_update_move;

  bsd_merge #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_new (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (new_ready),
    .candidate_score  (new_score),
    .candidate_hash   (new_hash),
    .candidate_state  (new_state),
    .candidate_parent (new_parent),
    .fill_start       (fill_start),
    .startup_done     (new_startup_done),
    .idle             (new_idle),
    .update_valid     (new_update_valid),
    .update_score     (new_update_score),
    .update_hash      (new_update_hash),
    .update_state     (new_update_state),
    .update_parent    (new_update_parent),
    .update_move      (new_update_move)
  );

  bsd_merge_r11 #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_old (
    .clk              (clk),
    .core_reset       (core_reset),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (old_ready),
    .candidate_score  (old_score),
    .candidate_hash   (old_hash),
    .candidate_state  (old_state),
    .candidate_parent (old_parent),
    .fill_start       (fill_start),
    .startup_done     (old_startup_done),
    .idle             (old_idle),
    .update_valid     (old_update_valid),
    .update_score     (old_update_score),
    .update_hash      (old_update_hash),
    .update_state     (old_update_state),
    .update_parent    (old_update_parent),
    .update_move      (old_update_move)
  );

  // =====================================================================
  // Environment
  // =====================================================================

  // The sequencer starts a fill only when the merge is idle after its
  // start-up sweep. Both copies of a lane read the same bank word, which
  // holds while the lanes' write pins compare equal.
  logic       data_equal;
  logic [3:0] words_equal;
  logic       environment;

  assign data_equal = new_score == old_score && new_hash == old_hash && new_state == old_state && new_parent == old_parent;

  for (genvar lane = 0; lane < 4; lane++) begin : g_words
    assign words_equal[lane] = u_new.g_lane[lane].u_lane.u_bank_a.u_regfile.addressed_word
                               == u_old.g_lane[lane].u_lane.u_bank_a.u_regfile.addressed_word
                            && u_new.g_lane[lane].u_lane.u_bank_b.u_regfile.addressed_word
                               == u_old.g_lane[lane].u_lane.u_bank_b.u_regfile.addressed_word;
  end

  assign environment = (~candidate_valid | data_equal)
                     & (~fill_start | (old_idle & old_startup_done))
                     & (&words_equal);

  // =====================================================================
  // Merge comparisons
  // =====================================================================

  logic checking;
  logic control_equal;
  logic update_equal;
  logic queue_equal;

  assign checking = cycle >= 2'd2;

  assign control_equal = new_ready == old_ready
                      && new_startup_done == old_startup_done
                      && new_idle == old_idle
                      && new_update_valid == old_update_valid
                      && u_new.queue_valid == u_old.queue_valid
                      && u_new.fill_set == u_old.fill_set
                      && u_new.epoch == u_old.epoch
                      && u_new.startup_sweep == u_old.startup_sweep
                      && u_new.sweep_address == u_old.sweep_address;

  logic [3:0]       update_match;
  logic [3:0][3:0]  entry_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign update_match[bank] = ~old_update_valid[bank]
                              | (new_update_score[bank] == old_update_score[bank]
                                 && new_update_hash[bank] == old_update_hash[bank]
                                 && new_update_state[bank] == old_update_state[bank]
                                 && new_update_parent[bank] == old_update_parent[bank]
                                 && new_update_move[bank] == old_update_move[bank]);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign entry_match[bank][slot] = ~u_old.queue_valid[bank][slot]
                                     | u_new.queue_entry[bank][slot] == u_old.queue_entry[bank][slot];
    end
  end

  assign update_equal = &update_match;
  assign queue_equal  = &entry_match;

  // The merge issues nothing during its start-up sweep. This holds from
  // the reset on and makes the comparisons inductive.
  logic startup_idle;

  assign startup_idle = ~u_old.startup_sweep | (u_old.queue_valid == '0 && old_idle);

  // =====================================================================
  // Lane comparisons
  // =====================================================================

  // The same as in the lane's own miter, for each of the four lanes

  logic [3:0] lane_equal;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_control;
    logic lane_read;
    logic lane_compare;
    logic lane_write;
    logic lane_hold1;
    logic lane_hold2;
    logic lane_stored;
    logic lane_pins;
    logic lane_read_word;
    logic lane_read_bank;
    logic hold1_valid_before;

    always_ff @(posedge clk) begin
      hold1_valid_before <= u_old.g_lane[lane].u_lane.hold1_valid;
    end

    assign lane_control = u_new.g_lane[lane].u_lane.read_valid == u_old.g_lane[lane].u_lane.read_valid
                       && u_new.g_lane[lane].u_lane.compare_valid == u_old.g_lane[lane].u_lane.compare_valid
                       && u_new.g_lane[lane].u_lane.write_valid == u_old.g_lane[lane].u_lane.write_valid
                       && u_new.g_lane[lane].u_lane.write_changed == u_old.g_lane[lane].u_lane.write_changed
                       && u_new.g_lane[lane].u_lane.hold1_valid == u_old.g_lane[lane].u_lane.hold1_valid
                       && u_new.g_lane[lane].u_lane.busy == u_old.g_lane[lane].u_lane.busy;

    assign lane_read = ~u_old.g_lane[lane].u_lane.read_valid
                     | (u_new.g_lane[lane].u_lane.read_score == u_old.g_lane[lane].u_lane.read_score
                        && u_new.g_lane[lane].u_lane.read_hash == u_old.g_lane[lane].u_lane.read_hash
                        && u_new.g_lane[lane].u_lane.read_state == u_old.g_lane[lane].u_lane.read_state
                        && u_new.g_lane[lane].u_lane.read_parent == u_old.g_lane[lane].u_lane.read_parent
                        && u_new.g_lane[lane].u_lane.read_move == u_old.g_lane[lane].u_lane.read_move);

    assign lane_compare = ~u_old.g_lane[lane].u_lane.compare_valid
                        | (u_new.g_lane[lane].u_lane.compare_score == u_old.g_lane[lane].u_lane.compare_score
                           && u_new.g_lane[lane].u_lane.compare_hash == u_old.g_lane[lane].u_lane.compare_hash
                           && u_new.g_lane[lane].u_lane.compare_state == u_old.g_lane[lane].u_lane.compare_state
                           && u_new.g_lane[lane].u_lane.compare_parent == u_old.g_lane[lane].u_lane.compare_parent
                           && u_new.g_lane[lane].u_lane.compare_move == u_old.g_lane[lane].u_lane.compare_move
                           && u_new.g_lane[lane].u_lane.compare_source == u_old.g_lane[lane].u_lane.compare_source);

    assign lane_write = ~u_old.g_lane[lane].u_lane.write_valid
                      | (u_new.g_lane[lane].u_lane.write_score == u_old.g_lane[lane].u_lane.write_score
                         && u_new.g_lane[lane].u_lane.write_hash == u_old.g_lane[lane].u_lane.write_hash
                         && u_new.g_lane[lane].u_lane.write_state == u_old.g_lane[lane].u_lane.write_state
                         && u_new.g_lane[lane].u_lane.write_parent == u_old.g_lane[lane].u_lane.write_parent
                         && u_new.g_lane[lane].u_lane.write_move == u_old.g_lane[lane].u_lane.write_move);

    assign lane_hold1 = ~u_old.g_lane[lane].u_lane.hold1_valid
                      | (u_new.g_lane[lane].u_lane.hold1_score == u_old.g_lane[lane].u_lane.hold1_score
                         && u_new.g_lane[lane].u_lane.hold1_hash == u_old.g_lane[lane].u_lane.hold1_hash
                         && u_new.g_lane[lane].u_lane.hold1_state == u_old.g_lane[lane].u_lane.hold1_state
                         && u_new.g_lane[lane].u_lane.hold1_parent == u_old.g_lane[lane].u_lane.hold1_parent
                         && u_new.g_lane[lane].u_lane.hold1_move == u_old.g_lane[lane].u_lane.hold1_move);

    // hold2 is compared in the cycle after hold1_valid
    assign lane_hold2 = ~hold1_valid_before
                      | (u_new.g_lane[lane].u_lane.hold2_score == u_old.g_lane[lane].u_lane.hold2_score
                         && u_new.g_lane[lane].u_lane.hold2_hash == u_old.g_lane[lane].u_lane.hold2_hash
                         && u_new.g_lane[lane].u_lane.hold2_state == u_old.g_lane[lane].u_lane.hold2_state
                         && u_new.g_lane[lane].u_lane.hold2_parent == u_old.g_lane[lane].u_lane.hold2_parent
                         && u_new.g_lane[lane].u_lane.hold2_move == u_old.g_lane[lane].u_lane.hold2_move);

    // A set's read word, while the compare stage selects it
    logic [1:0] stored_used;
    logic [1:0] stored_match;
    logic [1:0] pins_match;
    logic [1:0] read_selected;

    for (genvar set = 0; set < 2; set++) begin : g_set
      assign stored_match[set] = u_new.g_lane[lane].u_lane.stored_valid[set] == u_old.g_lane[lane].u_lane.stored_valid[set]
                              && u_new.g_lane[lane].u_lane.stored_epoch[set] == u_old.g_lane[lane].u_lane.stored_epoch[set]
                              && u_new.g_lane[lane].u_lane.stored_hash[set] == u_old.g_lane[lane].u_lane.stored_hash[set]
                              && u_new.g_lane[lane].u_lane.stored_score[set] == u_old.g_lane[lane].u_lane.stored_score[set]
                              && u_new.g_lane[lane].u_lane.stored_parent[set] == u_old.g_lane[lane].u_lane.stored_parent[set]
                              && u_new.g_lane[lane].u_lane.stored_move[set] == u_old.g_lane[lane].u_lane.stored_move[set]
                              && u_new.g_lane[lane].u_lane.stored_state[set] == u_old.g_lane[lane].u_lane.stored_state[set];

      // bank pins: enables in every cycle, write address and data while enabled
      assign pins_match[set] = u_new.g_lane[lane].u_lane.bank_read_enable[set] == u_old.g_lane[lane].u_lane.bank_read_enable[set]
                            && u_new.g_lane[lane].u_lane.bank_write_enable[set] == u_old.g_lane[lane].u_lane.bank_write_enable[set]
                            && (~u_old.g_lane[lane].u_lane.bank_write_enable[set]
                                | (u_new.g_lane[lane].u_lane.bank_write_address[set] == u_old.g_lane[lane].u_lane.bank_write_address[set]
                                   && u_new.g_lane[lane].u_lane.bank_write_data[set] == u_old.g_lane[lane].u_lane.bank_write_data[set]));

      assign read_selected[set] = ~(u_old.g_lane[lane].u_lane.read_valid & u_old.g_lane[lane].u_lane.read_source[FROM_SET_A + set])
                                | u_new.g_lane[lane].u_lane.bank_read_data[set] == u_old.g_lane[lane].u_lane.bank_read_data[set];
    end

    assign stored_used[0] = u_old.g_lane[lane].u_lane.compare_valid & u_old.g_lane[lane].u_lane.compare_source[FROM_SET_A];
    assign stored_used[1] = u_old.g_lane[lane].u_lane.compare_valid & u_old.g_lane[lane].u_lane.compare_source[FROM_SET_B];

    assign lane_stored    = &(~stored_used | stored_match);
    assign lane_pins      = &pins_match;
    assign lane_read_word = &read_selected;
    assign lane_read_bank = u_new.g_lane[lane].u_lane.read_bank
                         == {u_old.g_lane[lane].u_lane.read_valid & u_old.fill_set, u_old.g_lane[lane].u_lane.read_valid & ~u_old.fill_set};

    assign lane_equal[lane] = lane_control & lane_read & lane_compare & lane_write & lane_hold1 & lane_hold2
                            & lane_stored & lane_pins & lane_read_word & lane_read_bank;
  end

  logic equal;

  assign equal = ~checking | (control_equal & update_equal & queue_equal & startup_idle & (&lane_equal));

endmodule
