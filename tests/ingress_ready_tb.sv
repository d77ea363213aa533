// =====================================================================
// ingress_ready_tb.sv : s_axis_tready against the posterior queue
// =====================================================================

`timescale 1ns / 1ps

module ingress_ready_tb;

  import bsd_model_pkg::*;
  import bsd_stimulus_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 6;
  localparam int WATCHDOG_CYCLES   = 200000;
  localparam int STALL_CYCLES      = 2000;
  localparam int QUEUE_ROWS        = 256;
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
  // Posterior stream and ready rule
  // =====================================================================

  // Bench signals change at the falling edge, so a beat presented there
  // transfers at the next rising edge if s_axis_tready is high. The
  // driver and the ready rule share one block, because the rule needs
  // the transfer of the same cycle.
  //
  // The queue holds the accepted beats not yet read, the capture stage
  // included. s_axis_tready must be low in a cycle that reads the queue
  // macros and while the queue holds 256 rows, and high in every other
  // cycle after reset. A read cycle is taken from the pins of macro 0.
  //
  // In the aimed phase a beat is presented in each cycle of a row
  // request and the stream then stays idle for a cycle, so that the beat
  // sits in the capture stage during the read with tvalid low.
  bsd_model    model;
  bsd_random   data_random;
  bsd_random   stall_random;
  input_beat_t send_queue[$];
  input_beat_t current_beat;
  bit          presenting = 0;
  bit          streams_on = 0;
  bit          aiming = 0;
  int          valid_percent = 100;
  int          beats_sent = 0;
  int          stalled_cycles = 0;

  bit          checking = 0;
  bit          idle_next = 0;
  bit          corner_pending = 0;
  int          occupancy = 0;
  int          checked_cycles = 0;
  int          ready_misses = 0;
  int          read_cycles = 0;
  int          full_cycles = 0;
  int          corners = 0;

  always @(negedge clk) begin
    bit read;
    bit request;
    bit accepted;
    bit expected;

    read    = dut.u_ingress.g_macro[0].u_posterior.enable === 1'b1
              && dut.u_ingress.g_macro[0].u_posterior.write_enable === 1'b0;
    request = dut.u_ingress.row_request === 1'b1;

    // Ready rule
    if (checking) begin
      expected = !read && occupancy != QUEUE_ROWS;
      checked_cycles++;
      if (read)
        read_cycles++;
      if (occupancy == QUEUE_ROWS)
        full_cycles++;
      if (s_axis_tready !== expected) begin
        ready_misses++;
        if (ready_misses <= REPORTED_MISSES)
          $display("ERROR cycle %0d: s_axis_tready is %b with %0d rows queued and %0s", cycle, s_axis_tready,
                   occupancy, read ? "a queue read" : "no queue read");
      end
    end

    // Driver
    accepted = 0;
    if (!streams_on) begin
      presenting    = 0;
      s_axis_tvalid = 1'b0;
    end else begin
      if (!presenting && send_queue.size() > 0 && !idle_next
          && ((aiming && request) || valid_percent >= 100 || stall_random.chance(valid_percent))) begin
        current_beat = send_queue.pop_front();
        presenting   = 1;
      end
      idle_next     = 0;
      s_axis_tvalid = presenting;
      if (presenting) begin
        s_axis_tdata = current_beat.data;
        s_axis_tuser = current_beat.user;
        s_axis_tlast = current_beat.last;
      end
      if (presenting && s_axis_tready === 1'b1) begin
        model.push(current_beat.data, current_beat.user, current_beat.last);
        beats_sent++;
        presenting     = 0;
        stalled_cycles = 0;
        accepted       = 1;
        idle_next      = aiming && request;
      end else if (presenting) begin
        stalled_cycles++;
      end
    end

    // A beat taken with a row request, then a cycle without tvalid
    if (checking && corner_pending && s_axis_tvalid === 1'b0)
      corners++;
    corner_pending = accepted && request;

    if (checking)
      occupancy += int'(accepted) - int'(read);
  end

  // =====================================================================
  // Base-call stream
  // =====================================================================

  int beats_taken = 0;
  int chunks_taken = 0;
  int beat_errors = 0;
  bit output_held = 0;

  always @(negedge clk) begin
    bit ready;
    ready = streams_on && !output_held && stall_random.chance(85);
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

  function automatic bit drained();
    return send_queue.size() == 0 && !presenting && model.beats.size() == 0 && !model.chunk_open;
  endfunction

  task automatic send(input_beat_t beats[$]);
    foreach (beats[index])
      send_queue.push_back(beats[index]);
  endtask

  task automatic wait_drained(output bit finished);
    finished = 0;
    for (int waited = 0; waited < WATCHDOG_CYCLES && !finished; waited++) begin
      @(negedge clk);
      finished = drained();
    end
  endtask

  // Aimed beats in workload chunks, with a few random beats between the
  // row requests so that the queue does not run dry.
  task automatic aimed_phase(output bit finished);
    bsd_chunk_builder builder;
    builder = new(data_random, model);
    repeat (6)
      builder.workload(data_random.range(30, 50), 1);
    aiming        = 1;
    valid_percent = 2;
    send(builder.beats);
    wait_drained(finished);
    aiming        = 0;
    valid_percent = 100;
  endtask

  // The output is held low until the stream has stalled for a long
  // time, so that the traceback stops and the queue fills, as in the
  // testbench's full-queue test.
  task automatic full_phase(output bit finished);
    bsd_chunk_builder builder;
    int               path[$];
    builder = new(data_random, model);
    for (int step = 0; step < 520; step++)
      path.push_back(data_random.range(1, 4));
    builder.clean_path(path, 1);
    output_held = 1;
    send(builder.beats);
    for (int waited = 0; waited < WATCHDOG_CYCLES && stalled_cycles < STALL_CYCLES; waited++)
      @(negedge clk);
    output_held = 0;
    wait_drained(finished);
  endtask

  // Random gaps on both streams
  task automatic gap_phase(output bit finished);
    bsd_chunk_builder builder;
    builder = new(data_random, model);
    builder.workload(120, 1);
    repeat (20)
      builder.workload(data_random.range(1, 3), 1);
    valid_percent = 50;
    send(builder.beats);
    wait_drained(finished);
    valid_percent = 100;
  endtask

  // =====================================================================
  // Run and verdict
  // =====================================================================

  task automatic item(string name, bit passed, string text);
    $display("INGRESS %s %s %s", passed ? "PASS" : "FAIL", name, text);
  endtask

  initial begin
    bit aimed_done;
    bit full_done;
    bit gap_done;
    bit beats_passed;
    bit ready_passed;
    bit reach_passed;
    bit ready_seen;

    void'($value$plusargs("seed=%d", seed));
    model        = new(32);
    data_random  = new(seed);
    stall_random = new(seed + 1000);

    // The rule holds from the first cycle in which tready is high after
    // reset, with the queue empty.
    power_on_reset();
    ready_seen = 0;
    for (int waited = 0; waited < 1000 && !ready_seen; waited++) begin
      @(negedge clk);
      ready_seen = s_axis_tready === 1'b1;
    end
    @(posedge clk);
    checking   = ready_seen;
    streams_on = 1;

    aimed_phase(aimed_done);
    $display("aimed: %0d beats in, %0d corners, cycle %0d", beats_sent, corners, cycle);
    full_phase(full_done);
    $display("full: %0d beats in, %0d cycles full, cycle %0d", beats_sent, full_cycles, cycle);
    gap_phase(gap_done);
    repeat (200)
      @(negedge clk);
    checking = 0;

    $display("ingress ready: %0d beats in, %0d beats out in %0d chunks, %0d cycles at %0.3f ns", beats_sent,
             beats_taken, chunks_taken, cycle, period_ns);
    beats_passed = aimed_done && full_done && gap_done && beat_errors == 0 && beats_taken > 0
                   && chunks_taken == model.chunks_done;
    ready_passed = ready_seen && ready_misses == 0 && checked_cycles > 0;
    reach_passed = corners > 0 && full_cycles > 0 && read_cycles > 0;
    item("beats", beats_passed,
         $sformatf("%0d base-call beats in %0d chunks, %0d wrong, %0d chunks expected, phases %0s",
                   beats_taken, chunks_taken, beat_errors, model.chunks_done,
                   (aimed_done && full_done && gap_done) ? "drained" : "not drained before the watchdog"));
    item("ready", ready_passed,
         $sformatf("s_axis_tready broke the rule in %0d of %0d cycles%0s", ready_misses, checked_cycles,
                   ready_seen ? "" : ", and never rose after reset"));
    item("reach", reach_passed,
         $sformatf("%0d beats captured with a row request and followed by an idle cycle, %0d cycles full, %0d queue reads",
                   corners, full_cycles, read_cycles));

    if (beats_passed && ready_passed && reach_passed)
      $display("INGRESS RESULT PASS");
    else
      $error("INGRESS RESULT FAIL");
    $finish;
  end

endmodule
