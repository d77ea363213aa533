// =====================================================================
// bsd_model_check.sv : hand-computed cases for the reference model
// =====================================================================

package bsd_model_check_pkg;

  import bsd_model_pkg::*;

  int failures;

  function automatic void expect_value(string name, longint seen, longint expected);
    if (seen !== expected) begin
      $display("MODEL CHECK MISMATCH %s: seen 0x%0h, expected 0x%0h", name, seen, expected);
      failures++;
    end
  endfunction

  // =====================================================================
  // Arithmetic
  // =====================================================================

  function automatic void check_arithmetic();
    expect_value("hash A from root", next_hash(24'h0, 0), 24'h5A3C90);
    expect_value("hash T from root", next_hash(24'h0, 3), 24'hA1F04B);
    expect_value("hash C then G",    next_hash(24'hC3A5E1, 2), 24'hF859BE);

    expect_value("logadd equal",        logadd(10, 10), 26);
    expect_value("logadd d 10",         logadd(100, 90), 112);
    expect_value("logadd d 10 swapped", logadd(90, 100), 112);
    expect_value("logadd d 8",          logadd(0, -8), 12);
    expect_value("logadd d 127",        logadd(0, -127), 0);
    expect_value("logadd d 128",        logadd(0, -128), 0);
    expect_value("logadd d 105",        logadd(-5, 100), 100);
    expect_value("logadd ceiling",      logadd(32760, 32760), 32767);
    expect_value("logadd floor",        logadd(-32768, -32768), -32752);

    expect_value("stream flop A stay",   stream_index(4, 0), 33);
    expect_value("stream flop A move A", stream_index(4, 1), 4);
    expect_value("stream flip A stay",   stream_index(0, 0), 0);
    expect_value("stream flip A move A", stream_index(0, 1), 32);
    expect_value("stream flip C move A", stream_index(1, 1), 1);
    expect_value("stream flip G stay",   stream_index(2, 0), 18);
    expect_value("stream flip T move T", stream_index(3, 4), 38);
    expect_value("stream flop T move T", stream_index(7, 4), 31);
    expect_value("stream flop T stay",   stream_index(7, 0), 39);

    expect_value("state flip A move A", next_state(0, 1), 4);
    expect_value("state flip A move C", next_state(0, 2), 1);
    expect_value("state flop A move A", next_state(4, 1), 0);
    expect_value("state flop C move C", next_state(5, 2), 1);
    expect_value("state flop G stay",   next_state(6, 0), 6);

    expect_value("depth limit 24", depth_limit(24), 52);
    expect_value("depth limit 32", depth_limit(32), 72);
    expect_value("depth limit 36", depth_limit(36), 41);
    expect_value("depth limit 40", depth_limit(40), 46);
  endfunction

  // =====================================================================
  // Bank rule
  // =====================================================================

  function automatic entry_t make_entry(int score, bit [23:0] hash, int state, int parent, int move);
    entry_t entry;
    entry.score  = score;
    entry.hash   = hash;
    entry.state  = 3'(state);
    entry.parent = parent;
    entry.move   = 3'(move);
    return entry;
  endfunction

  function automatic void check_bank_rule();
    bsd_model model;
    int       id;
    model = new(32);
    id = 24'h012345 & 24'h1FF;
    foreach (model.bucket_valid[index])
      model.bucket_valid[index] = 0;

    // Empty bucket takes the candidate
    model.apply_rule(make_entry(40, 24'h012345, 1, 3, 5));
    expect_value("empty takes",        model.bucket_valid[id], 1);
    expect_value("empty takes score",  model.bucket[id].score, 40);
    expect_value("empty takes parent", model.bucket[id].parent, 3);

    // Same hash, lower: log-add, parent kept
    model.apply_rule(make_entry(30, 24'h012345, 2, 7, 6));
    expect_value("merge lower score",  model.bucket[id].score, 52);
    expect_value("merge lower parent", model.bucket[id].parent, 3);
    expect_value("merge lower move",   model.bucket[id].move, 5);

    // Same hash, higher: log-add, parent, move and state from the candidate
    model.apply_rule(make_entry(60, 24'h012345, 2, 9, 7));
    expect_value("merge higher score",  model.bucket[id].score, 72);
    expect_value("merge higher parent", model.bucket[id].parent, 9);
    expect_value("merge higher move",   model.bucket[id].move, 7);
    expect_value("merge higher state",  model.bucket[id].state, 2);

    // Same hash, equal: log-add, parent kept
    model.apply_rule(make_entry(72, 24'h012345, 0, 10, 0));
    expect_value("merge equal score",  model.bucket[id].score, 88);
    expect_value("merge equal parent", model.bucket[id].parent, 9);

    // Different hash, equal score: dropped
    model.apply_rule(make_entry(88, 24'hFE0145, 3, 11, 4));
    expect_value("collision equal hash",   model.bucket[id].hash, 24'h012345);
    expect_value("collision equal parent", model.bucket[id].parent, 9);

    // Different hash, higher score: replaces
    model.apply_rule(make_entry(89, 24'hFE0145, 3, 12, 4));
    expect_value("collision higher hash",   model.bucket[id].hash, 24'hFE0145);
    expect_value("collision higher score",  model.bucket[id].score, 89);
    expect_value("collision higher parent", model.bucket[id].parent, 12);
  endfunction

  // =====================================================================
  // Root timestep and a forced row
  // =====================================================================

  function automatic void check_root();
    bsd_model   model;
    bit [319:0] tdata;
    model = new(32);
    model.write_depth(1);

    // Only flop A's transitions matter at the root: everything else is
    // 255 so that a wrong lane shows at once.
    tdata = '1;
    tdata[8 * 33 +: 8] = 8'd10;
    tdata[8 * 4  +: 8] = 8'd50;
    tdata[8 * 12 +: 8] = 8'd60;
    tdata[8 * 20 +: 8] = 8'd10;
    tdata[8 * 28 +: 8] = 8'd0;
    model.push(tdata, 24'hABCDEF, 0);

    expect_value("root list size", model.list.size(), 5);
    expect_value("root rank 0 hash",  model.list[0].hash, 24'hC3A5E1);
    expect_value("root rank 0 score", model.list[0].score, 60);
    expect_value("root rank 0 state", model.list[0].state, 1);
    expect_value("root rank 1 hash",  model.list[1].hash, 24'h5A3C90);
    expect_value("root rank 2 hash",  model.list[2].hash, 24'h000000);
    expect_value("root rank 2 state", model.list[2].state, 4);
    expect_value("root rank 3 score", model.list[3].score, 10);
    expect_value("root rank 3 hash",  model.list[3].hash, 24'h369D72);
    expect_value("root rank 4 hash",  model.list[4].hash, 24'hA1F04B);
    expect_value("root rank 4 move",  model.list[4].move, 7);
    expect_value("root forced rows", model.forced_rows, 1);
    expect_value("root pending",     model.pending.size(), 1);

    // From flip C the move G (k = 17) wins, then the chunk ends
    tdata = '0;
    tdata[8 * 17 +: 8] = 8'd100;
    model.push(tdata, 24'h111111, 1);
    expect_value("second beats", model.beats.size(), 1);
    if (model.beats.size() == 1) begin
      expect_value("second data", model.beats[0].data, 64'h9);
      expect_value("second user", model.beats[0].user, {6'd2, 24'hABCDEF});
      expect_value("second last", model.beats[0].last, 1);
    end
  endfunction

  // =====================================================================
  // Walk: forced rows, a convergence that joins them, chunk end
  // =====================================================================

  function automatic void add(bsd_model model, int p0, int p1, int p2,
                              int m0, int m1, int m2, int size);
    int       parents[$];
    bit [2:0] moves[$];
    parents = '{p0, p1, p2};
    moves   = '{3'(m0), 3'(m1), 3'(m2)};
    while (parents.size() > size) begin
      void'(parents.pop_back());
      void'(moves.pop_back());
    end
    model.add_row(parents, moves);
  endfunction

  function automatic void check_walk();
    bsd_model model;
    model = new(32);
    model.start_chunk(24'h000042);
    model.chunk_depth = 2;

    add(model, 0, 0, 0, 5, 0, 6, 3);
    model.walk(0);
    expect_value("walk row 0 final", model.final_row, -1);

    add(model, 0, 2, 2, 4, 7, 0, 3);
    model.walk(0);
    expect_value("walk row 1 forced", model.forced_rows, 1);
    expect_value("walk row 1 final",  model.final_row, 0);

    add(model, 1, 1, 2, 0, 7, 5, 3);
    model.walk(0);
    expect_value("walk row 2 forced", model.forced_rows, 2);
    expect_value("walk row 2 final",  model.final_row, 1);

    add(model, 2, 2, 0, 6, 0, 0, 2);
    model.walk(0);
    expect_value("walk row 3 converged", model.converged_rows, 1);
    expect_value("walk row 3 final",     model.final_row, 2);

    add(model, 1, 0, 0, 4, 7, 0, 2);
    model.walk(1);
    model.end_chunk();
    expect_value("walk beats", model.beats.size(), 1);
    if (model.beats.size() == 1) begin
      expect_value("walk data", model.beats[0].data, 64'h1D);
      expect_value("walk user", model.beats[0].user, {6'd4, 24'h000042});
      expect_value("walk last", model.beats[0].last, 1);
    end
    expect_value("walk end bases", model.last_end_bases, 1);
  endfunction

  // =====================================================================
  // Beat packing
  // =====================================================================

  function automatic void check_packing();
    bsd_model model;
    model = new(32);

    model.start_chunk(24'h000007);
    model.end_chunk();
    expect_value("empty chunk beats", model.beats.size(), 1);
    if (model.beats.size() == 1)
      expect_value("empty chunk user", model.beats[0].user, {6'd0, 24'h000007});
    model.beats.delete();

    model.start_chunk(24'h000008);
    for (int index = 0; index < 32; index++)
      void'(model.emit(3'(4 + index % 4)));
    expect_value("32 bases held", model.beats.size(), 0);
    void'(model.emit(3'd7));
    expect_value("33rd base sends", model.beats.size(), 1);
    model.end_chunk();
    expect_value("33 bases beats", model.beats.size(), 2);
    if (model.beats.size() == 2) begin
      expect_value("full beat data", model.beats[0].data, 64'hE4E4E4E4E4E4E4E4);
      expect_value("full beat user", model.beats[0].user, {6'd32, 24'h000008});
      expect_value("full beat last", model.beats[0].last, 0);
      expect_value("tail beat data", model.beats[1].data, 64'h3);
      expect_value("tail beat user", model.beats[1].user, {6'd1, 24'h000008});
      expect_value("tail beat last", model.beats[1].last, 1);
    end
  endfunction

  // =====================================================================
  // Timestep count
  // =====================================================================

  function automatic void check_timesteps();
    bsd_model model;
    model = new(32);
    model.start_chunk(24'h000009);
    expect_value("timesteps at start", model.timesteps, 0);

    add(model, 0, 0, 0, 4, 5, 6, 3);
    add(model, 0, 1, 2, 4, 5, 6, 3);
    expect_value("timesteps after two rows", model.timesteps, 2);
    model.write_timesteps();
    expect_value("timesteps cleared", model.timesteps, 0);

    model.timesteps = 16'hFFFE;
    add(model, 0, 1, 2, 4, 5, 6, 3);
    expect_value("timesteps at 65535", model.timesteps, 16'hFFFF);
    add(model, 0, 1, 2, 4, 5, 6, 3);
    expect_value("timesteps wrapped", model.timesteps, 0);

    model.timesteps = 16'd7;
    model.reset_core();
    expect_value("timesteps after a core reset", model.timesteps, 0);
  endfunction

  function automatic int check_model();
    failures = 0;
    check_arithmetic();
    check_bank_rule();
    check_root();
    check_walk();
    check_packing();
    check_timesteps();
    return failures;
  endfunction

endpackage
