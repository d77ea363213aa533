// =====================================================================
// load_rates.sv : load and change counts of the register groups
// =====================================================================

// Bound into bsd_slice, so that each group is read under its RTL name.
// A name that no longer resolves stops the elaboration, and the run
// fails instead of leaving the group out.

module bsd_load_rates (
  input logic clk,
  input logic ring_clk
);

  localparam int WIDEST = 2048;

  typedef logic [WIDEST-1:0] word_t;

  // =====================================================================
  // Counters
  // =====================================================================

  string  registers [string];
  string  domain [string];
  int     bits [string];
  int     parts [string];
  longint cycles [string];
  longint gate_cycles [string];
  longint enable_bits [string];
  longint qualifier_bits [string];
  longint loaded_cycles [string];
  longint changed_cycles [string];
  longint toggles [string];
  longint valid_toggles [string];
  word_t  last_value [string];
  word_t  valid_value [string];
  word_t  last_qualifier [string];
  longint clk_cycles = 0;
  longint ring_cycles = 0;

  function automatic word_t all(input logic condition);
    return {WIDEST{condition}};
  endfunction

  // Each call samples one group at its clock edge, before the edge's own
  // loads, so the enable and qualifier seen here decide the load at this
  // edge and the value is the one loaded at the edge before. The valid
  // copy takes the value only where the qualifier of the edge before was
  // set, which gives the toggles of a register that loads on its valid.
  function automatic void tally(input string name, input string members, input string clock_name,
                                input int width, input int count, input word_t value, input logic gate,
                                input word_t enable, input word_t qualifier);
    word_t used;
    word_t loaded;

    used = (word_t'(1) << width) - word_t'(1);

    if (!bits.exists(name)) begin
      registers[name]      = members;
      domain[name]         = clock_name;
      bits[name]           = width;
      parts[name]          = count;
      cycles[name]         = 0;
      gate_cycles[name]    = 0;
      enable_bits[name]    = 0;
      qualifier_bits[name] = 0;
      loaded_cycles[name]  = 0;
      changed_cycles[name] = 0;
      toggles[name]        = 0;
      valid_toggles[name]  = 0;
      last_value[name]     = 'x;
      valid_value[name]    = 'x;
      last_qualifier[name] = '0;
    end else if (bits[name] != width) begin
      $fatal(1, "load rates: group %s changed its width from %0d to %0d", name, bits[name], width);
    end

    loaded = last_qualifier[name] & used;

    cycles[name]         += 1;
    gate_cycles[name]    += (gate === 1'b1);
    enable_bits[name]    += $countones(enable & used);
    qualifier_bits[name] += $countones(qualifier & used);
    loaded_cycles[name]  += ((qualifier & used) != '0);
    changed_cycles[name] += ((value & used) !== (last_value[name] & used));
    toggles[name]        += $countones((value ^ last_value[name]) & used);
    valid_toggles[name]  += $countones((value ^ valid_value[name]) & loaded);

    valid_value[name]    = (value & loaded) | (valid_value[name] & ~loaded);
    last_value[name]     = value;
    last_qualifier[name] = qualifier;
  endfunction

  // =====================================================================
  // Per-part masks
  // =====================================================================

  localparam int QUEUE_ENTRY_BITS = 49;
  localparam int GROUP_ENTRY_BITS = 51;
  localparam int READ_BITS        = 49;
  localparam int STORED_BITS      = 51;
  localparam int COMPARE_BITS     = 54;
  localparam int WRITE_BITS       = 49;
  localparam int HOLD1_BITS       = 49;
  localparam int HOLD2_BITS       = 42;

  logic [3:0][3:0][QUEUE_ENTRY_BITS-1:0] queue_entry_enable;
  logic [3:0][3:0][QUEUE_ENTRY_BITS-1:0] queue_entry_qualifier;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign queue_entry_enable[bank][slot] = {QUEUE_ENTRY_BITS{u_merge.core_reset
                                                 | u_merge.g_queue[bank].remaining[slot]
                                                 | u_merge.g_queue[bank].first_slot[slot]
                                                 | u_merge.g_queue[bank].second_slot[slot]}};
      assign queue_entry_qualifier[bank][slot] = {QUEUE_ENTRY_BITS{u_merge.g_queue[bank].remaining[slot]
                                                    | (u_merge.accept & (u_merge.g_queue[bank].first_slot[slot]
                                                                         | u_merge.g_queue[bank].second_slot[slot]))}};
    end
  end

  logic [3:0][GROUP_ENTRY_BITS-1:0] group_entry_qualifier;

  for (genvar slot = 0; slot < 4; slot++) begin : g_group
    assign group_entry_qualifier[slot] = {GROUP_ENTRY_BITS{u_sorter.next_group_valid[slot]}};
  end

  logic [1:0][7:0] epoch_enable;
  logic [1:0][7:0] epoch_qualifier;
  logic [1:0][6:0] sweep_enable;
  logic [1:0][6:0] sweep_qualifier;

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign epoch_qualifier[set] = {8{u_merge.fill_start & (u_merge.fill_set != 1'(set))}};
    assign epoch_enable[set]    = epoch_qualifier[set] | {8{u_merge.core_reset}};
    assign sweep_qualifier[set] = {7{u_merge.sweep_valid[set]}};
    assign sweep_enable[set]    = sweep_qualifier[set] | {7{u_merge.core_reset}};
  end

  logic [127:0][3:0] buffer_enable;
  logic [127:0][3:0] buffer_qualifier;

  for (genvar entry = 0; entry < 128; entry++) begin : g_buffer
    assign buffer_qualifier[entry] = {4{u_traceback.buffer_write & (u_traceback.buffer_slot == 7'(entry))}};
    assign buffer_enable[entry]    = buffer_qualifier[entry] | {4{u_traceback.core_reset}};
  end

  logic [31:0][1:0] beat_enable;
  logic [31:0][1:0] beat_qualifier;

  for (genvar slot = 0; slot < 32; slot++) begin : g_beat
    assign beat_qualifier[slot] = {2{u_traceback.emit
                                     | (u_traceback.take & u_traceback.head_base & (u_traceback.count == 6'(slot)))}};
    assign beat_enable[slot]    = beat_qualifier[slot] | {2{u_traceback.core_reset}};
  end

  logic [1:0][23:0] users_enable;
  logic [1:0][23:0] users_qualifier;

  for (genvar entry = 0; entry < 2; entry++) begin : g_users
    assign users_qualifier[entry] = {24{u_traceback.user_push & (u_traceback.user_write == 1'(entry))}};
    assign users_enable[entry]    = users_qualifier[entry] | {24{u_traceback.core_reset}};
  end

  // =====================================================================
  // Merge lanes
  // =====================================================================

  // The stored words are read by the compare stage only where the read
  // stage picked their set and no forwarded copy, so that is their valid.
  logic [3:0][READ_BITS-1:0]         lane_read;
  logic [3:0][READ_BITS-1:0]         lane_read_qualifier;
  logic [3:0][1:0][STORED_BITS-1:0]  lane_stored;
  logic [3:0][1:0][STORED_BITS-1:0]  lane_stored_qualifier;
  logic [3:0][COMPARE_BITS-1:0]      lane_compare;
  logic [3:0][COMPARE_BITS-1:0]      lane_compare_qualifier;
  logic [3:0][WRITE_BITS-1:0]        lane_write;
  logic [3:0][WRITE_BITS-1:0]        lane_write_qualifier;
  logic [3:0][HOLD1_BITS-1:0]        lane_hold1;
  logic [3:0][HOLD1_BITS-1:0]        lane_hold1_qualifier;
  logic [3:0][HOLD2_BITS-1:0]        lane_hold2;
  logic [3:0][HOLD2_BITS-1:0]        lane_hold2_qualifier;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_read[lane] = {u_merge.g_lane[lane].u_lane.read_score, u_merge.g_lane[lane].u_lane.read_hash,
                              u_merge.g_lane[lane].u_lane.read_state, u_merge.g_lane[lane].u_lane.read_parent,
                              u_merge.g_lane[lane].u_lane.read_move};
    assign lane_read_qualifier[lane] = {READ_BITS{u_merge.g_lane[lane].u_lane.issue_valid}};

    for (genvar set = 0; set < 2; set++) begin : g_set
      assign lane_stored[lane][set] = {u_merge.g_lane[lane].u_lane.stored_valid[set],
                                       u_merge.g_lane[lane].u_lane.stored_epoch[set],
                                       u_merge.g_lane[lane].u_lane.stored_hash[set],
                                       u_merge.g_lane[lane].u_lane.stored_score[set],
                                       u_merge.g_lane[lane].u_lane.stored_parent[set],
                                       u_merge.g_lane[lane].u_lane.stored_move[set],
                                       u_merge.g_lane[lane].u_lane.stored_state[set]};
      assign lane_stored_qualifier[lane][set] = {STORED_BITS{u_merge.g_lane[lane].u_lane.read_valid
                                                             & u_merge.g_lane[lane].u_lane.read_source[3 + set]}};
    end

    assign lane_compare[lane] = {u_merge.g_lane[lane].u_lane.compare_score, u_merge.g_lane[lane].u_lane.compare_hash,
                                 u_merge.g_lane[lane].u_lane.compare_state, u_merge.g_lane[lane].u_lane.compare_parent,
                                 u_merge.g_lane[lane].u_lane.compare_move, u_merge.g_lane[lane].u_lane.compare_source};
    assign lane_compare_qualifier[lane] = {COMPARE_BITS{u_merge.g_lane[lane].u_lane.read_valid}};

    assign lane_write[lane] = {u_merge.g_lane[lane].u_lane.write_score, u_merge.g_lane[lane].u_lane.write_hash,
                               u_merge.g_lane[lane].u_lane.write_state, u_merge.g_lane[lane].u_lane.write_parent,
                               u_merge.g_lane[lane].u_lane.write_move};
    assign lane_write_qualifier[lane] = {WRITE_BITS{u_merge.g_lane[lane].u_lane.compare_valid}};

    assign lane_hold1[lane] = {u_merge.g_lane[lane].u_lane.hold1_score, u_merge.g_lane[lane].u_lane.hold1_hash,
                               u_merge.g_lane[lane].u_lane.hold1_state, u_merge.g_lane[lane].u_lane.hold1_parent,
                               u_merge.g_lane[lane].u_lane.hold1_move};
    assign lane_hold1_qualifier[lane] = {HOLD1_BITS{u_merge.g_lane[lane].u_lane.write_valid}};

    assign lane_hold2[lane] = {u_merge.g_lane[lane].u_lane.hold2_score, u_merge.g_lane[lane].u_lane.hold2_hash,
                               u_merge.g_lane[lane].u_lane.hold2_state, u_merge.g_lane[lane].u_lane.hold2_parent,
                               u_merge.g_lane[lane].u_lane.hold2_move};
    assign lane_hold2_qualifier[lane] = {HOLD2_BITS{u_merge.g_lane[lane].u_lane.hold1_valid}};
  end

  // The part widths above are written out, so each is held to the RTL's.
  initial begin
    #0;
    if ($bits(u_merge.queue_entry) != 16 * QUEUE_ENTRY_BITS || $bits(u_sorter.group_entry) != 4 * GROUP_ENTRY_BITS
        || $bits({u_merge.g_lane[0].u_lane.read_score, u_merge.g_lane[0].u_lane.read_hash,
                  u_merge.g_lane[0].u_lane.read_state, u_merge.g_lane[0].u_lane.read_parent,
                  u_merge.g_lane[0].u_lane.read_move}) != READ_BITS
        || $bits({u_merge.g_lane[0].u_lane.stored_valid, u_merge.g_lane[0].u_lane.stored_epoch,
                  u_merge.g_lane[0].u_lane.stored_hash, u_merge.g_lane[0].u_lane.stored_score,
                  u_merge.g_lane[0].u_lane.stored_parent, u_merge.g_lane[0].u_lane.stored_move,
                  u_merge.g_lane[0].u_lane.stored_state}) != 2 * STORED_BITS
        || $bits({u_merge.g_lane[0].u_lane.compare_score, u_merge.g_lane[0].u_lane.compare_hash,
                  u_merge.g_lane[0].u_lane.compare_state, u_merge.g_lane[0].u_lane.compare_parent,
                  u_merge.g_lane[0].u_lane.compare_move, u_merge.g_lane[0].u_lane.compare_source}) != COMPARE_BITS
        || $bits({u_merge.g_lane[0].u_lane.hold2_score, u_merge.g_lane[0].u_lane.hold2_hash,
                  u_merge.g_lane[0].u_lane.hold2_state, u_merge.g_lane[0].u_lane.hold2_parent,
                  u_merge.g_lane[0].u_lane.hold2_move}) != HOLD2_BITS) begin
      $fatal(1, "load rates: a part width differs from the RTL's");
    end
  end

  // =====================================================================
  // Core clock groups
  // =====================================================================

  localparam string LANE = "u_merge.g_lane[*].u_lane.";

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;

    // Ingress
    tally("u_ingress.capture_row_q", "u_ingress.capture_row_q", "clk",
          $bits(u_ingress.capture_row_q), 1, word_t'(u_ingress.capture_row_q), 1'b1,
          all(u_ingress.port_reset | u_ingress.tready_q), all(u_ingress.tready_q & u_ingress.s_axis_tvalid));
    tally("u_ingress.row_data_q", "u_ingress.row_data_q", "clk",
          $bits(u_ingress.row_data_q), 1, word_t'(u_ingress.row_data_q), 1'b1,
          all(u_ingress.core_reset | u_ingress.read_data_valid_q), all(u_ingress.read_data_valid_q));
    tally("u_ingress.held_q", "u_ingress.held_q", "clk",
          $bits(u_ingress.held_q), 1, word_t'(u_ingress.held_q), 1'b1,
          all(1'b1), all(u_ingress.write_now | u_ingress.read_now));
    tally("u_ingress.stored_q", "u_ingress.stored_q", "clk",
          $bits(u_ingress.stored_q), 1, word_t'(u_ingress.stored_q), 1'b1,
          all(1'b1), all(u_ingress.write_now | u_ingress.row_request));
    tally("u_ingress.write_pointer_q", "u_ingress.write_pointer_q", "clk",
          $bits(u_ingress.write_pointer_q), 1, word_t'(u_ingress.write_pointer_q), 1'b1,
          all(u_ingress.core_reset | u_ingress.write_now), all(u_ingress.write_now));
    tally("u_ingress.read_pointer_q", "u_ingress.read_pointer_q", "clk",
          $bits(u_ingress.read_pointer_q), 1, word_t'(u_ingress.read_pointer_q), 1'b1,
          all(u_ingress.core_reset | u_ingress.read_now), all(u_ingress.read_now));

    // Sequencer
    tally("u_sequencer.next_user_q", "u_sequencer.next_user_q,u_sequencer.next_last_q", "clk",
          $bits({u_sequencer.next_user_q, u_sequencer.next_last_q}), 1,
          word_t'({u_sequencer.next_user_q, u_sequencer.next_last_q}), 1'b1,
          all(u_sequencer.core_reset | u_sequencer.row_valid), all(u_sequencer.row_valid));
    tally("u_sequencer.chunk_user_q", "u_sequencer.chunk_user_q,u_sequencer.chunk_depth_q", "clk",
          $bits({u_sequencer.chunk_user_q, u_sequencer.chunk_depth_q}), 1,
          word_t'({u_sequencer.chunk_user_q, u_sequencer.chunk_depth_q}), 1'b1,
          all(u_sequencer.core_reset | (u_sequencer.launch & u_sequencer.launch_first)),
          all(u_sequencer.launch & u_sequencer.launch_first));

    // Expander
    tally("u_expander.lane_score", "u_expander.lane_score", "clk",
          $bits(u_expander.lane_score), 1, word_t'(u_expander.lane_score), u_expander.score_gate.enable,
          all(u_expander.score_gate.enable), all(u_expander.scores_load));
    tally("u_expander.beam_valid", "u_expander.beam_valid", "clk",
          $bits(u_expander.beam_valid), 1, word_t'(u_expander.beam_valid), u_expander.list_gate.enable,
          all(u_expander.list_gate.enable), all(u_expander.list_load | u_expander.root_load | u_expander.issue));
    tally("u_expander.beam_score", "u_expander.beam_score", "clk",
          $bits(u_expander.beam_score), 1, word_t'(u_expander.beam_score), u_expander.list_gate.enable,
          all(u_expander.list_gate.enable), all(u_expander.list_load | u_expander.root_load | u_expander.issue));
    tally("u_expander.beam_hash", "u_expander.beam_hash", "clk",
          $bits(u_expander.beam_hash), 1, word_t'(u_expander.beam_hash), u_expander.list_gate.enable,
          all(u_expander.list_gate.enable), all(u_expander.list_load | u_expander.root_load | u_expander.issue));
    tally("u_expander.beam_state", "u_expander.beam_state", "clk",
          $bits(u_expander.beam_state), 1, word_t'(u_expander.beam_state), u_expander.list_gate.enable,
          all(u_expander.list_gate.enable), all(u_expander.list_load | u_expander.root_load | u_expander.issue));
    tally("u_expander.best_score", "u_expander.best_score", "clk",
          $bits(u_expander.best_score), 1, word_t'(u_expander.best_score), u_expander.list_gate.enable,
          all(u_expander.core_reset | u_expander.list_load | u_expander.root_load),
          all(u_expander.list_load | u_expander.root_load));
    tally("u_expander.candidate_score", "u_expander.candidate_score", "clk",
          $bits(u_expander.candidate_score), 1, word_t'(u_expander.candidate_score), 1'b1,
          all(u_expander.core_reset | u_expander.output_free), all(u_expander.issue));
    tally("u_expander.candidate_hash", "u_expander.candidate_hash", "clk",
          $bits(u_expander.candidate_hash), 1, word_t'(u_expander.candidate_hash), 1'b1,
          all(u_expander.core_reset | u_expander.output_free), all(u_expander.issue));
    tally("u_expander.candidate_parent", "u_expander.candidate_parent,u_expander.stay_state,u_expander.move_to_flop", "clk",
          $bits({u_expander.candidate_parent, u_expander.stay_state, u_expander.move_to_flop}), 1,
          word_t'({u_expander.candidate_parent, u_expander.stay_state, u_expander.move_to_flop}), 1'b1,
          all(u_expander.core_reset | u_expander.output_free), all(u_expander.issue));

    // Merge
    tally("u_merge.queue_entry", "u_merge.queue_entry", "clk",
          $bits(u_merge.queue_entry), 16, word_t'(u_merge.queue_entry), 1'b1,
          word_t'(queue_entry_enable), word_t'(queue_entry_qualifier));
    tally("u_merge.queue_valid", "u_merge.queue_valid", "clk",
          $bits(u_merge.queue_valid), 1, word_t'(u_merge.queue_valid), 1'b1, all(1'b1), all(1'b1));
    tally("u_merge.epoch", "u_merge.epoch", "clk",
          $bits(u_merge.epoch), 2, word_t'(u_merge.epoch), 1'b1, word_t'(epoch_enable), word_t'(epoch_qualifier));
    tally("u_merge.sweep_address", "u_merge.sweep_address", "clk",
          $bits(u_merge.sweep_address), 2, word_t'(u_merge.sweep_address), 1'b1,
          word_t'(sweep_enable), word_t'(sweep_qualifier));

    // Merge lanes
    tally({LANE, "read_*"},
          {LANE, "read_score,", LANE, "read_hash,", LANE, "read_state,", LANE, "read_parent,", LANE, "read_move"}, "clk",
          $bits(lane_read), 4, word_t'(lane_read), 1'b1, all(1'b1), word_t'(lane_read_qualifier));
    tally({LANE, "stored_*"},
          {LANE, "stored_valid,", LANE, "stored_epoch,", LANE, "stored_hash,", LANE, "stored_score,",
           LANE, "stored_parent,", LANE, "stored_move,", LANE, "stored_state"}, "clk",
          $bits(lane_stored), 8, word_t'(lane_stored), 1'b1, all(1'b1), word_t'(lane_stored_qualifier));
    tally({LANE, "compare_*"},
          {LANE, "compare_score,", LANE, "compare_hash,", LANE, "compare_state,", LANE, "compare_parent,",
           LANE, "compare_move,", LANE, "compare_source"}, "clk",
          $bits(lane_compare), 4, word_t'(lane_compare), 1'b1, all(1'b1), word_t'(lane_compare_qualifier));
    tally({LANE, "write_*"},
          {LANE, "write_score,", LANE, "write_hash,", LANE, "write_state,", LANE, "write_parent,", LANE, "write_move"}, "clk",
          $bits(lane_write), 4, word_t'(lane_write), 1'b1, all(1'b1), word_t'(lane_write_qualifier));
    tally({LANE, "hold1_*"},
          {LANE, "hold1_score,", LANE, "hold1_hash,", LANE, "hold1_state,", LANE, "hold1_parent,", LANE, "hold1_move"}, "clk",
          $bits(lane_hold1), 4, word_t'(lane_hold1), 1'b1, all(1'b1), word_t'(lane_hold1_qualifier));
    tally({LANE, "hold2_*"},
          {LANE, "hold2_score,", LANE, "hold2_hash,", LANE, "hold2_state,", LANE, "hold2_parent,", LANE, "hold2_move"}, "clk",
          $bits(lane_hold2), 4, word_t'(lane_hold2), 1'b1, all(1'b1), word_t'(lane_hold2_qualifier));

    // Sorter
    tally("u_sorter.group_entry", "u_sorter.group_entry", "clk",
          $bits(u_sorter.group_entry), 4, word_t'(u_sorter.group_entry), 1'b1,
          all(1'b1), word_t'(group_entry_qualifier));
    tally("u_sorter.list_entry", "u_sorter.list_entry", "clk",
          $bits(u_sorter.list_entry), 1, word_t'(u_sorter.list_entry), u_sorter.list_gate.enable,
          all(u_sorter.list_gate.enable), all(u_sorter.clear | u_sorter.busy));
    tally("u_sorter.list_valid", "u_sorter.list_valid", "clk",
          $bits(u_sorter.list_valid), 1, word_t'(u_sorter.list_valid), u_sorter.list_gate.enable,
          all(u_sorter.list_gate.enable), all(u_sorter.clear | u_sorter.busy));

    // Traceback
    tally("u_traceback.row", "u_traceback.row", "clk",
          $bits(u_traceback.row), 1, word_t'(u_traceback.row), u_traceback.u_row_gate.enable,
          all(u_traceback.u_row_gate.enable), all(u_traceback.row_write | u_traceback.data_valid));
    tally("u_traceback.live", "u_traceback.live", "clk",
          $bits(u_traceback.live), 1, word_t'(u_traceback.live), 1'b1,
          all(u_traceback.core_reset | u_traceback.row_write | u_traceback.row_full),
          all(u_traceback.row_write | u_traceback.row_full));
    tally("u_traceback.buffer", "u_traceback.buffer", "clk",
          $bits(u_traceback.buffer), 128, word_t'(u_traceback.buffer), u_traceback.u_buffer_gate.enable,
          word_t'(buffer_enable), word_t'(buffer_qualifier));
    tally("u_traceback.skid", "u_traceback.skid", "clk",
          $bits(u_traceback.skid), 1, word_t'(u_traceback.skid), 1'b1,
          all(u_traceback.output_reset | ~u_traceback.skid_valid), all(u_traceback.emit & ~u_traceback.skid_valid));
    tally("u_traceback.beat", "u_traceback.beat", "clk",
          $bits(u_traceback.beat), 32, word_t'(u_traceback.beat), 1'b1, word_t'(beat_enable), word_t'(beat_qualifier));
    tally("u_traceback.m_axis_tdata", "u_traceback.m_axis_tdata", "clk",
          $bits(u_traceback.m_axis_tdata), 1, word_t'(u_traceback.m_axis_tdata), 1'b1,
          all(u_traceback.output_reset | u_traceback.output_load),
          all(u_traceback.output_load & (u_traceback.skid_valid | u_traceback.emit)));
    tally("u_traceback.m_axis_tuser", "u_traceback.m_axis_tuser,u_traceback.m_axis_tlast", "clk",
          $bits({u_traceback.m_axis_tuser, u_traceback.m_axis_tlast}), 1,
          word_t'({u_traceback.m_axis_tuser, u_traceback.m_axis_tlast}), 1'b1,
          all(u_traceback.output_reset | u_traceback.output_load),
          all(u_traceback.output_load & (u_traceback.skid_valid | u_traceback.emit)));
    tally("u_traceback.users", "u_traceback.users", "clk",
          $bits(u_traceback.users), 2, word_t'(u_traceback.users), 1'b1, word_t'(users_enable), word_t'(users_qualifier));
    tally("u_traceback.head_slot", "u_traceback.head_slot", "clk",
          $bits(u_traceback.head_slot), 1, word_t'(u_traceback.head_slot), 1'b1,
          all(u_traceback.core_reset | u_traceback.row_write), all(u_traceback.row_write));
    tally("u_traceback.mem_slot", "u_traceback.mem_slot,u_traceback.read_slot", "clk",
          $bits({u_traceback.mem_slot, u_traceback.read_slot}), 1,
          word_t'({u_traceback.mem_slot, u_traceback.read_slot}), 1'b1,
          all(u_traceback.core_reset | u_traceback.row_write
              | (~u_traceback.second_half & (u_traceback.reads_left != 7'd0))),
          all(u_traceback.row_write | (~u_traceback.second_half & (u_traceback.reads_left != 7'd0))));
    tally("u_traceback.read_pointer", "u_traceback.read_pointer", "clk",
          $bits(u_traceback.read_pointer), 1, word_t'(u_traceback.read_pointer), 1'b1,
          all(u_traceback.core_reset | u_traceback.head_load), all(u_traceback.head_load));
    tally("u_traceback.write_pointer", "u_traceback.write_pointer", "clk",
          $bits(u_traceback.write_pointer), 1, word_t'(u_traceback.write_pointer), 1'b1,
          all(u_traceback.core_reset | u_traceback.commit), all(u_traceback.commit));

    // Ring node, core side
    tally("u_ring_node.core_read_data_q", "u_ring_node.core_read_data_q", "clk",
          $bits(u_ring_node.core_read_data_q), 1, word_t'(u_ring_node.core_read_data_q), 1'b1,
          all(u_ring_node.access), all(u_ring_node.access));
    tally("u_ring_node.timesteps_q", "u_ring_node.timesteps_q", "clk",
          $bits(u_ring_node.timesteps_q), 1, word_t'(u_ring_node.timesteps_q), 1'b1,
          all(u_ring_node.core_reset | (u_ring_node.perform & u_ring_node.transfer_write_q & u_ring_node.transfer_timesteps_q)
              | u_ring_node.timestep_done),
          all((u_ring_node.perform & u_ring_node.transfer_write_q & u_ring_node.transfer_timesteps_q)
              | u_ring_node.timestep_done));
  end

  // =====================================================================
  // Ring clock groups
  // =====================================================================

  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;

    tally("u_ring_node.read_value_q", "u_ring_node.read_value_q", "ring_clk",
          $bits(u_ring_node.read_value_q), 1, word_t'(u_ring_node.read_value_q), 1'b1,
          all(u_ring_node.ring_reset | u_ring_node.at_byte1), all(u_ring_node.at_byte1));
    tally("u_ring_node.readback_q", "u_ring_node.readback_q", "ring_clk",
          $bits(u_ring_node.readback_q), 1, word_t'(u_ring_node.readback_q), 1'b1,
          all(u_ring_node.ring_reset
              | (~u_ring_node.transfer_start & u_ring_node.request_q & u_ring_node.acknowledge_seen & ~u_ring_node.transfer_write_q)),
          all(~u_ring_node.transfer_start & u_ring_node.request_q & u_ring_node.acknowledge_seen & ~u_ring_node.transfer_write_q));
    tally("u_ring_node.transfer_data_q", "u_ring_node.transfer_data_q", "ring_clk",
          $bits(u_ring_node.transfer_data_q), 1, word_t'(u_ring_node.transfer_data_q), 1'b1,
          all(u_ring_node.transfer_start), all(u_ring_node.transfer_start));
    tally("u_ring_node.write_low_q", "u_ring_node.write_low_q", "ring_clk",
          $bits(u_ring_node.write_low_q), 1, word_t'(u_ring_node.write_low_q), 1'b1,
          all(u_ring_node.ring_reset | u_ring_node.at_byte2), all(u_ring_node.at_byte2));
    tally("u_ring_node.out_data_q", "u_ring_node.out_data_q", "ring_clk",
          $bits(u_ring_node.out_data_q), 1, word_t'(u_ring_node.out_data_q), 1'b1, all(1'b1), all(1'b1));
  end

  // =====================================================================
  // Report
  // =====================================================================

  final begin
    foreach (bits[name]) begin
      $write("LOAD_RATE %s clock=%s registers=%s bits=%0d parts=%0d cycles=%0d gate=%0d",
             name, domain[name], registers[name], bits[name], parts[name], cycles[name], gate_cycles[name]);
      $display(" enable=%0d qualifier=%0d loaded=%0d changed=%0d toggles=%0d valid_toggles=%0d",
               enable_bits[name], qualifier_bits[name], loaded_cycles[name], changed_cycles[name], toggles[name],
               valid_toggles[name]);
    end
    $display("LOAD_RATE_CYCLES clk=%0d ring_clk=%0d groups=%0d", clk_cycles, ring_cycles, bits.num());
  end

endmodule

bind bsd_slice bsd_load_rates u_load_rates (
  .clk      (clk),
  .ring_clk (ring_clk)
);
