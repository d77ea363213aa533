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

  // Log-add. Both orders are built side by side and chosen at the end:
  // rise adds its step to compare_score and fall to old_score. Every
  // carry comes from a Kogge-Stone network, each level of which is a kept
  // net, so that synthesis cannot fold it back into a ripple chain.
  localparam int RISE = 0;
  localparam int FALL = 1;

  logic [1:0][15:0] base_score;
  logic [1:0][15:0] other_score;
  logic [1:0][15:0] distance;
  logic [1:0][15:0] distance_carry;
  logic [1:0]       near;
  logic [1:0][4:0]  step;
  logic [1:0][15:0] merged_score;
  logic             higher;

  assign base_score[RISE]  = compare_score;
  assign other_score[RISE] = old_score;
  assign base_score[FALL]  = old_score;
  assign other_score[FALL] = compare_score;

  for (genvar order = 0; order < 2; order++) begin : g_order
    logic [3:0][15:0] difference_generate;
    logic [3:0][15:0] difference_propagate;
    logic [3:0][10:0] upper_propagate;
    logic [15:0]      carry_generate;
    logic [3:0][5:0]  group_sum;
    logic [10:0]      upper_carry;
    logic [4:0]       low;
    logic [10:0]      upper_next;
    logic [10:0]      upper_on_carry;
    logic             carry_out;
    logic             at_top;

    (* keep *) logic [15:0] first_generate;

    // Distance, base + ~other + 1 with the carry in folded into bit 0
    assign first_generate          = {base_score[order][15:1] & ~other_score[order][15:1], base_score[order][0] | ~other_score[order][0]};
    assign difference_generate[0]  = first_generate;
    assign difference_propagate[0] = base_score[order] ^ ~other_score[order];

    for (genvar level = 1; level < 4; level++) begin : g_difference
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [15:SPAN] combined;
      assign combined                    = difference_generate[level-1][15:SPAN] | (difference_propagate[level-1][15:SPAN] & difference_generate[level-1][15-SPAN:0]);
      assign difference_generate[level]  = {combined, difference_generate[level-1][SPAN-1:0]};
      assign difference_propagate[level] = difference_propagate[level-1] & ((difference_propagate[level-1] << SPAN) | 16'((1 << SPAN) - 1));
    end

    assign carry_generate        = difference_generate[3] | (difference_propagate[3] & (difference_generate[3] << 8));
    assign distance_carry[order] = {carry_generate[14:0], 1'b1};
    assign distance[order]       = difference_propagate[0] ^ distance_carry[order];
    assign near[order]           = distance[order][15:7] == 9'd0;
    assign step[order]           = LOGADD[distance[order][6:2]];

    // Low sum, base[4:0] + step. The top two bits of the table index
    // settle last, so a sum is built for each of their values from the
    // earlier low bits and they pick one at the end. The steps of the
    // last group are all 0.
    for (genvar group = 0; group < 3; group++) begin : g_group
      logic [2:0][4:0] sum_generate;
      logic [2:0][4:0] sum_propagate;
      logic [4:0]      group_step;
      logic [4:0]      sum_carry;

      assign group_step       = LOGADD[{2'(group), distance[order][4:2]}];
      assign sum_generate[0]  = base_score[order][4:0] & group_step;
      assign sum_propagate[0] = base_score[order][4:0] ^ group_step;

      for (genvar level = 1; level < 3; level++) begin : g_sum
        localparam int SPAN = 1 << (level - 1);
        (* keep *) logic [4:SPAN] combined;
        assign combined             = sum_generate[level-1][4:SPAN] | (sum_propagate[level-1][4:SPAN] & sum_generate[level-1][4-SPAN:0]);
        assign sum_generate[level]  = {combined, sum_generate[level-1][SPAN-1:0]};
        assign sum_propagate[level] = sum_propagate[level-1] & ((sum_propagate[level-1] << SPAN) | 5'((1 << SPAN) - 1));
      end

      assign sum_carry        = sum_generate[2] | (sum_propagate[2] & (sum_generate[2] << 4));
      assign group_sum[group] = {sum_carry[4], sum_propagate[0] ^ {sum_carry[3:0], 1'b0}};
    end

    assign group_sum[3]     = {1'b0, base_score[order][4:0]};
    assign {carry_out, low} = group_sum[distance[order][6:5]];

    // Upper increment, base[15:5] + 1
    assign upper_propagate[0] = base_score[order][15:5];

    for (genvar level = 1; level < 4; level++) begin : g_upper
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [10:SPAN] combined;
      assign combined               = upper_propagate[level-1][10:SPAN] & upper_propagate[level-1][10-SPAN:0];
      assign upper_propagate[level] = {combined, upper_propagate[level-1][SPAN-1:0]};
    end

    assign upper_carry = upper_propagate[3] & ((upper_propagate[3] << 8) | 11'h0ff);
    assign upper_next  = base_score[order][15:5] ^ {upper_carry[9:0], 1'b1};

    // Only a positive overflow is possible, since a step is at most 16. It
    // needs a carry out of bit 4 and base[15:5] at 0x3ff, where the upper
    // bits already hold SCORE_MAX's. The upper bits for a carry are chosen
    // ahead of it, so the carry itself is the last select.
    assign at_top         = ~base_score[order][15] & upper_carry[9];
    assign upper_on_carry = at_top ? base_score[order][15:5] : upper_next;

    assign merged_score[order] = {carry_out ? upper_on_carry : base_score[order][15:5], low | {5{carry_out & at_top}}};
  end

  // Signed compare. With equal signs the borrow out of fall's low 15 bits
  // decides it.
  assign higher = (compare_score[15] == old_score[15]) ? ~distance_carry[FALL][15] : old_score[15];

  // Bucket rule
  logic          same_hash;
  logic          take;
  logic          changed;
  logic          use_rise;
  logic          use_fall;
  logic [15:0]   taken_score;
  logic [15:0]   new_score;

  assign same_hash = old_hash == compare_hash[23:9];
  assign take      = ~old_live | higher;
  assign changed   = take | (same_hash & near[FALL] & (step[FALL] != 5'd0) & (old_score != SCORE_MAX));

  // The selects settle before the sums, so the sums enter last, at one
  // AND-OR level.
  assign use_rise    = old_live & same_hash & higher & near[RISE];
  assign use_fall    = old_live & same_hash & ~higher & near[FALL];
  assign taken_score = take ? compare_score : old_score;
  assign new_score   = ({16{use_rise}} & merged_score[RISE]) | ({16{use_fall}} & merged_score[FALL]) | ({16{~use_rise & ~use_fall}} & taken_score);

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
