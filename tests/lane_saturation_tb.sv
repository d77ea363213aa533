// =====================================================================
// lane_saturation_tb.sv : merge lanes near SCORE_MAX against the model
// =====================================================================

`timescale 1ns / 1ps

module lane_saturation_tb;

  import bsd_model_pkg::*;
  import bsd_stimulus_pkg::*;

  localparam int W               = 32;
  localparam int RB              = $clog2(W);
  localparam int RESET_CYCLES    = 4;
  localparam int FILLS           = 400;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int REPORTED_MISSES = 5;

  // =====================================================================
  // Design
  // =====================================================================

  logic                  clk = 1'b0;
  logic                  core_reset = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  candidate_valid = 1'b0;
  logic                  candidate_ready;
  logic [4:0][15:0]      candidate_score = '0;
  logic [4:0][23:0]      candidate_hash = '0;
  logic [4:0][2:0]       candidate_state = '0;
  logic [RB-1:0]         candidate_parent = '0;
  logic                  fill_start = 1'b0;
  logic                  startup_done;
  logic                  idle;
  logic [3:0]            update_valid;
  logic [3:0][15:0]      update_score;
  logic [3:0][23:0]      update_hash;
  logic [3:0][2:0]       update_state;
  logic [3:0][RB-1:0]    update_parent;
  logic [3:0][2:0]       update_move;

  bsd_merge #(
    .BEAM_WIDTH (W)
  ) dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_score  (candidate_score),
    .candidate_hash   (candidate_hash),
    .candidate_state  (candidate_state),
    .candidate_parent (candidate_parent),
    .fill_start       (fill_start),
    .startup_done     (startup_done),
    .idle             (idle),
    .update_valid     (update_valid),
    .update_score     (update_score),
    .update_hash      (update_hash),
    .update_state     (update_state),
    .update_parent    (update_parent),
    .update_move      (update_move)
  );

  // =====================================================================
  // Clock
  // =====================================================================

  int     seed = 1;
  real    period_ns = 1.25;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // =====================================================================
  // Updates seen
  // =====================================================================

  // The last update of each bucket in the fill is its final content,
  // which the reference model's bucket rule must give as well.
  entry_t seen[int];
  int     updates = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (update_valid[lane] === 1'b1) begin
        entry_t entry;
        entry.score  = int'($signed(update_score[lane]));
        entry.hash   = update_hash[lane];
        entry.state  = update_state[lane];
        entry.parent = int'(update_parent[lane]);
        entry.move   = update_move[lane];
        seen[int'(entry.hash[8:0])] = entry;
        updates++;
      end
    end
  end

  // =====================================================================
  // Saturation
  // =====================================================================

  // A log-add saturates when the carry out of the low five bits meets
  // an upper part of 0x3ff, that is a larger score of 32736 or more.
  // Order 0 adds to the candidate (rise) and order 1 to the bucket (fall).
  int rise_saturations = 0;
  int fall_saturations = 0;
  int top_without_carry = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_watch
    always @(negedge clk) begin
      if (dut.g_lane[lane].u_lane.compare_valid === 1'b1) begin
        if (dut.g_lane[lane].u_lane.use_rise === 1'b1 && dut.g_lane[lane].u_lane.g_order[0].at_top === 1'b1) begin
          if (dut.g_lane[lane].u_lane.g_order[0].carry_out === 1'b1)
            rise_saturations++;
          else
            top_without_carry++;
        end
        if (dut.g_lane[lane].u_lane.use_fall === 1'b1 && dut.g_lane[lane].u_lane.g_order[1].at_top === 1'b1) begin
          if (dut.g_lane[lane].u_lane.g_order[1].carry_out === 1'b1)
            fall_saturations++;
          else
            top_without_carry++;
        end
      end
    end
  end

  // =====================================================================
  // Candidates
  // =====================================================================

  // Each fill draws its beams from a few paths, two or more in every
  // bank and some sharing a bucket, so that candidates meet their own
  // path (log-add) and other paths (collision). The moves of a beam go
  // to four different banks, as the expander's hash guarantees.
  localparam int MODE_TOP    = 0;
  localparam int MODE_EDGE   = 1;
  localparam int MODE_NORMAL = 2;
  localparam int MODE_WIDE   = 3;

  bsd_model  reference;
  bsd_random data_random;
  bit [23:0] paths[4][$];
  int        mode;
  int        beats_in = 0;

  function automatic void draw_paths();
    for (int bank = 0; bank < 4; bank++) begin
      paths[bank].delete();
      for (int index = 0; index < 3; index++) begin
        bit [23:0] hash;
        hash = 24'(data_random.next());
        hash[1:0] = 2'(bank);
        if (index == 2)
          hash[8:2] = paths[bank][0][8:2];
        else
          hash[8:2] = 7'(data_random.below(4));
        paths[bank].push_back(hash);
      end
    end
  endfunction

  function automatic int draw_score();
    case (mode)
      MODE_TOP:    return SCORE_MAX - data_random.below(140);
      MODE_EDGE:   return 32736 - 40 + data_random.below(72);
      MODE_NORMAL: return data_random.range(-300, 300);
      default:     return data_random.range(SCORE_MIN, SCORE_MAX);
    endcase
  endfunction

  task automatic send_beam();
    int     order[$];
    entry_t candidate[5];
    int     parent;
    int     waited;

    for (int bank = 0; bank < 4; bank++)
      order.insert(data_random.below(order.size() + 1), bank);
    parent = data_random.below(W);
    for (int index = 0; index < 5; index++) begin
      int bank;
      bank                   = (index == 0) ? data_random.below(4) : order[index - 1];
      candidate[index].hash   = paths[bank][data_random.below(paths[bank].size())];
      candidate[index].score  = draw_score();
      candidate[index].state  = 3'(data_random.next());
      candidate[index].parent = parent;
      candidate[index].move   = (index == 0) ? 3'd0 : 3'(index + 3);
    end

    @(negedge clk);
    candidate_valid  = 1'b1;
    candidate_parent = RB'(parent);
    for (int index = 0; index < 5; index++) begin
      candidate_score[index] = 16'(candidate[index].score);
      candidate_hash[index]  = candidate[index].hash;
      candidate_state[index] = candidate[index].state;
    end
    waited = 0;
    while (candidate_ready !== 1'b1 && waited < WATCHDOG_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    candidate_valid = 1'b0;

    // In each bank the stay goes ahead of the move, as in the model
    for (int index = 0; index < 5; index++)
      reference.apply_rule(candidate[index]);
    beats_in++;
  endtask

  // =====================================================================
  // Fills
  // =====================================================================

  int fills_compared = 0;
  int bucket_misses = 0;
  int buckets_compared = 0;
  int stalls = 0;

  task automatic wait_idle();
    int waited;
    waited = 0;
    repeat (2)
      @(negedge clk);
    while (idle !== 1'b1 && waited < WATCHDOG_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (idle !== 1'b1)
      stalls++;
  endtask

  function automatic bit same_entry(entry_t left, entry_t right);
    return left.score == right.score && left.hash == right.hash && left.state == right.state
           && left.parent == right.parent && left.move == right.move;
  endfunction

  task automatic compare_fill();
    int misses;
    misses = 0;
    for (int id = 0; id < BUCKETS; id++) begin
      if (reference.bucket_valid[id]) begin
        buckets_compared++;
        if (!seen.exists(id)) begin
          misses++;
          if (bucket_misses + misses <= REPORTED_MISSES)
            $display("ERROR cycle %0d: bucket %0d was never updated, expected score %0d", cycle, id,
                     reference.bucket[id].score);
        end else if (!same_entry(seen[id], reference.bucket[id])) begin
          misses++;
          if (bucket_misses + misses <= REPORTED_MISSES)
            $display("ERROR cycle %0d: bucket %0d holds %0d %h %0d %0d %0d, expected %0d %h %0d %0d %0d", cycle, id,
                     seen[id].score, seen[id].hash, seen[id].state, seen[id].parent, seen[id].move,
                     reference.bucket[id].score, reference.bucket[id].hash, reference.bucket[id].state,
                     reference.bucket[id].parent, reference.bucket[id].move);
        end
      end else if (seen.exists(id)) begin
        misses++;
        if (bucket_misses + misses <= REPORTED_MISSES)
          $display("ERROR cycle %0d: bucket %0d was updated to %0d with no candidate", cycle, id, seen[id].score);
      end
    end
    bucket_misses += misses;
    fills_compared++;
  endtask

  task automatic fill(int beams);
    wait_idle();
    repeat (8)
      @(negedge clk);
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    seen.delete();
    foreach (reference.bucket_valid[id])
      reference.bucket_valid[id] = 0;
    draw_paths();
    repeat (beams)
      send_beam();
    wait_idle();
    compare_fill();
  endtask

  // =====================================================================
  // Run and verdict
  // =====================================================================

  task automatic item(string name, bit passed, string text);
    $display("SATURATION %s %s %s", passed ? "PASS" : "FAIL", name, text);
  endtask

  initial begin
    bit buckets_passed;
    bit reach_passed;
    int waited;

    void'($value$plusargs("seed=%d", seed));
    reference   = new(W);
    data_random = new(seed);

    core_reset = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    core_reset = 1'b0;
    waited = 0;
    while (startup_done !== 1'b1 && waited < WATCHDOG_CYCLES) begin
      @(negedge clk);
      waited++;
    end

    for (int index = 0; index < FILLS; index++) begin
      mode = index % 4;
      fill(data_random.range(4, 24));
    end

    $display("lane saturation: %0d fills, %0d beams, %0d updates, %0d cycles at %0.3f ns", fills_compared,
             beats_in, updates, cycle, period_ns);
    buckets_passed = startup_done === 1'b1 && stalls == 0 && bucket_misses == 0 && buckets_compared > 0;
    reach_passed   = rise_saturations > 0 && fall_saturations > 0 && top_without_carry > 0;
    item("buckets", buckets_passed,
         $sformatf("%0d of %0d buckets differ from the model over %0d fills, %0d fills not idle in time",
                   bucket_misses, buckets_compared, fills_compared, stalls));
    item("saturation", reach_passed,
         $sformatf("%0d saturated log-adds on the candidate, %0d on the bucket, %0d near the top without a carry",
                   rise_saturations, fall_saturations, top_without_carry));

    if (buckets_passed && reach_passed)
      $display("SATURATION RESULT PASS");
    else
      $error("SATURATION RESULT FAIL");
    $finish;
  end

endmodule
