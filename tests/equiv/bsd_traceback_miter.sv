// =====================================================================
// bsd_traceback_miter.sv : traceback of release 1.2 against release 1.1
// =====================================================================

module bsd_traceback_miter #(
  parameter  int BEAM_WIDTH = 32,
  localparam int RB         = $clog2(BEAM_WIDTH)
) (
  input logic                          core_reset_free,
  input logic                          port_reset,
  input logic                          row_write,
  input logic [BEAM_WIDTH-1:0][RB-1:0] row_parent,
  input logic [BEAM_WIDTH-1:0][2:0]    row_move,
  input logic [BEAM_WIDTH-1:0]         row_valid,
  input logic                          chunk_first,
  input logic                          chunk_last,
  input logic [6:0]                    depth,
  input logic [23:0]                   chunk_user,
  input logic                          m_axis_tready
);

  // =====================================================================
  // Clock and reset
  // =====================================================================

  logic       clk;
  logic [1:0] cycle = 2'd0;
  logic       core_reset;
  logic       checking;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  assign core_reset = core_reset_free | (cycle < 2'd2);
  assign checking   = (cycle != 2'd0);

  // =====================================================================
  // Both releases
  // =====================================================================

  logic        new_ready;
  logic        new_idle;
  logic        new_tvalid;
  logic [63:0] new_tdata;
  logic [29:0] new_tuser;
  logic        new_tlast;
  logic        old_ready;
  logic        old_idle;
  logic        old_tvalid;
  logic [63:0] old_tdata;
  logic [29:0] old_tuser;
  logic        old_tlast;

  bsd_traceback #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_new (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_reset    (port_reset),
    .scan_en       (1'b0),
    .row_write     (row_write),
    .row_parent    (row_parent),
    .row_move      (row_move),
    .row_valid     (row_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .depth         (depth),
    .chunk_user    (chunk_user),
    .ready         (new_ready),
    .idle          (new_idle),
    .m_axis_tvalid (new_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (new_tdata),
    .m_axis_tuser  (new_tuser),
    .m_axis_tlast  (new_tlast)
  );

  bsd_traceback_r11 #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_old (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_reset    (port_reset),
    .scan_en       (1'b0),
    .row_write     (row_write),
    .row_parent    (row_parent),
    .row_move      (row_move),
    .row_valid     (row_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .depth         (depth),
    .chunk_user    (chunk_user),
    .ready         (old_ready),
    .idle          (old_idle),
    .m_axis_tvalid (old_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (old_tdata),
    .m_axis_tuser  (old_tuser),
    .m_axis_tlast  (old_tlast)
  );

  // =====================================================================
  // Environment
  // =====================================================================

  // The sequencer hands over a row only while ready is high, so a row
  // write never meets a walk. Without this the row register takes the
  // macro's undefined read data in both releases.
  always_comb begin
    if (!old_ready)
      assume (!row_write);
  end

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Ports, macro pins, control and valid registers in every step
  always_comb begin
    if (checking) begin
      assert (new_ready == old_ready);
      assert (new_idle == old_idle);
      assert (new_tvalid == old_tvalid);
      assert (u_new.mem_enable == u_old.mem_enable);
      assert (u_new.mem_write == u_old.mem_write);
      assert (u_new.mem_address == u_old.mem_address);
      assert (u_new.upper_enable == u_old.upper_enable);
      assert (u_new.unfinished == u_old.unfinished);
      assert (u_new.head_slot == u_old.head_slot);
      assert (u_new.walk_active == u_old.walk_active);
      assert (u_new.walk_end == u_old.walk_end);
      assert (u_new.walk_force == u_old.walk_force);
      assert (u_new.chunk_open == u_old.chunk_open);
      assert (u_new.mem_half == u_old.mem_half);
      assert (u_new.mem_slot == u_old.mem_slot);
      assert (u_new.read_slot == u_old.read_slot);
      assert (u_new.reads_left == u_old.reads_left);
      assert (u_new.data_valid == u_old.data_valid);
      assert (u_new.data_half == u_old.data_half);
      assert (u_new.row_full == u_old.row_full);
      assert (u_new.row == u_old.row);
      assert (u_new.live == u_old.live);
      assert (u_new.best == u_old.best);
      assert (u_new.offset == u_old.offset);
      assert (u_new.first_row == u_old.first_row);
      assert (u_new.final_count == u_old.final_count);
      assert (u_new.commit == u_old.commit);
      assert (u_new.buffer_write == u_old.buffer_write);
      assert (u_new.buffer == u_old.buffer);
      assert (u_new.write_pointer == u_old.write_pointer);
      assert (u_new.read_pointer == u_old.read_pointer);
      assert (u_new.head_valid == u_old.head_valid);
      assert (u_new.beat == u_old.beat);
      assert (u_new.count == u_old.count);
      assert (u_new.flush == u_old.flush);
      assert (u_new.users == u_old.users);
      assert (u_new.user_write == u_old.user_write);
      assert (u_new.user_read == u_old.user_read);
      assert (u_new.user_count == u_old.user_count);
      assert (u_new.skid_valid == u_old.skid_valid);
    end
  end

  // Data under its valid bit
  always_comb begin
    if (checking) begin
      if (u_old.mem_enable && u_old.mem_write)
        assert (u_new.write_word == u_old.write_word);
      if (u_old.buffer_write) begin
        assert (u_new.buffer_slot == u_old.buffer_slot);
        assert (u_new.buffer_data == u_old.buffer_data);
      end
      if (u_old.head_valid)
        assert (u_new.head == u_old.head);
      if (u_old.skid_valid)
        assert (u_new.skid == u_old.skid);
      if (old_tvalid) begin
        assert (new_tdata == old_tdata);
        assert (new_tuser == old_tuser);
        assert (new_tlast == old_tlast);
      end
    end
  end

  // =====================================================================
  // Reach
  // =====================================================================

  // a walk over an older row, and a beat that waits behind another
  always_comb begin
    if (checking) begin
      cover (u_old.data_valid);
      cover (old_tvalid && !m_axis_tready && u_old.skid_valid);
    end
  end

endmodule
