// =====================================================================
// bsd_ingress_miter.sv : ingress against its release 1.1 copy
// =====================================================================

module bsd_ingress_miter (
  input logic         core_reset_in,
  input logic         port_reset_in,
  input logic         s_axis_tvalid_in,
  input logic [319:0] s_axis_tdata_in,
  input logic [23:0]  s_axis_tuser_in,
  input logic         s_axis_tlast_in,
  input logic         row_request_in
);

  // =====================================================================
  // Clock, reset and inputs
  // =====================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= ~clk;
  end

  // Two reset cycles, then both resets are free like every other input
  localparam int RESET_CYCLES = 2;

  logic [1:0] cycle = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign checking = (cycle >= 2'(RESET_CYCLES));

  // Inputs change only after a clock edge, as they do from registers
  logic         core_reset_q;
  logic         port_reset_q;
  logic         s_axis_tvalid;
  logic [319:0] s_axis_tdata;
  logic [23:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         row_request;
  logic         core_reset;
  logic         port_reset;

  always_ff @(posedge clk) begin
    core_reset_q  <= core_reset_in;
    port_reset_q  <= port_reset_in;
    s_axis_tvalid <= s_axis_tvalid_in;
    s_axis_tdata  <= s_axis_tdata_in;
    s_axis_tuser  <= s_axis_tuser_in;
    s_axis_tlast  <= s_axis_tlast_in;
    row_request   <= row_request_in;
  end

  assign core_reset = ~checking | core_reset_q;
  assign port_reset = ~checking | port_reset_q;

  // =====================================================================
  // Both copies
  // =====================================================================

  logic         new_tready,        old_tready;
  logic         new_row_valid,     old_row_valid;
  logic [344:0] new_row_data,      old_row_data;
  logic         new_row_available, old_row_available;
  logic         new_queue_empty,   old_queue_empty;
  logic         new_queue_full,    old_queue_full;

  bsd_ingress u_new (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_reset    (port_reset),
    .scan_en       (1'b0),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (new_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .row_request   (row_request),
    .row_valid     (new_row_valid),
    .row_data      (new_row_data),
    .row_available (new_row_available),
    .queue_empty   (new_queue_empty),
    .queue_full    (new_queue_full)
  );

  bsd_ingress_r11 u_old (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_reset    (port_reset),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (old_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .row_request   (row_request),
    .row_valid     (old_row_valid),
    .row_data      (old_row_data),
    .row_available (old_row_available),
    .queue_empty   (old_queue_empty),
    .queue_full    (old_queue_full)
  );

  // Matching macros of the two copies return the same word. That holds
  // for one memory, with the same contents at the end of the reset, while
  // the macro pins, compared below, stay alike.
  for (genvar m = 0; m < 3; m++) begin : g_macro
    always_comb begin
      assume (u_new.g_macro[m].u_posterior.u_macro.rd_out == u_old.g_macro[m].u_posterior.u_macro.rd_out);
    end
  end

  // =====================================================================
  // Comparisons
  // =====================================================================

  // Control, counts, pointers, macro controls and the row register keep
  // their load conditions, so they match in every cycle. The capture row
  // loads only on an accepted beat and is compared while its valid is
  // high, and the macro write data while it is written.
  always_comb begin
    if (checking) begin
      assert (new_tready == old_tready);
      assert (new_row_valid == old_row_valid);
      assert (new_row_available == old_row_available);
      assert (new_queue_empty == old_queue_empty);
      assert (new_queue_full == old_queue_full);
      assert (new_row_data == old_row_data);

      assert (u_new.capture_valid_q == u_old.capture_valid_q);
      assert (u_new.held_q == u_old.held_q);
      assert (u_new.stored_q == u_old.stored_q);
      assert (u_new.read_pending_q == u_old.read_pending_q);
      assert (u_new.write_pointer_q == u_old.write_pointer_q);
      assert (u_new.read_pointer_q == u_old.read_pointer_q);
      assert (u_new.read_data_valid_q == u_old.read_data_valid_q);
      assert (u_new.macro_enable == u_old.macro_enable);
      assert (u_new.write_now == u_old.write_now);
      assert (u_new.macro_address == u_old.macro_address);

      if (u_old.capture_valid_q) begin
        assert (u_new.capture_row_q == u_old.capture_row_q);
      end

      if (u_old.write_now) begin
        assert (u_new.macro_write_data == u_old.macro_write_data);
      end
    end
  end

endmodule
