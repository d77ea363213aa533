// =====================================================================
// sorter_merge_tb.sv : list merge of the sorter against a reference
// =====================================================================

`timescale 1ns / 1ps

module sorter_merge_tb #(
  parameter int BEAM_WIDTH = 32
);

  import bsd_model_pkg::*;
  import bsd_stimulus_pkg::*;

  localparam int W               = BEAM_WIDTH;
  localparam int RB              = $clog2(W);
  localparam int RESET_CYCLES    = 4;
  localparam int RANDOM_GROUPS   = 20000;
  localparam int REPORTED_MISSES = 5;

  // =====================================================================
  // Design
  // =====================================================================

  logic                   clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   scan_en = 1'b0;
  logic [3:0]             update_valid = '0;
  logic [3:0][15:0]       update_score = '0;
  logic [3:0][23:0]       update_hash = '0;
  logic [3:0][2:0]        update_state = '0;
  logic [3:0][RB-1:0]     update_parent = '0;
  logic [3:0][2:0]        update_move = '0;
  logic                   clear = 1'b0;
  logic                   busy;
  logic [W-1:0]           list_valid;
  logic [W-1:0][15:0]     list_score;
  logic [W-1:0][23:0]     list_hash;
  logic [W-1:0][2:0]      list_state;
  logic [W-1:0][RB-1:0]   list_parent;
  logic [W-1:0][2:0]      list_move;

  bsd_sorter #(
    .BEAM_WIDTH (W)
  ) dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .update_valid  (update_valid),
    .update_score  (update_score),
    .update_hash   (update_hash),
    .update_state  (update_state),
    .update_parent (update_parent),
    .update_move   (update_move),
    .clear         (clear),
    .busy          (busy),
    .list_valid    (list_valid),
    .list_score    (list_score),
    .list_hash     (list_hash),
    .list_state    (list_state),
    .list_parent   (list_parent),
    .list_move     (list_move)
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
  // Reference
  // =====================================================================

  // Lane p sends the buckets whose hash ends in p, and a bucket's score
  // only rises, as the merge lanes guarantee. The list is then the best
  // W buckets by score and bucket id, as in the reference model's step.
  entry_t bucket[int];
  entry_t expected[$];

  function automatic bit ahead(entry_t left, entry_t right);
    return left.score > right.score || (left.score == right.score && left.hash[8:0] < right.hash[8:0]);
  endfunction

  function automatic void insert_sorted(ref entry_t list[$], input entry_t entry);
    int position;
    position = list.size();
    while (position > 0 && ahead(entry, list[position - 1]))
      position--;
    list.insert(position, entry);
  endfunction

  function automatic void rebuild();
    expected.delete();
    foreach (bucket[id]) begin
      insert_sorted(expected, bucket[id]);
      if (expected.size() > W)
        void'(expected.pop_back());
    end
  endfunction

  // =====================================================================
  // Landing bins
  // =====================================================================

  // Candidate k of a group, in key order, lands at k + b - r, where b
  // entries of the old list rank above it and r of candidates 0 to k-1
  // replace one of those b. Every bin that lands inside the list must be
  // reached.
  function automatic int bin_index(int k, int b, int r);
    return (k * (W + 1) + b) * 4 + r;
  endfunction

  function automatic bit bin_feasible(int k, int b, int r);
    return r <= k && r <= b && k + b - r < W;
  endfunction

  int bin_hits[int];

  function automatic void count_bins(entry_t group[$]);
    entry_t sorted[$];
    foreach (group[index])
      insert_sorted(sorted, group[index]);
    foreach (sorted[k]) begin
      int b;
      int r;
      b = 0;
      foreach (expected[i])
        if (ahead(expected[i], sorted[k]))
          b++;
      r = 0;
      for (int j = 0; j < k; j++)
        for (int i = 0; i < b; i++)
          if (expected[i].hash[8:0] == sorted[j].hash[8:0])
            r++;
      if (k + b - r < W)
        bin_hits[bin_index(k, b, r)]++;
    end
  endfunction

  // =====================================================================
  // Driver and comparison
  // =====================================================================

  // A group driven at a falling edge is presorted at the next rising
  // edge and merged at the one after, so the list seen at a falling edge
  // answers the group driven two falling edges before.
  entry_t snapshots[$][$];
  int     compared = 0;
  int     list_misses = 0;

  function automatic string text_of(entry_t entry);
    return $sformatf("%0d %h %0d %0d %0d", entry.score, entry.hash, entry.state, entry.parent, entry.move);
  endfunction

  task automatic compare_list();
    entry_t want[$];
    bit     wrong;
    string  text;
    want  = snapshots.pop_front();
    wrong = 0;
    text  = "";
    for (int slot = 0; slot < W; slot++) begin
      if (slot < want.size()) begin
        if (list_valid[slot] !== 1'b1 || $signed(list_score[slot]) != want[slot].score
            || list_hash[slot] !== want[slot].hash || list_state[slot] !== want[slot].state
            || list_parent[slot] !== RB'(want[slot].parent) || list_move[slot] !== want[slot].move) begin
          wrong = 1;
          if (text == "")
            text = $sformatf("slot %0d holds %b %0d %h, expected %s", slot, list_valid[slot],
                             $signed(list_score[slot]), list_hash[slot], text_of(want[slot]));
        end
      end else if (list_valid[slot] !== 1'b0) begin
        wrong = 1;
        if (text == "")
          text = $sformatf("slot %0d is valid (%b) beyond the %0d expected entries", slot, list_valid[slot],
                           want.size());
      end
    end
    compared++;
    if (wrong) begin
      list_misses++;
      if (list_misses <= REPORTED_MISSES)
        $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // One cycle: a group of up to four updates, or a clear with none
  task automatic drive(entry_t group[$], bit clear_list);
    @(negedge clk);
    if (snapshots.size() == 2)
      compare_list();
    update_valid = '0;
    clear        = clear_list;
    foreach (group[index]) begin
      int lane;
      lane                = int'(group[index].hash[1:0]);
      update_valid[lane]  = 1'b1;
      update_score[lane]  = 16'(group[index].score);
      update_hash[lane]   = group[index].hash;
      update_state[lane]  = group[index].state;
      update_parent[lane] = RB'(group[index].parent);
      update_move[lane]   = group[index].move;
    end
    // A clear empties the list at the next rising edge, a cycle sooner
    // than a group reaches it. No group is in flight when it comes.
    if (clear_list) begin
      bucket.delete();
      if (snapshots.size() > 0)
        snapshots[snapshots.size() - 1].delete();
    end
    count_bins(group);
    foreach (group[index])
      bucket[int'(group[index].hash[8:0])] = group[index];
    rebuild();
    snapshots.push_back(expected);
  endtask

  task automatic idle(int cycles);
    entry_t none[$];
    repeat (cycles)
      drive(none, 0);
  endtask

  task automatic clear_all();
    entry_t none[$];
    idle(2);
    drive(none, 1);
  endtask

  // =====================================================================
  // Entries
  // =====================================================================

  bsd_random data_random;

  function automatic entry_t make_entry(int lane, int row, int score);
    entry_t entry;
    entry.score  = score;
    entry.hash   = {15'(data_random.next()), 7'(row), 2'(lane)};
    entry.state  = 3'(data_random.next());
    entry.parent = data_random.below(W);
    entry.move   = 3'(data_random.next());
    return entry;
  endfunction

  // Directed: list entry i has score 1000 - 8i and sits in lane i mod 4.
  // Candidate k lies between entries b-1 and b, r candidates above it
  // replace entries 0 to r-1 with a score one higher, the rest above it
  // are new at the top, and the lanes left over take new buckets just
  // below candidate k.
  function automatic int list_score_of(int i);
    return 1000 - 8 * i;
  endfunction

  task automatic directed_case(int k, int b, int r);
    entry_t group[$];
    int     length;
    int     lanes[$];
    int     lane;
    int     below;

    clear_all();
    length = (b + 3 < W) ? b + 3 : W;
    for (int first = 0; first < length; first += 4) begin
      entry_t fill[$];
      for (int i = first; i < first + 4 && i < length; i++)
        fill.push_back(make_entry(i % 4, i / 4, list_score_of(i)));
      drive(fill, 0);
    end

    for (int p = r; p < 4; p++)
      lanes.insert(data_random.below(lanes.size() + 1), p);
    for (int j = 0; j < r; j++)
      group.push_back(make_entry(j, j / 4, list_score_of(j) + 1));
    for (int j = 0; j < k - r; j++) begin
      lane = lanes.pop_front();
      group.push_back(make_entry(lane, 64 + j, 2000 + 10 * j));
    end
    lane = lanes.pop_front();
    group.push_back(make_entry(lane, 80, list_score_of(b) + 6));
    below = 0;
    while (lanes.size() > 0) begin
      lane = lanes.pop_front();
      group.push_back(make_entry(lane, 96 + below, list_score_of(b) + 3 - below));
      below++;
    end
    drive(group, 0);
    idle(2);
  endtask

  // Random: a small bucket space, so that updates often replace entries
  // and the list stays full
  task automatic random_groups(int count);
    for (int index = 0; index < count; index++) begin
      entry_t group[$];
      if (data_random.chance(1)) begin
        clear_all();
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        int     row;
        int     id;
        int     score;
        entry_t entry;
        if (!data_random.chance(70))
          continue;
        row = data_random.below(16);
        id  = row * 4 + lane;
        if (bucket.exists(id)) begin
          if (bucket[id].score >= SCORE_MAX - 8)
            continue;
          score = bucket[id].score + data_random.range(1, 8);
        end else if (data_random.chance(3)) begin
          score = data_random.chance(50) ? SCORE_MAX - data_random.below(4) : SCORE_MIN + data_random.below(4);
        end else begin
          score = data_random.range(-160, 160);
        end
        entry = make_entry(lane, row, score);
        group.push_back(entry);
      end
      drive(group, 0);
    end
  endtask

  // =====================================================================
  // Run and verdict
  // =====================================================================

  task automatic item(string name, bit passed, string text);
    $display("SORTER %s %s %s", passed ? "PASS" : "FAIL", name, text);
  endtask

  initial begin
    int feasible;
    int reached;
    int missing_k;
    int missing_b;
    int missing_r;
    bit lists_passed;
    bit bins_passed;

    void'($value$plusargs("seed=%d", seed));
    data_random = new(seed);

    core_reset = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    core_reset = 1'b0;

    for (int k = 0; k < 4; k++)
      for (int r = 0; r <= k; r++)
        for (int b = r; b <= W; b++)
          if (bin_feasible(k, b, r))
            directed_case(k, b, r);
    random_groups(RANDOM_GROUPS);
    idle(4);

    feasible  = 0;
    reached   = 0;
    missing_k = -1;
    for (int k = 0; k < 4; k++)
      for (int r = 0; r <= k; r++)
        for (int b = 0; b <= W; b++)
          if (bin_feasible(k, b, r)) begin
            feasible++;
            if (bin_hits.exists(bin_index(k, b, r)))
              reached++;
            else if (missing_k < 0) begin
              missing_k = k;
              missing_b = b;
              missing_r = r;
            end
          end

    $display("sorter merge: W = %0d, %0d lists compared, %0d landing bins of %0d reached, %0d cycles at %0.3f ns",
             W, compared, reached, feasible, cycle, period_ns);
    lists_passed = list_misses == 0 && compared > 0;
    bins_passed  = reached == feasible && feasible > 0;
    item("lists", lists_passed,
         $sformatf("the list differed from the reference in %0d of %0d cycles", list_misses, compared));
    item("bins", bins_passed,
         (missing_k < 0) ? $sformatf("%0d of %0d landing bins reached", reached, feasible)
                         : $sformatf("%0d of %0d landing bins reached, first missing k %0d b %0d r %0d",
                                     reached, feasible, missing_k, missing_b, missing_r));

    if (lists_passed && bins_passed)
      $display("SORTER RESULT PASS");
    else
      $error("SORTER RESULT FAIL");
    $finish;
  end

endmodule
