// =====================================================================
// bsd_traceback.sv : traceback walk, reversal buffer and packer
// =====================================================================

module bsd_traceback #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          port_reset,
  input  logic                          scan_en,
  input  logic                          row_write,
  input  logic [BEAM_WIDTH-1:0][RB-1:0] row_parent,
  input  logic [BEAM_WIDTH-1:0][2:0]    row_move,
  input  logic [BEAM_WIDTH-1:0]         row_valid,
  input  logic                          chunk_first,
  input  logic                          chunk_last,
  input  logic [6:0]                    depth,
  input  logic [23:0]                   chunk_user,
  output logic                          ready,
  output logic                          idle,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic [63:0]                   m_axis_tdata,
  output logic [29:0]                   m_axis_tuser,
  output logic                          m_axis_tlast
);

  localparam int W          = BEAM_WIDTH;
  localparam int ENTRY_BITS = RB + 3;
  localparam int ROW_BITS   = W * ENTRY_BITS;
  localparam int READS      = (ROW_BITS > 256) ? 2 : 1;
  localparam int SLOT_BITS  = (READS == 2) ? 7 : 8;
  localparam int WORD_BITS  = 256 * READS;
  localparam int LEAVES     = 1 << RB;

  // At W = 33 to 40 the second address of a row holds no bits in the
  // upper macro, which is left disabled there.
  localparam bit UPPER_SECOND = (ROW_BITS > 384);

  // =====================================================================
  // Row capture and history
  // =====================================================================

  logic [ROW_BITS-1:0]  row_in;
  logic [6:0]           unfinished;
  logic [6:0]           unfinished_next;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 walk_active;
  logic                 walk_end;
  logic                 walk_force;
  logic                 chunk_open;

  for (genvar r = 0; r < W; r++) begin : g_row_in
    assign row_in[ENTRY_BITS*r +: ENTRY_BITS] = {row_parent[r], row_move[r]};
  end

  assign unfinished_next = (chunk_first ? 7'd0 : unfinished) + 7'd1;

  logic [6:0] final_count;
  logic       commit;
  logic       history_clock;

  bsd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (core_reset || row_write || commit),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (core_reset) begin
      unfinished  <= '0;
      head_slot   <= '0;
      walk_active <= 1'b0;
      walk_end    <= 1'b0;
      walk_force  <= 1'b0;
      chunk_open  <= 1'b0;
    end else if (row_write) begin
      unfinished  <= unfinished_next;
      head_slot   <= head_slot + 1'b1;
      walk_active <= 1'b1;
      walk_end    <= chunk_last;
      walk_force  <= (unfinished_next >= depth);
      chunk_open  <= !chunk_last;
    end else begin
      unfinished  <= unfinished - final_count;
      walk_active <= 1'b0;
    end
  end

  // =====================================================================
  // Macro port
  // =====================================================================

  // The new row is written first, from the row register, and the walk
  // then reads the older rows back newest first. A row above W = 32
  // takes two addresses, low half first.

  logic                 mem_enable;
  logic                 mem_write;
  logic                 mem_half;
  logic [SLOT_BITS-1:0] mem_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [6:0]           reads_left;
  logic                 second_half;

  assign second_half = (READS == 2) && mem_enable && !mem_half;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_half   <= 1'b0;
    end else if (row_write) begin
      mem_enable <= 1'b1;
      mem_write  <= 1'b1;
      mem_half   <= 1'b0;
    end else if (second_half) begin
      mem_half   <= 1'b1;
    end else if (reads_left != 0) begin
      mem_enable <= 1'b1;
      mem_write  <= 1'b0;
      mem_half   <= 1'b0;
    end else begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_half   <= 1'b0;
    end
  end

  // slot registers
  logic slot_load;
  logic slot_clock;

  assign slot_load = row_write || (!second_half && reads_left != 0);

  bsd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (core_reset || slot_load),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (core_reset) begin
      mem_slot   <= '0;
      read_slot  <= '0;
      reads_left <= '0;
    end else if (row_write) begin
      mem_slot   <= head_slot;
      read_slot  <= head_slot - 1'b1;
      reads_left <= unfinished_next - 7'd1;
    end else begin
      mem_slot   <= read_slot;
      read_slot  <= read_slot - 1'b1;
      reads_left <= reads_left - 7'd1;
    end
  end

  logic [ROW_BITS-1:0]  row;
  logic [WORD_BITS-1:0] row_padded;
  logic [255:0]         write_word;
  logic [255:0]         read_word;
  logic [7:0]           mem_address;
  logic                 upper_enable;

  assign row_padded   = WORD_BITS'(row);
  assign write_word   = (READS == 2 && mem_half) ? row_padded[WORD_BITS-1 -: 256] : row_padded[255:0];
  assign mem_address  = (READS == 2) ? 8'({mem_slot, mem_half}) : 8'(mem_slot);
  assign upper_enable = mem_enable && (UPPER_SECOND || !mem_half);

  bsd_sram_sp_256x128 u_row_lower (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (mem_write),
    .address      (mem_address),
    .write_data   (write_word[127:0]),
    .read_data    (read_word[127:0])
  );

  bsd_sram_sp_256x128 u_row_upper (
    .clk          (clk),
    .enable       (upper_enable),
    .write_enable (mem_write),
    .address      (mem_address),
    .write_data   (write_word[255:128]),
    .read_data    (read_word[255:128])
  );

  // =====================================================================
  // Row register
  // =====================================================================

  logic                 data_valid;
  logic                 data_half;
  logic                 row_full;
  logic [WORD_BITS-1:0] row_merged;
  logic                 row_clock;

  always_comb begin
    row_merged = row_padded;
    if (READS == 2 && data_half)
      row_merged[WORD_BITS-1 -: 256] = read_word;
    else
      row_merged[255:0] = read_word;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
      data_half  <= 1'b0;
      row_full   <= 1'b0;
    end else begin
      data_valid <= mem_enable && !mem_write;
      data_half  <= mem_half;
      row_full   <= row_write || (data_valid && (READS == 1 || data_half));
    end
  end

  // The row register loads only on a handover or a read, so row_write
  // drives a clock gate rather than a select of every row bit. A
  // handover never meets an active walk, which picks the input.
  bsd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (core_reset || row_write || data_valid),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (core_reset)
      row <= '0;
    else if (walk_active)
      row <= row_merged[ROW_BITS-1:0];
    else
      row <= row_in;
  end

  // =====================================================================
  // Walk step
  // =====================================================================

  logic [W-1:0][RB-1:0] parent;
  logic [W-1:0][2:0]    move;
  logic [W-1:0]         live;
  logic [W-1:0]         live_next;
  logic [RB-1:0]        best;
  logic [RB-1:0]        best_parent;
  logic [2:0]           best_move;
  logic [6:0]           offset;
  logic                 first_row;
  logic                 single;
  logic                 final_row;

  for (genvar r = 0; r < W; r++) begin : g_fields
    assign move[r]   = row[ENTRY_BITS*r +: 3];
    assign parent[r] = row[ENTRY_BITS*r + 3 +: RB];
  end

  // live set of the next older list
  always_comb begin
    for (int j = 0; j < W; j++) begin
      live_next[j] = 1'b0;
      for (int r = 0; r < W; r++)
        live_next[j] = live_next[j] | (live[r] & (parent[r] == RB'(j)));
    end
  end

  // best path
  always_comb begin
    best_parent = '0;
    best_move   = '0;
    for (int r = 0; r < W; r++) begin
      if (best == RB'(r)) begin
        best_parent = parent[r];
        best_move   = move[r];
      end
    end
  end

  // one live rank, by a tree of (any, several) pairs
  logic [2*LEAVES-1:1] any_live;
  logic [2*LEAVES-1:1] several_live;

  always_comb begin
    any_live     = '0;
    several_live = '0;
    for (int r = 0; r < W; r++)
      any_live[LEAVES + r] = live[r];
    for (int node = LEAVES - 1; node >= 1; node--) begin
      any_live[node]     = any_live[2*node] | any_live[2*node + 1];
      several_live[node] = several_live[2*node] | several_live[2*node + 1] | (any_live[2*node] & any_live[2*node + 1]);
    end
  end

  // A single live rank lies on the best path, so a converged row takes
  // the best rank's move code.
  assign single    = any_live[1] && !several_live[1];
  assign final_row = walk_end || single || (walk_force && offset == 7'd0);

  logic       buffer_load;
  logic       buffer_write;
  logic [6:0] buffer_slot;
  logic [3:0] buffer_data;
  logic [7:0] write_pointer;

  assign buffer_load = row_full && final_row;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit       <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      commit       <= row_full && offset == 7'd0;
      buffer_write <= buffer_load;
    end
  end

  // walk state
  logic step_clock;

  bsd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (core_reset || row_write || row_full),
    .test_enable (scan_en),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (core_reset) begin
      live        <= '0;
      best        <= '0;
      offset      <= '0;
      first_row   <= 1'b0;
      final_count <= '0;
    end else if (row_write) begin
      live        <= row_valid;
      best        <= '0;
      offset      <= unfinished_next - 7'd1;
      first_row   <= 1'b1;
      final_count <= '0;
    end else begin
      live        <= live_next;
      best        <= best_parent;
      offset      <= offset - 7'd1;
      first_row   <= 1'b0;
      final_count <= final_count + 7'(final_row);
    end
  end

  // final row's slot and code
  logic final_clock;

  bsd_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (core_reset || buffer_load),
    .test_enable (scan_en),
    .gated_clock (final_clock)
  );

  always_ff @(posedge final_clock) begin
    if (core_reset) begin
      buffer_slot <= '0;
      buffer_data <= '0;
    end else begin
      buffer_slot <= write_pointer[6:0] + offset;
      buffer_data <= {walk_end && first_row, best_move};
    end
  end

  // =====================================================================
  // Reversal buffer
  // =====================================================================

  // Final rows are written newest first, each at its own slot above the
  // write pointer, so that they leave in increasing timestep order. An
  // entry is {chunk's last row, move code}.

  logic              buffer_clock;
  logic [127:0][3:0] buffer;

  bsd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (core_reset || buffer_write),
    .test_enable (scan_en),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (core_reset)
      buffer <= '0;
    else if (buffer_write)
      buffer[buffer_slot] <= buffer_data;
  end

  logic [7:0] read_pointer;
  logic [7:0] occupancy;
  logic       buffer_empty;

  assign occupancy    = write_pointer - read_pointer;
  assign buffer_empty = (occupancy == 8'd0);

  // =====================================================================
  // Packer
  // =====================================================================

  logic        head_valid;
  logic [3:0]  head;
  logic        head_base;
  logic        head_last;
  logic [63:0] beat;
  logic [5:0]  count;
  logic        flush;
  logic        space;
  logic        take;
  logic        emit;
  logic        head_load;

  assign head_base = head[2];
  assign head_last = head[3];

  // A full beat leaves only once the next base exists, and a chunk's
  // last beat one cycle after its last row, so tlast is always known.
  always_comb begin
    take = 1'b0;
    emit = 1'b0;
    if (flush)
      emit = space;
    else if (head_valid && head_base && count == 6'd32)
      emit = space;
    else if (head_valid)
      take = 1'b1;
  end

  assign head_load = (!head_valid || take) && !buffer_empty;

  // pointers and head
  logic pointer_clock;

  bsd_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (core_reset || commit || head_load || take),
    .test_enable (scan_en),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
      head          <= '0;
    end else begin
      if (commit)
        write_pointer <= write_pointer + 8'(final_count);

      if (head_load) begin
        head         <= buffer[read_pointer[6:0]];
        head_valid   <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end else if (take) begin
        head_valid   <= 1'b0;
      end
    end
  end

  // beat assembly
  logic beat_clock;

  bsd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (core_reset || emit || take),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (core_reset) begin
      beat  <= '0;
      count <= '0;
      flush <= 1'b0;
    end else if (emit) begin
      beat  <= '0;
      count <= '0;
      flush <= 1'b0;
    end else begin
      // One decoded slot per base, not beat[2*count +: 2]: the variable
      // part-select reaches some simulators as a negative offset.
      for (int slot = 0; slot < 32; slot++) begin
        if (head_base && count == 6'(slot))
          beat[2*slot +: 2] <= head[1:0];
      end
      if (head_base)
        count <= count + 6'd1;
      if (head_last)
        flush <= 1'b1;
    end
  end

  // =====================================================================
  // Chunk user fields
  // =====================================================================

  logic [1:0][23:0] users;
  logic             user_write;
  logic             user_read;
  logic [1:0]       user_count;
  logic             user_push;
  logic             user_pop;

  logic             user_clock;

  assign user_push = row_write && chunk_first;
  assign user_pop  = emit && flush;

  bsd_clock_gate u_user_gate (
    .clk         (clk),
    .enable      (core_reset || user_push || user_pop),
    .test_enable (scan_en),
    .gated_clock (user_clock)
  );

  always_ff @(posedge user_clock) begin
    if (core_reset) begin
      users      <= '0;
      user_write <= 1'b0;
      user_read  <= 1'b0;
      user_count <= '0;
    end else begin
      if (user_push)
        users[user_write] <= chunk_user;
      if (user_push)
        user_write <= !user_write;
      if (user_pop)
        user_read <= !user_read;
      user_count <= user_count + 2'(user_push) - 2'(user_pop);
    end
  end

  // =====================================================================
  // Output buffer
  // =====================================================================

  // m_axis_tready loads the output register directly. The packer may
  // only push while the second entry is empty, and that entry copies
  // every push, so that m_axis_tready reaches only its valid bit.

  logic        skid_valid;
  logic [94:0] skid;
  logic [94:0] push_beat;
  logic        output_load;
  logic        output_reset;

  assign space        = !skid_valid;
  assign push_beat    = {flush, count, users[user_read], beat};
  assign output_load  = m_axis_tready || !m_axis_tvalid;
  assign output_reset = port_reset || core_reset;

  always_ff @(posedge clk) begin
    if (output_reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_load)
        m_axis_tvalid <= skid_valid || emit;
      skid_valid <= !output_load && (skid_valid || emit);
    end
  end

  // The output data is clocked only while a beat is pushed or waits, and
  // keeps the last beat while m_axis_tvalid is low. m_axis_tready stays
  // out of the gate enable, because it arrives late from the port.
  logic output_clock;
  logic skid_clock;

  bsd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_reset || skid_valid || emit),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_reset)
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= '0;
    else if (output_load)
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= skid_valid ? skid : push_beat;
  end

  // A push always finds the second entry empty.
  bsd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (output_reset || emit),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (output_reset)
      skid <= '0;
    else
      skid <= push_beat;
  end

  // =====================================================================
  // Status
  // =====================================================================

  // The next walk can make at most U + 1 rows final, never more than D.
  // Asking room for those rows, not for D, keeps a handover from waiting
  // on the drain of a long converged path. A new chunk also needs a free
  // user field. Both flags fall in the cycle after a handover and rise
  // one cycle after their condition, which only delays a handover or the
  // idle status.
  logic room;

  assign room = (9'd128 - 9'(occupancy)) > 9'(unfinished);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
      idle  <= 1'b0;
    end else begin
      ready <= !row_write && !walk_active && room && (chunk_open || user_count != 2'd2);
      idle  <= !row_write && !walk_active && buffer_empty && !head_valid && count == 6'd0 && !flush && !m_axis_tvalid && !skid_valid;
    end
  end

endmodule
