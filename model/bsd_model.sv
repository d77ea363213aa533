// =====================================================================
// bsd_model.sv : untimed bit-exact reference model of the slice
// =====================================================================

package bsd_model_pkg;

  // =====================================================================
  // Types and constants
  // =====================================================================

  typedef struct {
    int        score;
    bit [23:0] hash;
    bit [2:0]  state;
    int        parent;
    bit [2:0]  move;
  } entry_t;

  typedef struct {
    bit [63:0] data;
    bit [29:0] user;
    bit        last;
  } beat_t;

  localparam int BUCKETS    = 512;
  localparam int ROOT_STATE = 4;
  localparam int SCORE_MIN  = -32768;
  localparam int SCORE_MAX  = 32767;

  function automatic bit [23:0] hash_constant(int base);
    case (base)
      0:       return 24'h5A3C90;
      1:       return 24'hC3A5E1;
      2:       return 24'h369D72;
      default: return 24'hA1F04B;
    endcase
  endfunction

  function automatic int logadd_table(int k);
    int table_value[32] = '{16, 14, 12, 11, 9, 8, 7, 6,
                            5, 4, 4, 3, 3, 2, 2, 2,
                            1, 1, 1, 1, 1, 1, 1, 0,
                            0, 0, 0, 0, 0, 0, 0, 0};
    return table_value[k];
  endfunction

  // =====================================================================
  // Arithmetic of one candidate
  // =====================================================================

  function automatic bit [23:0] next_hash(bit [23:0] hash, int base);
    bit [23:0] rotated;
    rotated = {hash[17:0], hash[23:18]};
    return (rotated ^ hash_constant(base)) + (hash >> 3);
  endfunction

  function automatic int logadd(int a, int b);
    int high;
    int difference;
    high       = (a > b) ? a : b;
    difference = (a > b) ? a - b : b - a;
    if (difference >= 128)
      return high;
    high = high + logadd_table(difference >> 2);
    return (high > SCORE_MAX) ? SCORE_MAX : high;
  endfunction

  // Flip b stays, moves to flip c, or to flop b on its own base.
  // Flop b stays or moves to flip c.
  function automatic int next_state(int state, int transition);
    int base;
    if (transition == 0)
      return state;
    base = transition - 1;
    if (state < 4 && base == state)
      return 4 + base;
    return base;
  endfunction

  // Position k on the stream of the score of transition j out of state s
  function automatic int stream_index(int state, int transition);
    int base;
    if (state < 4) begin
      if (transition == 0)
        return 9 * state;
      base = transition - 1;
      if (base == state)
        return 32 + 2 * state;
      return 8 * base + state;
    end
    if (transition == 0)
      return 33 + 2 * (state - 4);
    base = transition - 1;
    return 8 * base + state;
  endfunction

  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  function automatic int depth_limit(int beam_width);
    int reads_per_row;
    reads_per_row = (beam_width <= 32) ? 1 : 2;
    return (5 * beam_width / 2 - 8) / reads_per_row;
  endfunction

  // =====================================================================
  // Model
  // =====================================================================

  class bsd_model;

    int        beam_width;
    int        rank_bits;
    int        depth_max;
    int        depth;
    bit [15:0] timesteps;

    // Chunk state
    bit        chunk_open;
    int        chunk_depth;
    bit [23:0] chunk_user;
    entry_t    list[$];
    int        final_row;
    int        row_count;
    int        row_size[$];
    int        row_parent[$];
    bit [2:0]  row_move[$];
    bit [1:0]  pending[$];

    // Output beats not yet taken by the scoreboard
    beat_t     beats[$];

    // Buckets of the timestep in progress
    bit        bucket_valid[BUCKETS];
    entry_t    bucket[BUCKETS];

    // Statistics of the chunk in progress and of the last finished one
    int        chunk_bases;
    int        converged_rows;
    int        forced_rows;
    int        end_rows;
    int        end_bases;
    int        last_chunk_bases;
    int        last_converged_rows;
    int        last_forced_rows;
    int        last_end_bases;
    int        step_converged;
    int        total_bases;
    int        total_converged_rows;
    int        total_forced_rows;
    int        chunks_done;
    int        steps_done;
    int        collisions;

    function new(int width);
      beam_width           = width;
      rank_bits            = ceil_log2(width);
      depth_max            = depth_limit(width);
      depth                = depth_max;
      timesteps            = '0;
      chunks_done          = 0;
      steps_done           = 0;
      collisions           = 0;
      last_chunk_bases     = 0;
      last_converged_rows  = 0;
      last_forced_rows     = 0;
      last_end_bases       = 0;
      total_bases          = 0;
      total_converged_rows = 0;
      total_forced_rows    = 0;
      beats.delete();
      drop_chunk();
    endfunction

    function void copy_from(bsd_model other);
      beam_width           = other.beam_width;
      rank_bits            = other.rank_bits;
      depth_max            = other.depth_max;
      depth                = other.depth;
      timesteps            = other.timesteps;
      chunk_open           = other.chunk_open;
      chunk_depth          = other.chunk_depth;
      chunk_user           = other.chunk_user;
      list                 = other.list;
      final_row            = other.final_row;
      row_count            = other.row_count;
      row_size             = other.row_size;
      row_parent           = other.row_parent;
      row_move             = other.row_move;
      pending              = other.pending;
      beats                = other.beats;
      chunk_bases          = other.chunk_bases;
      converged_rows       = other.converged_rows;
      forced_rows          = other.forced_rows;
      end_rows             = other.end_rows;
      end_bases            = other.end_bases;
      last_chunk_bases     = other.last_chunk_bases;
      last_converged_rows  = other.last_converged_rows;
      last_forced_rows     = other.last_forced_rows;
      last_end_bases       = other.last_end_bases;
      total_bases          = other.total_bases;
      total_converged_rows = other.total_converged_rows;
      total_forced_rows    = other.total_forced_rows;
      step_converged       = other.step_converged;
      chunks_done          = other.chunks_done;
      steps_done           = other.steps_done;
      collisions           = other.collisions;
    endfunction

    // =================================================================
    // Registers
    // =================================================================

    function int clamp_depth(int value);
      if (value < 1)
        return 1;
      if (value > depth_max)
        return depth_max;
      return value;
    endfunction

    function void write_depth(int value);
      depth = clamp_depth(value);
    endfunction

    function void write_timesteps();
      timesteps = '0;
    endfunction

    // A core reset loses the chunk in progress and the bases not yet
    // packed. Beats already made stay queued: the scoreboard decides
    // which of them the reset took.
    function void reset_core();
      depth     = depth_max;
      timesteps = '0;
      drop_chunk();
    endfunction

    function void drop_chunk();
      chunk_open  = 0;
      chunk_depth = 0;
      chunk_user  = '0;
      list.delete();
      final_row      = -1;
      row_count      = 0;
      row_size.delete();
      row_parent.delete();
      row_move.delete();
      pending.delete();
      chunk_bases    = 0;
      converged_rows = 0;
      forced_rows    = 0;
      end_rows       = 0;
      end_bases      = 0;
      step_converged = -1;
    endfunction

    // =================================================================
    // Chunks
    // =================================================================

    function void start_chunk(bit [23:0] user);
      entry_t root;
      drop_chunk();
      chunk_open  = 1;
      chunk_depth = depth;
      chunk_user  = user;
      root.score  = 0;
      root.hash   = '0;
      root.state  = ROOT_STATE;
      root.parent = 0;
      root.move   = 0;
      list.push_back(root);
    endfunction

    function void push(bit [319:0] tdata, bit [23:0] user, bit last);
      if (!chunk_open)
        start_chunk(user);
      step(tdata);
      walk(last);
      if (last)
        end_chunk();
    endfunction

    function void end_chunk();
      while (pending.size() > 32)
        make_beat(32, 0);
      make_beat(pending.size(), 1);
      last_chunk_bases    = chunk_bases;
      last_converged_rows = converged_rows;
      last_forced_rows    = forced_rows;
      last_end_bases      = end_bases;
      chunks_done++;
      drop_chunk();
    endfunction

    // =================================================================
    // One timestep
    // =================================================================

    function void step(bit [319:0] tdata);
      int     lane_score[40];
      int     best;
      int     order[$];
      int     parents[$];
      bit [2:0] moves[$];

      for (int state = 0; state < 8; state++)
        for (int transition = 0; transition < 5; transition++)
          lane_score[5 * state + transition] =
            int'(tdata[8 * stream_index(state, transition) +: 8]);

      foreach (bucket_valid[id])
        bucket_valid[id] = 0;

      // Candidates in rank order, each bank in arrival order
      best = list[0].score;
      foreach (list[rank]) begin
        for (int transition = 0; transition < 5; transition++) begin
          entry_t candidate;
          candidate.score = list[rank].score - best
                          + lane_score[5 * list[rank].state + transition];
          if (candidate.score < SCORE_MIN)
            candidate.score = SCORE_MIN;
          candidate.hash   = (transition == 0) ? list[rank].hash
                                               : next_hash(list[rank].hash, transition - 1);
          candidate.state  = 3'(next_state(list[rank].state, transition));
          candidate.parent = rank;
          candidate.move   = (transition == 0) ? 3'd0 : 3'(3 + transition);
          apply_rule(candidate);
        end
      end

      // Best W buckets: score first, then bucket id
      for (int id = 0; id < BUCKETS; id++) begin
        int position;
        if (!bucket_valid[id])
          continue;
        position = order.size();
        while (position > 0 && bucket[order[position - 1]].score < bucket[id].score)
          position--;
        order.insert(position, id);
        if (order.size() > beam_width)
          void'(order.pop_back());
      end

      list.delete();
      foreach (order[rank]) begin
        list.push_back(bucket[order[rank]]);
        parents.push_back(bucket[order[rank]].parent);
        moves.push_back(bucket[order[rank]].move);
      end
      add_row(parents, moves);
      steps_done++;
    endfunction

    // The bank rule for one candidate meeting its bucket
    function void apply_rule(entry_t candidate);
      int id;
      id = int'(candidate.hash[8:0]);
      if (!bucket_valid[id]) begin
        bucket_valid[id] = 1;
        bucket[id]       = candidate;
      end else if (bucket[id].hash == candidate.hash) begin
        int sum;
        sum = logadd(bucket[id].score, candidate.score);
        if (candidate.score > bucket[id].score) begin
          bucket[id].parent = candidate.parent;
          bucket[id].move   = candidate.move;
          bucket[id].state  = candidate.state;
        end
        bucket[id].score = sum;
      end else begin
        if (candidate.score > bucket[id].score)
          bucket[id] = candidate;
        collisions++;
      end
    endfunction

    // =================================================================
    // Traceback
    // =================================================================

    // A timestep counts as finished when its row is written
    function void add_row(int parents[$], bit [2:0] moves[$]);
      timesteps++;
      row_size.push_back(parents.size());
      for (int rank = 0; rank < beam_width; rank++) begin
        row_parent.push_back(rank < parents.size() ? parents[rank] : 0);
        row_move.push_back(rank < moves.size() ? moves[rank] : 3'd0);
      end
      row_count++;
    endfunction

    function int parent_of(int row, int rank);
      return row_parent[row * beam_width + rank];
    endfunction

    function bit [2:0] move_of(int row, int rank);
      return row_move[row * beam_width + rank];
    endfunction

    // Walk of the newest row back to the last final row
    function void walk(bit chunk_end);
      int       newest;
      bit [63:0] live;
      int       best_path[$];
      int       converged;
      int       single_rank;

      newest         = row_count - 1;
      step_converged = -1;
      live           = '0;
      for (int rank = 0; rank < row_size[newest]; rank++)
        live[rank] = 1;
      best_path.delete();
      converged = -1;
      single_rank = 0;

      // best_path[t - final_row - 1] is b_t
      for (int row = newest; row > final_row; row--) begin
        bit [63:0] parents;
        if (row == newest)
          best_path.push_front(0);
        else
          best_path.push_front(parent_of(row + 1, best_path[0]));
        if (converged < 0 && $countones(live) == 1) begin
          converged = row;
          for (int rank = 0; rank < 64; rank++)
            if (live[rank])
              single_rank = rank;
        end
        parents = '0;
        for (int rank = 0; rank < 64; rank++)
          if (live[rank])
            parents[parent_of(row, rank)] = 1;
        live = parents;
      end

      if (chunk_end) begin
        for (int row = final_row + 1; row <= newest; row++) begin
          end_rows++;
          end_bases += emit(move_of(row, best_path[row - final_row - 1]));
        end
        final_row = newest;
      end else if (converged >= 0) begin
        int path[$];
        int rank;
        rank = single_rank;
        for (int row = converged; row > final_row; row--) begin
          path.push_front(rank);
          rank = parent_of(row, rank);
        end
        for (int row = final_row + 1; row <= converged; row++) begin
          converged_rows++;
          total_converged_rows++;
          void'(emit(move_of(row, path[row - final_row - 1])));
        end
        final_row = converged;
        step_converged = converged;
      end else if (newest - final_row >= chunk_depth) begin
        forced_rows++;
        total_forced_rows++;
        void'(emit(move_of(final_row + 1, best_path[0])));
        final_row++;
      end
    endfunction

    // =================================================================
    // Output beats
    // =================================================================

    function int emit(bit [2:0] move);
      if (move[2] == 0)
        return 0;
      pending.push_back(move[1:0]);
      chunk_bases++;
      total_bases++;
      if (pending.size() > 32)
        make_beat(32, 0);
      return 1;
    endfunction

    function void make_beat(int count, bit last);
      beat_t beat;
      beat.data = '0;
      for (int index = 0; index < count; index++)
        beat.data[2 * index +: 2] = pending.pop_front();
      beat.user = {6'(count), chunk_user};
      beat.last = last;
      beats.push_back(beat);
    endfunction

  endclass

endpackage
