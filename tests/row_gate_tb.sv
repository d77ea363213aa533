// =====================================================================
// row_gate_tb.sv : hold of the traceback row register
// =====================================================================

`timescale 1ns / 1ps

module row_gate_tb;

  import bsd_model_pkg::*;
  import bsd_stimulus_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 6;
  localparam int WATCHDOG_CYCLES   = 200000;
  localparam int REPORTED_MISSES   = 5;

  // =====================================================================
  // Design
  // =====================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [319:0] s_axis_tdata = '0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic [29:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bsd_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =====================================================================
  // Clocks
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

  // Ring edges never meet those of clk
  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // =====================================================================
  // Posterior stream
  // =====================================================================

  // Bench signals change at the falling edge, as in the main testbench,
  // so a beat transfers at the next rising edge if s_axis_tready is high.
  bsd_model    model;
  bsd_random   data_random;
  bsd_random   stall_random;
  input_beat_t send_queue[$];
  input_beat_t current_beat;
  bit          presenting = 0;
  bit          streams_on = 0;
  int          beats_sent = 0;

  always @(negedge clk) begin
    if (!streams_on) begin
      presenting    = 0;
      s_axis_tvalid = 1'b0;
    end else begin
      if (!presenting && send_queue.size() > 0) begin
        current_beat = send_queue.pop_front();
        presenting   = 1;
      end
      s_axis_tvalid = presenting;
      if (presenting) begin
        s_axis_tdata = current_beat.data;
        s_axis_tuser = current_beat.user;
        s_axis_tlast = current_beat.last;
      end
      if (presenting && s_axis_tready === 1'b1) begin
        model.push(current_beat.data, current_beat.user, current_beat.last);
        beats_sent++;
        presenting = 0;
      end
    end
  end

  // =====================================================================
  // Base-call stream
  // =====================================================================

  int beats_taken = 0;
  int chunks_taken = 0;
  int beat_errors = 0;

  always @(negedge clk) begin
    bit ready;
    ready = streams_on && stall_random.chance(85);
    m_axis_tready = ready;
    if (streams_on && m_axis_tvalid === 1'b1 && ready) begin
      if (model.beats.size() == 0) begin
        beat_errors++;
        $display("ERROR cycle %0d: unexpected base-call beat %h", cycle, m_axis_tdata);
      end else begin
        if (m_axis_tdata !== model.beats[0].data || m_axis_tuser !== model.beats[0].user
            || m_axis_tlast !== model.beats[0].last) begin
          beat_errors++;
          $display("ERROR cycle %0d: base-call beat %0d is %h %h %b, expected %h %h %b", cycle, beats_taken,
                   m_axis_tdata, m_axis_tuser, m_axis_tlast,
                   model.beats[0].data, model.beats[0].user, model.beats[0].last);
        end
        void'(model.beats.pop_front());
      end
      beats_taken++;
      if (m_axis_tlast === 1'b1)
        chunks_taken++;
    end else if (streams_on && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
      beat_errors++;
      $display("ERROR cycle %0d: m_axis_tvalid is unknown", cycle);
    end
  end

  // =====================================================================
  // Row register
  // =====================================================================

  // The row register loads at the edge that ends a cycle of core reset or
  // row handover, and at the second edge after a read of the row macros,
  // when the read data has arrived. At every other edge of mode func its
  // clock gate is closed and it must hold, whatever its input. The
  // register and the macro pins are read by hierarchical name, which
  // sign-off's mutant runs cannot resolve, because they simulate a
  // flattened netlist.
  logic [511:0] row_now;
  logic [511:0] row_last = '0;
  bit           reset_or_handover_last = 0;
  bit           read_last = 0;
  bit           read_before = 0;
  bit           watching = 0;
  int           hold_cycles = 0;
  int           hold_misses = 0;
  int           row_changes = 0;
  int           handovers = 0;
  int           reads = 0;

  always @(negedge clk) begin
    bit load_allowed;
    bit reset_or_handover;
    bit read;

    row_now      = 512'(dut.u_traceback.row);
    load_allowed = reset_or_handover_last || read_before;
    if (watching && row_now !== row_last) begin
      row_changes++;
      if (!load_allowed) begin
        hold_misses++;
        if (hold_misses <= REPORTED_MISSES)
          $display("ERROR cycle %0d: the row register changed with no handover, reset or read before it", cycle);
      end
    end else if (watching && !load_allowed) begin
      hold_cycles++;
    end

    reset_or_handover = dut.u_traceback.core_reset === 1'b1 || dut.u_traceback.row_write === 1'b1;
    read              = dut.u_traceback.u_row_lower.enable === 1'b1 && dut.u_traceback.u_row_lower.write_enable === 1'b0;
    if (watching && dut.u_traceback.row_write === 1'b1)
      handovers++;
    if (watching && read)
      reads++;
    read_before            = read_last;
    read_last              = read;
    reset_or_handover_last = reset_or_handover;
    row_last               = row_now;
  end

  // =====================================================================
  // Traffic
  // =====================================================================

  task automatic power_on_reset();
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // A long workload chunk, many chunks of one to three timesteps, whose
  // walks read no row or few, and a base-caller chunk.
  task automatic build_traffic();
    bsd_chunk_builder builder;
    builder = new(data_random, model);
    builder.workload(150, 1);
    repeat (40)
      builder.workload(data_random.range(1, 3), 1);
    builder.basecaller(120, 1);
    foreach (builder.beats[index])
      send_queue.push_back(builder.beats[index]);
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && !presenting && model.beats.size() == 0 && !model.chunk_open;
  endfunction

  // =====================================================================
  // Run and verdict
  // =====================================================================

  task automatic item(string name, bit passed, string text);
    $display("ROWGATE %s %s %s", passed ? "PASS" : "FAIL", name, text);
  endtask

  initial begin
    bit passed;
    bit finished;

    void'($value$plusargs("seed=%d", seed));
    model        = new(32);
    data_random  = new(seed);
    stall_random = new(seed + 1000);

    power_on_reset();
    repeat (4)
      @(negedge clk);
    watching   = 1;
    streams_on = 1;
    build_traffic();

    finished = 0;
    for (int waited = 0; waited < WATCHDOG_CYCLES && !finished; waited++) begin
      @(negedge clk);
      finished = drained();
    end
    repeat (200)
      @(negedge clk);
    watching = 0;

    $display("row gate: %0d beats in, %0d beats out in %0d chunks, %0d cycles", beats_sent, beats_taken,
             chunks_taken, cycle);
    item("beats", finished && beat_errors == 0 && beats_taken > 0 && chunks_taken == model.chunks_done,
         $sformatf("%0d base-call beats in %0d chunks, %0d wrong, %0d chunks expected, %0s",
                   beats_taken, chunks_taken, beat_errors, model.chunks_done,
                   finished ? "drained" : "not drained before the watchdog"));
    item("row_hold", hold_misses == 0 && hold_cycles > 0,
         $sformatf("the row register changed in %0d of %0d cycles with no handover, reset or read before them",
                   hold_misses, hold_cycles + hold_misses));
    item("row_loads", row_changes > 0 && handovers > 0 && reads > 0,
         $sformatf("the row register changed %0d times over %0d handovers and %0d macro reads",
                   row_changes, handovers, reads));

    passed = finished && beat_errors == 0 && beats_taken > 0 && chunks_taken == model.chunks_done
             && hold_misses == 0 && hold_cycles > 0 && row_changes > 0 && handovers > 0 && reads > 0;
    if (passed)
      $display("ROWGATE RESULT PASS");
    else
      $error("ROWGATE RESULT FAIL");
    $finish;
  end

endmodule
