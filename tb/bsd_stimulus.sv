// =====================================================================
// bsd_stimulus.sv : score streams for the slice testbench
// =====================================================================

package bsd_stimulus_pkg;

  import bsd_model_pkg::*;

  typedef struct {
    bit [319:0] data;
    bit [23:0]  user;
    bit         last;
  } input_beat_t;

  // =====================================================================
  // Random numbers
  // =====================================================================

  // Own generator, so that every simulator and every start state draws
  // the same scores from the same seed.
  class bsd_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ 32'(seed);
      if (state == 0)
        state = 32'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // =====================================================================
  // Score packing
  // =====================================================================

  // Scores are given by source state and transition (stay, A, C, G, T)
  // and placed on the stream by destination state, as the network sends
  // them.
  typedef int score_table_t[8][5];

  function automatic bit [319:0] pack_scores(score_table_t score);
    bit [319:0] data;
    for (int k = 0; k < 40; k++) begin
      int source;
      int transition;
      if (k < 32) begin
        source     = k % 8;
        transition = (source == k / 8) ? 0 : 1 + k / 8;
      end else if (k % 2 == 0) begin
        source     = (k - 32) / 2;
        transition = 1 + source;
      end else begin
        source     = 4 + (k - 33) / 2;
        transition = 0;
      end
      data[8 * k +: 8] = 8'(score[source][transition]);
    end
    return data;
  endfunction

  // =====================================================================
  // Chunk builder
  // =====================================================================

  // Each builder pushes its beats into a private model copy as it goes,
  // which gives the lineage generator its lookahead and tells the test
  // what the chunk will emit.
  class bsd_chunk_builder;
    bsd_random   random;
    bsd_model    trial;
    input_beat_t beats[$];
    int          true_state;
    int          lineage_offset;
    int          lineage_retries;
    int          lineage_failures;
    int          split_row;

    function new(bsd_random source, bsd_model scoreboard);
      random = source;
      trial  = new(scoreboard.beam_width);
      trial.copy_from(scoreboard);
      trial.beats.delete();
      beats.delete();
      true_state       = 4;
      lineage_offset   = 0;
      lineage_retries  = 0;
      lineage_failures = 0;
      split_row        = 0;
    endfunction

    function void add(bit [319:0] data, bit last);
      input_beat_t beat;
      beat.data = data;
      beat.user = 24'(random.next());
      beat.last = last;
      beats.push_back(beat);
      trial.push(beat.data, beat.user, beat.last);
    endfunction

    function void noise(ref score_table_t score, input int limit);
      for (int source = 0; source < 8; source++)
        for (int transition = 0; transition < 5; transition++)
          score[source][transition] = random.range(0, limit);
    endfunction

    // =================================================================
    // Workload: one dominant transition along a random path
    // =================================================================

    // The background is kept high and flat. Over a low background the
    // beams that share the true state keep their gaps for ever, and
    // almost every row would be forced.
    function void workload(int length, bit finish);
      for (int step = 0; step < length; step++) begin
        score_table_t score;
        int           transition;
        for (int source = 0; source < 8; source++)
          for (int other = 0; other < 5; other++)
            score[source][other] = random.range(150, 230);
        transition = random.chance(55) ? random.range(1, 4) : 0;
        score[true_state][transition] = random.range(240, 255);
        true_state = next_state(true_state, transition);
        add(pack_scores(score), finish && step == length - 1);
      end
    endfunction

    // =================================================================
    // Basecaller: scores by destination state
    // =================================================================

    // Every transition into the true next state scores high, from any
    // source, as the network scores the base that it reads. The others
    // score low, except that about a third of them stray close to the top.
    // Without the strays, beams that share the true state keep their gaps
    // for ever and only forced traceback finalizes rows. A base lasts
    // about five timesteps, as at 4 kHz with a stride of two.
    function void basecaller(int length, bit finish);
      for (int step = 0; step < length; step++) begin
        score_table_t score;
        int           transition;
        int           target;
        transition = random.chance(80) ? 0 : random.range(1, 4);
        target     = next_state(true_state, transition);
        for (int source = 0; source < 8; source++)
          for (int other = 0; other < 5; other++)
            if (next_state(source, other) == target)
              score[source][other] = random.range(230, 255);
            else if (random.chance(30))
              score[source][other] = random.range(210, 255);
            else
              score[source][other] = random.range(0, 60);
        true_state = target;
        add(pack_scores(score), finish && step == length - 1);
      end
    endfunction

    // =================================================================
    // Clean path: given transitions, far above everything else
    // =================================================================

    // path holds one transition a timestep: 0 stay, 1 + c move to c
    function void clean_path(int path[$], bit finish);
      foreach (path[step]) begin
        score_table_t score;
        noise(score, 10);
        score[true_state][path[step]] = 250;
        true_state = next_state(true_state, path[step]);
        add(pack_scores(score), finish && step == path.size() - 1);
      end
    endfunction

    // Every transition scores the same, so that the list fills with the
    // descendants of its best few beams and converges.
    function void flat(int length, bit finish);
      for (int step = 0; step < length; step++) begin
        score_table_t score;
        for (int source = 0; source < 8; source++)
          for (int transition = 0; transition < 5; transition++)
            score[source][transition] = 200;
        add(pack_scores(score), finish && step == length - 1);
      end
    endfunction

    // The path continues from the best beam of the chunk so far
    function void follow_best();
      true_state = (trial.list.size() > 0) ? int'(trial.list[0].state) : 4;
    endfunction

    // =================================================================
    // Two lineages: runs of A against runs of C
    // =================================================================

    // Beams that end in A gain by moving A and beams that end in C by
    // moving C, and the lead between the two lineages wanders within a
    // bound. A step whose list would converge past the split is drawn
    // again, so that only forced traceback finalizes rows.
    function void lineages(int length, bit split_first, bit finish);
      for (int step = 0; step < length; step++) begin
        bsd_model saved;
        bit       accepted;
        bit       split;
        split = split_first && step == 0;
        if (split)
          split_row = trial.row_count;
        saved = new(trial.beam_width);
        saved.copy_from(trial);
        accepted = 0;
        for (int attempt = 0; attempt < 20 && !accepted; attempt++) begin
          score_table_t score;
          int           target;
          int           delta;
          int           gain_a;
          int           gain_c;
          if (attempt > 0) begin
            trial.copy_from(saved);
            void'(beats.pop_back());
            lineage_retries++;
          end
          noise(score, 15);
          target = random.range(-48, 48);
          delta  = target - lineage_offset;
          gain_a = 140 + delta / 2;
          gain_c = 140 - (delta - delta / 2);
          if (split) begin
            for (int source = 0; source < 8; source++) begin
              score[source][1] = gain_a;
              score[source][2] = gain_c;
            end
          end else begin
            score[0][1] = gain_a;
            score[4][1] = gain_a;
            score[1][2] = gain_c;
            score[5][2] = gain_c;
          end
          add(pack_scores(score), finish && step == length - 1);
          accepted = (trial.step_converged < split_row) || (finish && step == length - 1);
          if (accepted)
            lineage_offset = target;
        end
        if (!accepted)
          lineage_failures++;
      end
    endfunction

  endclass

endpackage
