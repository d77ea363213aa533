// =====================================================================
// bsd_merge.sv : bank queues, steering and bank set sweep
// =====================================================================

module bsd_merge #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                candidate_valid,
  output logic                candidate_ready,
  input  logic [4:0][15:0]    candidate_score,
  input  logic [4:0][23:0]    candidate_hash,
  input  logic [4:0][2:0]     candidate_state,
  input  logic [RB-1:0]       candidate_parent,
  input  logic                fill_start,
  output logic                startup_done,
  output logic                idle,
  output logic [3:0]          update_valid,
  output logic [3:0][15:0]    update_score,
  output logic [3:0][23:0]    update_hash,
  output logic [3:0][2:0]     update_state,
  output logic [3:0][RB-1:0]  update_parent,
  output logic [3:0][2:0]     update_move
);

  // Entry 0 of a queue is the lane's address stage. The worst bank load
  // takes 2W cycles at any depth, and four entries bring a random load
  // within about two cycles of its busiest bank.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [15:0]   score;
    logic [23:2]   hash;
    logic [2:0]    state;
    logic [RB-1:0] parent;
    logic [2:0]    move;
  } entry_t;

  // =====================================================================
  // Steering
  // =====================================================================

  // Candidate 0 is the stay and 1 to 4 are the moves A to T. The four
  // moves of a beam land in four different banks, so each bank takes one
  // move and the stay's bank takes the stay ahead of it.
  entry_t [4:0]  candidate_entry;
  logic   [3:0]  stay_here;
  entry_t [3:0]  move_entry;
  entry_t [3:0]  first_entry;
  logic          accept;

  for (genvar candidate = 0; candidate < 5; candidate++) begin : g_candidate
    assign candidate_entry[candidate].score  = candidate_score[candidate];
    assign candidate_entry[candidate].hash   = candidate_hash[candidate][23:2];
    assign candidate_entry[candidate].state  = candidate_state[candidate];
    assign candidate_entry[candidate].parent = candidate_parent;
    assign candidate_entry[candidate].move   = (candidate == 0) ? 3'd0 : 3'(candidate + 3);
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      stay_here[bank]  = candidate_hash[0][1:0] == 2'(bank);
      move_entry[bank] = '0;
      for (int move = 1; move < 5; move++) begin
        if (candidate_hash[move][1:0] == 2'(bank)) begin
          move_entry[bank] = move_entry[bank] | candidate_entry[move];
        end
      end
      first_entry[bank] = stay_here[bank] ? candidate_entry[0] : move_entry[bank];
    end
  end

  assign accept = candidate_valid & candidate_ready;

  // =====================================================================
  // Bank queues
  // =====================================================================

  // A non-empty queue issues its head every cycle, so the entries shift
  // by one whenever the head is valid and new entries join behind them.
  // A slot's data is clocked only when the slot holds an entry in the
  // next cycle, that is on a shift or an accepted push. Every slot has its
  // own gate, whose enable is the slot's next valid bit.
  logic   [3:0][DEPTH-1:0]  queue_valid;
  entry_t [3:0][DEPTH-1:0]  queue_entry;
  logic   [3:0]             queue_full;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic   [DEPTH-1:0] remaining;
    logic   [DEPTH-1:0] first_slot;
    logic   [DEPTH-1:0] second_slot;
    logic   [DEPTH-1:0] next_valid;
    logic   [DEPTH-1:0] slot_clock;
    entry_t [DEPTH-1:0] behind;

    assign remaining   = queue_valid[bank] >> 1;
    assign behind      = queue_entry[bank] >> $bits(entry_t);
    assign first_slot  = ~remaining & {remaining[DEPTH-2:0], 1'b1};
    assign second_slot = {first_slot[DEPTH-2:0], 1'b0} & {DEPTH{stay_here[bank]}};
    assign next_valid  = remaining | ({DEPTH{accept}} & (first_slot | second_slot));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        queue_valid[bank] <= '0;
      end else begin
        queue_valid[bank] <= next_valid;
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      bsd_clock_gate slot_gate (
        .clk         (clk),
        .enable      (core_reset | next_valid[slot]),
        .test_enable (scan_en),
        .gated_clock (slot_clock[slot])
      );

      always_ff @(posedge slot_clock[slot]) begin
        if (core_reset) begin
          queue_entry[bank][slot] <= '0;
        end else if (remaining[slot]) begin
          queue_entry[bank][slot] <= behind[slot];
        end else if (first_slot[slot]) begin
          queue_entry[bank][slot] <= first_entry[bank];
        end else begin
          queue_entry[bank][slot] <= move_entry[bank];
        end
      end
    end

    assign queue_full[bank] = queue_valid[bank][DEPTH-1];
  end

  // After the head issues, a queue that is not full has room for two.
  assign candidate_ready = startup_done & ~|queue_full;

  // =====================================================================
  // Bank sets and sweep
  // =====================================================================

  logic            fill_set;
  logic [1:0][7:0] epoch;
  logic [7:0]      fill_epoch;
  logic            startup_sweep;
  logic [1:0]      sweep_valid;
  logic [1:0][6:0] sweep_address;

  logic epoch_clock;

  bsd_clock_gate epoch_gate (
    .clk         (clk),
    .enable      (core_reset | fill_start),
    .test_enable (scan_en),
    .gated_clock (epoch_clock)
  );

  always_ff @(posedge epoch_clock) begin
    if (core_reset) begin
      fill_set <= 1'b1;
      epoch    <= '0;
    end else begin
      fill_set         <= ~fill_set;
      epoch[~fill_set] <= epoch[~fill_set] + 8'd1;
    end
  end

  assign fill_epoch = epoch[fill_set];

  // Both sets are swept for 128 cycles after reset, then only the set
  // that is not filling.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      startup_sweep <= 1'b1;
    end else if (sweep_address[0] == 7'd127) begin
      startup_sweep <= 1'b0;
    end
  end

  assign startup_done = ~startup_sweep;

  for (genvar set = 0; set < 2; set++) begin : g_sweep
    assign sweep_valid[set] = startup_sweep | (fill_set != set);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        sweep_address[set] <= '0;
      end else if (sweep_valid[set]) begin
        sweep_address[set] <= sweep_address[set] + 7'd1;
      end
    end
  end

  // =====================================================================
  // Lanes
  // =====================================================================

  logic [3:0] lane_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    bsd_merge_lane #(
      .BEAM_WIDTH (BEAM_WIDTH),
      .BANK       (bank)
    ) u_lane (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .issue_valid   (queue_valid[bank][0]),
      .issue_score   (queue_entry[bank][0].score),
      .issue_hash    (queue_entry[bank][0].hash),
      .issue_state   (queue_entry[bank][0].state),
      .issue_parent  (queue_entry[bank][0].parent),
      .issue_move    (queue_entry[bank][0].move),
      .fill_start    (fill_start),
      .fill_set      (fill_set),
      .fill_epoch    (fill_epoch),
      .sweep_valid   (sweep_valid),
      .sweep_address (sweep_address),
      .busy          (lane_busy[bank]),
      .update_valid  (update_valid[bank]),
      .update_score  (update_score[bank]),
      .update_hash   (update_hash[bank]),
      .update_state  (update_state[bank]),
      .update_parent (update_parent[bank]),
      .update_move   (update_move[bank])
    );
  end

  logic [3:0] queue_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_idle
    assign queue_busy[bank] = queue_valid[bank][0];
  end

  assign idle = ~|queue_busy & ~|lane_busy;

  // =====================================================================
  // Assertions
  // =====================================================================

  // Fill spacing, kept for the assertion only
  logic [3:0] fill_cycles;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_cycles <= 4'd8;
    end else if (fill_start) begin
      fill_cycles <= 4'd1;
    end else if (fill_cycles != 4'd8) begin
      fill_cycles <= fill_cycles + 4'd1;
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

  // a set changes only between timesteps, after the start-up sweep
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1) fill_start |-> idle & startup_done);

  // a fill lasts at least 8 cycles
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1) fill_start |-> fill_cycles == 4'd8);

  // the four moves of a beam go to four different banks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || reset_seen !== 1'b1)
    candidate_valid |-> (candidate_hash[1][1:0] != candidate_hash[2][1:0]) && (candidate_hash[1][1:0] != candidate_hash[3][1:0])
                     && (candidate_hash[1][1:0] != candidate_hash[4][1:0]) && (candidate_hash[2][1:0] != candidate_hash[3][1:0])
                     && (candidate_hash[2][1:0] != candidate_hash[4][1:0]) && (candidate_hash[3][1:0] != candidate_hash[4][1:0]));

endmodule
