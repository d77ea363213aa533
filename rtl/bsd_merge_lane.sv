// =====================================================================
// bsd_merge_lane.sv : bank pair with read, log-add and write-back
// =====================================================================

module bsd_merge_lane #(
  parameter  int BEAM_WIDTH = 32,
  parameter  int BANK       = 0,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                issue_valid,
  input  logic [15:0]         issue_score,
  input  logic [23:2]         issue_hash,
  input  logic [2:0]          issue_state,
  input  logic [RB-1:0]       issue_parent,
  input  logic [2:0]          issue_move,
  input  logic                fill_start,
  input  logic                fill_set,
  input  logic [7:0]          fill_epoch,
  input  logic [1:0]          sweep_valid,
  input  logic [1:0][6:0]     sweep_address,
  output logic                busy,
  output logic                update_valid,
  output logic [15:0]         update_score,
  output logic [23:0]         update_hash,
  output logic [2:0]          update_state,
  output logic [RB-1:0]       update_parent,
  output logic [2:0]          update_move
);

  // Bucket word fields
  localparam int VALID_BIT  = 0;
  localparam int EPOCH_LSB  = 1;
  localparam int HASH_LSB   = 9;
  localparam int SCORE_LSB  = 33;
  localparam int PARENT_LSB = 49;
  localparam int MOVE_LSB   = 55;
  localparam int STATE_LSB  = 58;

  // Forwarding sources, one-hot
  localparam int FROM_WRITE = 0;
  localparam int FROM_HOLD1 = 1;
  localparam int FROM_HOLD2 = 2;
  localparam int FROM_SET_A = 3;
  localparam int FROM_SET_B = 4;

  // LOGADD[k] = round(16 log2(1 + 2^(-k/4)))
  localparam logic [0:31][4:0] LOGADD = {
    5'd16, 5'd14, 5'd12, 5'd11, 5'd9, 5'd8, 5'd7, 5'd6,
    5'd5,  5'd4,  5'd4,  5'd3,  5'd3, 5'd2, 5'd2, 5'd2,
    5'd1,  5'd1,  5'd1,  5'd1,  5'd1, 5'd1, 5'd1, 5'd0,
    5'd0,  5'd0,  5'd0,  5'd0,  5'd0, 5'd0, 5'd0, 5'd0
  };

  localparam logic [15:0] SCORE_MAX = 16'h7fff;

  // Read stage
  logic                read_valid;
  logic [15:0]         read_score;
  logic [23:2]         read_hash;
  logic [2:0]          read_state;
  logic [RB-1:0]       read_parent;
  logic [2:0]          read_move;
  logic [4:0]          read_source;

  // Words as read from both banks
  logic [1:0][63:0]    bank_read_data;
  logic [1:0]          stored_valid;
  logic [1:0][7:0]     stored_epoch;
  logic [1:0][23:9]    stored_hash;
  logic [1:0][15:0]    stored_score;
  logic [1:0][RB-1:0]  stored_parent;
  logic [1:0][2:0]     stored_move;
  logic [1:0][2:0]     stored_state;

  // Compare stage
  logic                compare_valid;
  logic [15:0]         compare_score;
  logic [23:2]         compare_hash;
  logic [2:0]          compare_state;
  logic [RB-1:0]       compare_parent;
  logic [2:0]          compare_move;
  logic [4:0]          compare_source;

  // Write stage, holding the bucket as the candidate left it
  logic                write_valid;
  logic                write_changed;
  logic [15:0]         write_score;
  logic [23:2]         write_hash;
  logic [2:0]          write_state;
  logic [RB-1:0]       write_parent;
  logic [2:0]          write_move;

  // The same, one and two cycles after the write
  logic                hold1_valid;
  logic [15:0]         hold1_score;
  logic [23:2]         hold1_hash;
  logic [2:0]          hold1_state;
  logic [RB-1:0]       hold1_parent;
  logic [2:0]          hold1_move;
  logic [15:0]         hold2_score;
  logic [23:9]         hold2_hash;
  logic [2:0]          hold2_state;
  logic [RB-1:0]       hold2_parent;
  logic [2:0]          hold2_move;

  // =====================================================================
  // Bank pair
  // =====================================================================

  logic [1:0]          bank_read_enable;
  logic [1:0]          bank_write_enable;
  logic [1:0][6:0]     bank_write_address;
  logic [1:0][63:0]    bank_write_data;
  logic [63:0]         write_word;

  assign write_word = {3'b000, write_state, write_move, 6'(write_parent), write_score, write_hash, 2'(BANK), fill_epoch, 1'b1};

  for (genvar set = 0; set < 2; set++) begin : g_port
    assign bank_read_enable[set]   = issue_valid & (fill_set == set);
    assign bank_write_enable[set]  = sweep_valid[set] | (write_valid & write_changed & (fill_set == set));
    assign bank_write_address[set] = sweep_valid[set] ? sweep_address[set] : write_hash[8:2];
    assign bank_write_data[set]    = sweep_valid[set] ? 64'd0 : write_word;
  end

  bsd_sram_2p_128x64 u_bank_a (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (issue_hash[8:2]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  bsd_sram_2p_128x64 u_bank_b (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (issue_hash[8:2]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  // =====================================================================
  // Read stage
  // =====================================================================

  // Each stage's data registers load only with the candidate that
  // qualifies them, behind a gate of their own. The valid bits run on the
  // free clock.
  logic read_clock;

  bsd_clock_gate read_gate (
    .clk         (clk),
    .enable      (core_reset | issue_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      read_score  <= '0;
      read_hash   <= '0;
      read_state  <= '0;
      read_parent <= '0;
      read_move   <= '0;
    end else begin
      read_score  <= issue_score;
      read_hash   <= issue_hash;
      read_state  <= issue_state;
      read_parent <= issue_parent;
      read_move   <= issue_move;
    end
  end

  // Newest copy of the bucket for the next stage. The three candidates
  // behind one bucket's write read too early to see it, and the third
  // reads at the edge of the write, which returns X. Each takes the word
  // from the write or hold stages instead.
  logic match_compare;
  logic match_write;
  logic match_hold1;

  assign match_compare = compare_valid & (compare_hash[8:2] == read_hash[8:2]);
  assign match_write   = write_valid & (write_hash[8:2] == read_hash[8:2]);
  assign match_hold1   = hold1_valid & (hold1_hash[8:2] == read_hash[8:2]);

  always_comb begin
    read_source = '0;
    if (match_compare) begin
      read_source[FROM_WRITE] = 1'b1;
    end else if (match_write) begin
      read_source[FROM_HOLD1] = 1'b1;
    end else if (match_hold1) begin
      read_source[FROM_HOLD2] = 1'b1;
    end else if (fill_set) begin
      read_source[FROM_SET_B] = 1'b1;
    end else begin
      read_source[FROM_SET_A] = 1'b1;
    end
  end

  // Read data is captured straight from the macro pins, with no reset and
  // no select, to keep logic off the macro's late output. Each set's copy
  // is clocked only in the cycle after that bank was read, since the
  // macro holds its output between reads. It is used only when the
  // compare stage selects it.
  logic [1:0] read_bank;
  logic [1:0] stored_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_bank <= '0;
    end else begin
      read_bank <= bank_read_enable;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_stored
    bsd_clock_gate stored_gate (
      .clk         (clk),
      .enable      (read_bank[set]),
      .test_enable (scan_en),
      .gated_clock (stored_clock[set])
    );

    always_ff @(posedge stored_clock[set]) begin
      stored_valid[set]  <= bank_read_data[set][VALID_BIT];
      stored_epoch[set]  <= bank_read_data[set][EPOCH_LSB +: 8];
      stored_hash[set]   <= bank_read_data[set][HASH_LSB + 9 +: 15];
      stored_score[set]  <= bank_read_data[set][SCORE_LSB +: 16];
      stored_parent[set] <= bank_read_data[set][PARENT_LSB +: RB];
      stored_move[set]   <= bank_read_data[set][MOVE_LSB +: 3];
      stored_state[set]  <= bank_read_data[set][STATE_LSB +: 3];
    end
  end

  // =====================================================================
  // Compare stage
  // =====================================================================

  logic compare_clock;

  bsd_clock_gate compare_gate (
    .clk         (clk),
    .enable      (core_reset | read_valid),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge compare_clock) begin
    if (core_reset) begin
      compare_score  <= '0;
      compare_hash   <= '0;
      compare_state  <= '0;
      compare_parent <= '0;
      compare_move   <= '0;
      compare_source <= '0;
    end else begin
      compare_score  <= read_score;
      compare_hash   <= read_hash;
      compare_state  <= read_state;
      compare_parent <= read_parent;
      compare_move   <= read_move;
      compare_source <= read_source;
    end
  end

  // Bucket before this candidate
  logic [1:0]    stored_live;
  logic          old_live;
  logic [23:9]   old_hash;
  logic [15:0]   old_score;
  logic [2:0]    old_state;
  logic [RB-1:0] old_parent;
  logic [2:0]    old_move;

  assign stored_live[0] = stored_valid[0] & (stored_epoch[0] == fill_epoch);
  assign stored_live[1] = stored_valid[1] & (stored_epoch[1] == fill_epoch);

  // A forwarded word was written in this fill, so it is always live.
  assign old_live = compare_source[FROM_WRITE] | compare_source[FROM_HOLD1] | compare_source[FROM_HOLD2] | (compare_source[FROM_SET_A] & stored_live[0]) | (compare_source[FROM_SET_B] & stored_live[1]);

  assign old_hash   = ({15{compare_source[FROM_WRITE]}} & write_hash[23:9])
                    | ({15{compare_source[FROM_HOLD1]}} & hold1_hash[23:9])
                    | ({15{compare_source[FROM_HOLD2]}} & hold2_hash)
                    | ({15{compare_source[FROM_SET_A]}} & stored_hash[0])
                    | ({15{compare_source[FROM_SET_B]}} & stored_hash[1]);
  assign old_score  = ({16{compare_source[FROM_WRITE]}} & write_score)
                    | ({16{compare_source[FROM_HOLD1]}} & hold1_score)
                    | ({16{compare_source[FROM_HOLD2]}} & hold2_score)
                    | ({16{compare_source[FROM_SET_A]}} & stored_score[0])
                    | ({16{compare_source[FROM_SET_B]}} & stored_score[1]);
  assign old_state  = ({3{compare_source[FROM_WRITE]}} & write_state)
                    | ({3{compare_source[FROM_HOLD1]}} & hold1_state)
                    | ({3{compare_source[FROM_HOLD2]}} & hold2_state)
                    | ({3{compare_source[FROM_SET_A]}} & stored_state[0])
                    | ({3{compare_source[FROM_SET_B]}} & stored_state[1]);
  assign old_parent = ({RB{compare_source[FROM_WRITE]}} & write_parent)
                    | ({RB{compare_source[FROM_HOLD1]}} & hold1_parent)
                    | ({RB{compare_source[FROM_HOLD2]}} & hold2_parent)
                    | ({RB{compare_source[FROM_SET_A]}} & stored_parent[0])
                    | ({RB{compare_source[FROM_SET_B]}} & stored_parent[1]);
  assign old_move   = ({3{compare_source[FROM_WRITE]}} & write_move)
                    | ({3{compare_source[FROM_HOLD1]}} & hold1_move)
                    | ({3{compare_source[FROM_HOLD2]}} & hold2_move)
                    | ({3{compare_source[FROM_SET_A]}} & stored_move[0])
                    | ({3{compare_source[FROM_SET_B]}} & stored_move[1]);

  // Log-add. Both orders are built side by side and chosen at the end,
  // and the distance limit applies after the adder. This keeps the wide
  // compare and the top bits of each difference off the table and adder.
  logic [15:0] rise;
  logic [15:0] fall;
  logic        higher;
  logic        rise_near;
  logic        fall_near;
  logic [4:0]  rise_step;
  logic [4:0]  fall_step;
  logic [15:0] rise_sum;
  logic [15:0] fall_sum;
  logic [15:0] rise_score;
  logic [15:0] fall_score;
  logic [15:0] logadd_score;

  assign rise      = compare_score - old_score;
  assign fall      = old_score - compare_score;
  assign higher    = $signed(compare_score) > $signed(old_score);
  assign rise_near = rise[15:7] == 9'd0;
  assign fall_near = fall[15:7] == 9'd0;
  assign rise_step = LOGADD[rise[6:2]];
  assign fall_step = LOGADD[fall[6:2]];
  assign rise_sum  = compare_score + {11'd0, rise_step};
  assign fall_sum  = old_score + {11'd0, fall_step};

  // Only a positive overflow is possible, since a step is at most 16.
  always_comb begin
    rise_score = compare_score;
    if (rise_near) begin
      rise_score = (~compare_score[15] & rise_sum[15]) ? SCORE_MAX : rise_sum;
    end
    fall_score = old_score;
    if (fall_near) begin
      fall_score = (~old_score[15] & fall_sum[15]) ? SCORE_MAX : fall_sum;
    end
  end

  assign logadd_score = higher ? rise_score : fall_score;

  // Bucket rule
  logic          same_hash;
  logic          take;
  logic          changed;
  logic [15:0]   new_score;

  assign same_hash = old_hash == compare_hash[23:9];
  assign take      = ~old_live | higher;
  assign changed   = take | (same_hash & fall_near & (fall_step != 5'd0) & (old_score != SCORE_MAX));
  assign new_score = (old_live & same_hash) ? logadd_score : (take ? compare_score : old_score);

  // =====================================================================
  // Write stage
  // =====================================================================

  logic write_clock;

  bsd_clock_gate write_gate (
    .clk         (clk),
    .enable      (core_reset | compare_valid),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid   <= 1'b0;
      write_changed <= 1'b0;
    end else begin
      write_valid   <= compare_valid;
      write_changed <= compare_valid & changed;
    end
  end

  always_ff @(posedge write_clock) begin
    if (core_reset) begin
      write_score  <= '0;
      write_hash   <= '0;
      write_state  <= '0;
      write_parent <= '0;
      write_move   <= '0;
    end else begin
      write_score  <= new_score;
      write_hash   <= {take ? compare_hash[23:9] : old_hash, compare_hash[8:2]};
      write_state  <= take ? compare_state : old_state;
      write_parent <= take ? compare_parent : old_parent;
      write_move   <= take ? compare_move : old_move;
    end
  end

  // Hold stages
  logic hold1_clock;
  logic hold2_clock;

  bsd_clock_gate hold1_gate (
    .clk         (clk),
    .enable      (core_reset | write_valid),
    .test_enable (scan_en),
    .gated_clock (hold1_clock)
  );

  bsd_clock_gate hold2_gate (
    .clk         (clk),
    .enable      (core_reset | hold1_valid),
    .test_enable (scan_en),
    .gated_clock (hold2_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold1_valid <= 1'b0;
    end else begin
      hold1_valid <= write_valid;
    end
  end

  always_ff @(posedge hold1_clock) begin
    if (core_reset) begin
      hold1_score  <= '0;
      hold1_hash   <= '0;
      hold1_state  <= '0;
      hold1_parent <= '0;
      hold1_move   <= '0;
    end else begin
      hold1_score  <= write_score;
      hold1_hash   <= write_hash;
      hold1_state  <= write_state;
      hold1_parent <= write_parent;
      hold1_move   <= write_move;
    end
  end

  // hold2 has no valid bit of its own. It is read only in the cycle after
  // hold1_valid, so it loads behind that bit.
  always_ff @(posedge hold2_clock) begin
    if (core_reset) begin
      hold2_score  <= '0;
      hold2_hash   <= '0;
      hold2_state  <= '0;
      hold2_parent <= '0;
      hold2_move   <= '0;
    end else begin
      hold2_score  <= hold1_score;
      hold2_hash   <= hold1_hash[23:9];
      hold2_state  <= hold1_state;
      hold2_parent <= hold1_parent;
      hold2_move   <= hold1_move;
    end
  end

  // =====================================================================
  // Outputs
  // =====================================================================

  assign busy          = read_valid | compare_valid | write_valid;
  assign update_valid  = write_valid & write_changed;
  assign update_score  = write_score;
  assign update_hash   = {write_hash, 2'(BANK)};
  assign update_state  = write_state;
  assign update_parent = write_parent;
  assign update_move   = write_move;

  // =====================================================================
  // Assertions
  // =====================================================================

  // The registers below feed only the assertions, so synthesis removes
  // them. current_word marks words written by a candidate since their set
  // began its fill, and sweep_age counts the fills of the other set since
  // each word was last swept.
  logic [1:0][127:0]      current_word;
  logic [1:0][127:0][4:0] sweep_age;
  logic [1:0]             own_fill_begins;
  logic [1:0]             other_fill_begins;
  logic [1:0]             swept;
  logic [1:0]             sweep_overdue;
  logic                   read_current;
  logic                   compare_current;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      own_fill_begins[set]   = fill_start & (fill_set != 1'(set));
      other_fill_begins[set] = fill_start & (fill_set == 1'(set));
      swept[set]             = bank_write_enable[set] & ~bank_write_data[set][VALID_BIT];
      sweep_overdue[set]     = 1'b0;
      for (int address = 0; address < 128; address++) begin
        sweep_overdue[set] = sweep_overdue[set] | (sweep_age[set][address] > 5'd16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_word <= '0;
      sweep_age    <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (own_fill_begins[set]) begin
          current_word[set] <= '0;
        end else if (bank_write_enable[set]) begin
          current_word[set][bank_write_address[set]] <= bank_write_data[set][VALID_BIT];
        end
        for (int address = 0; address < 128; address++) begin
          if (swept[set] && bank_write_address[set] == 7'(address)) begin
            sweep_age[set][address] <= 5'(other_fill_begins[set]);
          end else begin
            sweep_age[set][address] <= sweep_age[set][address] + 5'(other_fill_begins[set]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_current    <= 1'b0;
      compare_current <= 1'b0;
    end else begin
      read_current    <= current_word[fill_set][issue_hash[8:2]];
      compare_current <= read_current;
    end
  end

  // The checks start after the first reset, because the reset synchronizer
  // and the shadow registers start unknown in a four-state simulation.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // no read is taken as live when its word was written in an earlier fill
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    compare_valid & ((compare_source[FROM_SET_A] & stored_live[0]) | (compare_source[FROM_SET_B] & stored_live[1])) |-> compare_current);

  // every address of a set is swept within 16 fills of the other set
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1) sweep_overdue == 2'b00);

endmodule
