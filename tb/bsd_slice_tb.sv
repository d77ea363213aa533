// =====================================================================
// bsd_slice_tb.sv : self-checking top-level testbench
// =====================================================================

`timescale 1ns / 1ps

module bsd_slice_tb;

  import bsd_model_pkg::*;
  import bsd_stimulus_pkg::*;

  // =====================================================================
  // Constants
  // =====================================================================

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 6;
  localparam int WATCHDOG_CYCLES   = 400000;
  localparam int WRAP_WATCHDOG     = 1500000;
  localparam int QUEUE_ROWS        = 256;
  localparam int REPLAY_SEED       = 4;

  localparam bit [5:0] REG_STATUS    = 6'h00;
  localparam bit [5:0] REG_READBACK  = 6'h01;
  localparam bit [5:0] REG_IDENT     = 6'h02;
  localparam bit [5:0] REG_DEPTH     = 6'h10;
  localparam bit [5:0] REG_EVENTS    = 6'h11;
  localparam bit [5:0] REG_TIMESTEPS = 6'h12;

  localparam bit [1:0] OP_STATUS = 2'b00;
  localparam bit [1:0] OP_WRITE  = 2'b01;
  localparam bit [1:0] OP_READ   = 2'b10;
  localparam bit [1:0] OP_NONE   = 2'b11;

  localparam bit [1:0] REFUSED  = 2'b00;
  localparam bit [1:0] ACCEPTED = 2'b01;
  localparam bit [1:0] ERROR    = 2'b10;
  localparam bit [1:0] DATA     = 2'b11;

  localparam int BUSY            = 0;
  localparam int READBACK_VALID  = 1;
  localparam int CORE_READY      = 2;
  localparam int CORE_IDLE       = 3;
  localparam int QUEUE_FULL      = 4;
  localparam int RESET_SEEN      = 5;
  localparam int QUEUE_FULL_SEEN = 6;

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
  // Run settings and shared state
  // =====================================================================

  string     test_name = "workload";
  int        seed = 1;
  real       period_ns = 1.25;
  int        errors = 0;
  longint    cycle = 0;

  bsd_model  model;
  bsd_random stall_random;
  bsd_random data_random;
  bsd_random idle_random;
  int        beam_width = 0;
  int        depth_max = 0;

  // =====================================================================
  // Clocks
  // =====================================================================

  // core_clock_held stops clk low, so that a crossing can be caught in
  // one phase while the ring runs on.
  bit core_clock_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      if (clk || !core_clock_held)
        clk = ~clk;
    end
  end

  // The ring clock runs at 10 ns with an odd phase, so that its edges
  // never meet those of clk.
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
  // Errors and verdict
  // =====================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // The wrap run alone takes some 660,000 cycles
  initial begin
    int limit;
    limit = $test$plusargs("test=timesteps_wrap") ? WRAP_WATCHDOG : WATCHDOG_CYCLES;
    repeat (limit)
      @(posedge clk);
    fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, limit));
    finish_run();
  end

  always @(posedge clk)
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  // =====================================================================
  // Posterior stream driver
  // =====================================================================

  // All bench signals of the clk domain change at the falling edge and
  // are sampled there, so that nothing depends on the order of events at
  // the rising edge. A beat presented at a falling edge transfers at the
  // next rising edge if s_axis_tready is high at the falling edge.
  input_beat_t send_queue[$];
  input_beat_t current_beat = '{data: '0, user: '0, last: 1'b0};
  bit          presenting = 0;
  int          valid_percent = 100;
  int          beats_sent = 0;
  longint      sent_cycle[$];
  int          stalled_cycles = 0;
  int          input_gaps = 0;
  bit          streams_on = 0;

  // s_axis_tready may be low only in a cycle that reads the posterior
  // queue, while the queue holds 256 rows and around a core reset. A row
  // is read in a single cycle once a timestep, so two low cycles running
  // break the rule unless the queue can be full. A row counts as queued
  // from its transfer until the last base-call beat of its chunk is
  // taken, which bounds the queue from above.
  int          queued_rows = 0;
  int          open_chunk_rows = 0;
  int          closed_chunk_rows[$];
  bit          ready_low_before = 0;
  bit          ready_judged_before = 0;
  bit          taken_before = 0;
  int          read_corners = 0;

  // A full queue holds s_axis_tready low, and a row read holds it low for
  // one cycle alone. Two low cycles running outside a core reset therefore
  // show a full queue, and the queue stops being full at the edge where
  // s_axis_tready rises again. A queue that never held 256 rows, by the
  // count above, cannot have been full.
  int          ready_low_run = 0;
  bit          queue_was_full = 0;
  bit          queue_could_fill = 0;
  longint      full_end_edge = -1;

  always @(negedge clk) begin
    bit taken;
    bit ready_low;
    bit judged;
    taken = 0;
    if (rst_n !== 1'b1) begin
      queued_rows     = 0;
      open_chunk_rows = 0;
      closed_chunk_rows.delete();
    end
    if (rst_n !== 1'b1 || !streams_on) begin
      presenting    = 0;
      s_axis_tvalid = 1'b0;
    end else begin
      if (!presenting && send_queue.size() > 0
          && (valid_percent >= 100 || stall_random.chance(valid_percent))) begin
        current_beat = send_queue.pop_front();
        presenting   = 1;
      end
      if (presenting) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = current_beat.data;
        s_axis_tuser  = current_beat.user;
        s_axis_tlast  = current_beat.last;
      end else begin
        if (send_queue.size() > 0)
          input_gaps++;
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {10{idle_random.next()}};
        s_axis_tuser  = 24'(idle_random.next());
        s_axis_tlast  = idle_random.chance(50);
      end
      if (presenting && s_axis_tready === 1'b1) begin
        model.push(current_beat.data, current_beat.user, current_beat.last);
        sent_cycle.push_back(cycle);
        beats_sent++;
        presenting     = 0;
        stalled_cycles = 0;
        taken          = 1;
        queued_rows++;
        open_chunk_rows++;
        if (current_beat.last) begin
          closed_chunk_rows.push_back(open_chunk_rows);
          open_chunk_rows = 0;
        end
      end else if (presenting) begin
        stalled_cycles++;
      end
    end

    // Ready rule
    ready_low = s_axis_tready !== 1'b1;
    judged    = core_reset_applied && rst_n === 1'b1 && core_release_edges > 3 && queued_rows < QUEUE_ROWS;
    if (judged && ready_judged_before && ready_low && ready_low_before)
      fail($sformatf("s_axis_tready low in two cycles running with at most %0d rows queued", queued_rows));

    // A beat taken in the cycle of a row request, then a cycle without tvalid
    if (judged && ready_low && taken_before && s_axis_tvalid === 1'b0)
      read_corners++;
    ready_low_before    = ready_low;
    ready_judged_before = judged;
    taken_before        = taken;

    // Full queue seen at the ports
    if (rst_n !== 1'b1) begin
      queue_was_full   = 0;
      queue_could_fill = 0;
    end
    if (core_reset_applied && rst_n === 1'b1 && core_release_edges > 3) begin
      if (!ready_low && ready_low_run >= 2)
        full_end_edge = cycle;
      ready_low_run = ready_low ? ready_low_run + 1 : 0;
      if (ready_low_run >= 2)
        queue_was_full = 1;
      if (queued_rows >= QUEUE_ROWS)
        queue_could_fill = 1;
    end else begin
      ready_low_run = 0;
    end
  end

  // =====================================================================
  // Base-call stream scoreboard
  // =====================================================================

  int        ready_percent = 100;
  bit        ready_held_low = 0;
  int        beats_taken = 0;
  int        chunks_taken = 0;
  bit        waiting = 0;
  bit [63:0] waiting_data = '0;
  bit [29:0] waiting_user = '0;
  bit        waiting_last = 1'b0;
  int        valid_cycles = 0;
  int        output_stalls = 0;
  bit [31:0] signature = 32'h0;

  always @(negedge clk) begin
    bit ready;
    if (!streams_on) begin
      m_axis_tready = 1'b0;
      waiting       = 0;
    end else begin
      ready = !ready_held_low && (ready_percent >= 100 || stall_random.chance(ready_percent));
      m_axis_tready = ready;
      if (m_axis_tvalid === 1'b1) begin
        valid_cycles++;
        if (waiting && (m_axis_tdata !== waiting_data || m_axis_tuser !== waiting_user
                        || m_axis_tlast !== waiting_last))
          fail("base-call beat changed while it waited");
        if (model.beats.size() == 0) begin
          fail($sformatf("unexpected base-call beat: tdata %h tuser %h tlast %b",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end else if (m_axis_tdata !== model.beats[0].data || m_axis_tuser !== model.beats[0].user
                     || m_axis_tlast !== model.beats[0].last) begin
          fail($sformatf("base-call beat %0d: seen tdata %h tuser %h tlast %b, expected tdata %h tuser %h tlast %b",
                         beats_taken, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                         model.beats[0].data, model.beats[0].user, model.beats[0].last));
        end
        if (ready) begin
          if (model.beats.size() > 0)
            void'(model.beats.pop_front());
          signature = {signature[30:0], signature[31]} ^ m_axis_tdata[31:0] ^ m_axis_tdata[63:32]
                    ^ {2'b0, m_axis_tuser} ^ {31'b0, m_axis_tlast};
          beats_taken++;
          if (m_axis_tlast === 1'b1)
            chunks_taken++;
          if (m_axis_tlast === 1'b1 && rst_n === 1'b1 && closed_chunk_rows.size() > 0)
            queued_rows -= closed_chunk_rows.pop_front();
          waiting = 0;
        end else begin
          output_stalls++;
          waiting      = 1;
          waiting_data = m_axis_tdata;
          waiting_user = m_axis_tuser;
          waiting_last = m_axis_tlast;
        end
      end else begin
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is unknown");
        if (waiting && rst_n === 1'b1)
          fail("m_axis_tvalid fell while a beat waited");
        waiting = 0;
      end
    end
  end

  // =====================================================================
  // Ports in reset
  // =====================================================================

  int core_reset_edges = 0;
  int core_release_edges = 0;
  int ring_reset_edges = 0;
  int ring_release_edges = 0;
  bit core_reset_applied = 0;
  bit ring_reset_applied = 0;

  always @(posedge clk) begin
    core_reset_applied = core_reset_applied || rst_n === 1'b0;
    core_reset_edges   = (rst_n === 1'b0) ? core_reset_edges + 1 : 0;
    core_release_edges = (rst_n === 1'b0) ? 0 : core_release_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_reset_applied = ring_reset_applied || ring_rst_n === 1'b0;
    ring_reset_edges   = (ring_rst_n === 1'b0) ? ring_reset_edges + 1 : 0;
    ring_release_edges = (ring_rst_n === 1'b0) ? 0 : ring_release_edges + 1;
  end

  // The ports are low from the third edge after the pin falls until the
  // rest of the domain has left reset, three edges after the pin rises.
  always @(negedge clk)
    if (rst_n === 1'b0 && core_reset_edges >= 3
        || core_reset_applied && rst_n === 1'b1 && core_release_edges <= 3) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b around a core reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b around a core reset", m_axis_tvalid));
    end

  always @(negedge ring_clk)
    if ((ring_rst_n === 1'b0 && ring_reset_edges >= 3
         || ring_reset_applied && ring_rst_n === 1'b1 && ring_release_edges <= 3) && ring_out_frame !== 1'b0)
      fail($sformatf("ring_out_frame is %b around a ring reset", ring_out_frame));

  // =====================================================================
  // Ring driver and pass-through monitor
  // =====================================================================

  typedef struct {
    bit [7:0] data;
    bit       frame;
    bit       tracked;
  } ring_byte_t;

  ring_byte_t ring_send[$];
  bit [7:0]   ring_reply[$];
  bit         reply_pending = 0;
  int         frame_starts = 0;
  real        frame_start_time = 0.0;
  bit         previous_frame = 0;

  always @(negedge ring_clk) begin
    ring_byte_t next_byte;
    if (reply_pending)
      ring_reply.push_back(ring_out_data);
    if (ring_send.size() > 0) begin
      next_byte = ring_send.pop_front();
    end else begin
      next_byte.data    = 8'(idle_random.next());
      next_byte.frame   = 0;
      next_byte.tracked = 0;
    end
    if (next_byte.frame && !previous_frame) begin
      frame_starts++;
      frame_start_time = $realtime;
    end
    previous_frame = next_byte.frame;
    ring_in_data   = next_byte.data;
    ring_in_frame  = next_byte.frame;
    reply_pending  = next_byte.tracked;
  end

  // Every byte leaves one ring cycle after it arrives: byte 0 of a frame
  // decremented, bytes 1 to 3 unchanged unless the frame is addressed
  // here, and all others unchanged.
  bit [7:0] captured_data = '0;
  bit       captured_frame = 1'b0;
  bit       monitor_synced = 0;
  bit       last_captured_frame = 0;
  int       frame_position = 0;
  bit       frame_addressed = 0;

  always @(posedge ring_clk) begin
    captured_data  = ring_in_data;
    captured_frame = ring_in_frame;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_release_edges < 4) begin
      monitor_synced = 0;
    end else if (!monitor_synced) begin
      monitor_synced = !captured_frame;
    end else begin
      if (captured_frame) begin
        frame_position  = last_captured_frame ? frame_position + 1 : 0;
        if (frame_position == 0)
          frame_addressed = (captured_data == 8'h00);
      end
      if (ring_out_frame !== captured_frame)
        fail($sformatf("ring_out_frame %b after ring_in_frame %b", ring_out_frame, captured_frame));
      else if (captured_frame && frame_position == 0) begin
        if (ring_out_data !== captured_data - 8'd1)
          fail($sformatf("hop count %h left as %h", captured_data, ring_out_data));
      end else if (!captured_frame || frame_position > 3 || !frame_addressed) begin
        if (ring_out_data !== captured_data)
          fail($sformatf("forwarded byte %h left as %h (frame %b, position %0d)",
                         captured_data, ring_out_data, captured_frame, frame_position));
      end
    end
    last_captured_frame = captured_frame;
  end

  // Stall settings change after a random number of cycles, so that
  // long stalls, long bursts and sparse beats all occur. A long hold of
  // m_axis_tready fills the output buffer and stops the traceback.
  bit shaping = 0;

  initial begin
    forever begin
      repeat (shaping ? stall_random.range(200, 5000) : 300)
        @(negedge clk);
      if (shaping) begin
        case (stall_random.below(4))
          0:       valid_percent = 100;
          1:       valid_percent = stall_random.range(50, 90);
          2:       valid_percent = stall_random.range(5, 20);
          default: valid_percent = 1;
        endcase
        case (stall_random.below(4))
          0:       ready_percent = 100;
          1:       ready_percent = stall_random.range(30, 90);
          2:       ready_percent = stall_random.range(5, 20);
          default: ready_percent = 0;
        endcase
      end
    end
  end

  real core_release_time = 0.0;

  // =====================================================================
  // Tests
  // =====================================================================

  // The tests are methods of a class, which keeps the simulator from
  // copying every helper into each place that calls it.
  class bench_tests;

    // =====================================================================
    // Ring frames and registers
    // =====================================================================

    // Bytes go out in order, and the reply holds what left the node one
    // cycle after each tracked byte.
    task automatic ring_sequence(input ring_byte_t bytes[$], output bit [7:0] reply[$]);
      int count;
      ring_byte_t gap;
      count = 0;
      ring_reply.delete();
      foreach (bytes[index]) begin
        ring_send.push_back(bytes[index]);
        count += bytes[index].tracked;
      end
      gap.data    = 8'(idle_random.next());
      gap.frame   = 0;
      gap.tracked = 0;
      ring_send.push_back(gap);
      while (ring_reply.size() < count)
        @(negedge ring_clk);
      reply = ring_reply;
    endtask

    function automatic ring_byte_t frame_byte(bit [7:0] data, bit frame = 1, bit tracked = 1);
      ring_byte_t result;
      result.data    = data;
      result.frame   = frame;
      result.tracked = tracked;
      return result;
    endfunction

    task automatic ring_exchange(input bit [7:0] bytes[$], output bit [7:0] reply[$]);
      ring_byte_t sequence_bytes[$];
      foreach (bytes[index])
        sequence_bytes.push_back(frame_byte(bytes[index]));
      ring_sequence(sequence_bytes, reply);
    endtask

    task automatic ring_access(input bit [7:0] hop, input bit [1:0] op, input bit [5:0] register,
                               input bit [15:0] data, output bit [1:0] response, output bit [15:0] read_data);
      bit [7:0] reply[$];
      ring_exchange('{hop, {op, register}, data[7:0], data[15:8]}, reply);
      response  = reply[1][7:6];
      read_data = {reply[3], reply[2]};
      if (hop == 8'h00) begin
        if (reply[1][5:0] !== register)
          fail($sformatf("register %h answered as %h", register, reply[1][5:0]));
        if (response != DATA && read_data !== data)
          fail($sformatf("response %b to op %b on %h changed bytes 2 and 3 to %h", response, op, register, read_data));
      end
    endtask

    task automatic expect_access(input bit [1:0] op, input bit [5:0] register, input bit [15:0] data,
                                 input bit [1:0] expected, output bit [15:0] read_data);
      bit [1:0] response;
      ring_access(8'h00, op, register, data, response, read_data);
      if (response !== expected)
        fail($sformatf("op %b on register %h: response %b, expected %b", op, register, response, expected));
    endtask

    task automatic read_status(output bit [15:0] status);
      expect_access(OP_STATUS, REG_STATUS, 16'(idle_random.next()), DATA, status);
      if (status[15:7] !== '0)
        fail($sformatf("STATUS unused bits are %h", status[15:7]));
    endtask

    task automatic read_ring_register(input bit [5:0] register, output bit [15:0] value);
      expect_access(OP_READ, register, 16'(idle_random.next()), DATA, value);
    endtask

    task automatic wait_not_busy(output bit [15:0] status);
      int polls;
      polls = 0;
      read_status(status);
      while (status[BUSY] && polls < 40) begin
        read_status(status);
        polls++;
      end
      if (status[BUSY])
        fail("STATUS.busy stayed high");
    endtask

    // The ring refuses a core access while STATUS.busy is 1 or
    // STATUS.core_ready is 0, so firmware waits for both first.
    task automatic wait_access_allowed(output bit [15:0] status);
      int polls;
      polls = 0;
      read_status(status);
      while ((status[BUSY] || !status[CORE_READY]) && polls < 40) begin
        read_status(status);
        polls++;
      end
      if (status[BUSY] || !status[CORE_READY])
        fail($sformatf("STATUS %h allows no core access after %0d reads", status, polls + 1));
    endtask

    task automatic core_write(input bit [5:0] register, input bit [15:0] value);
      bit [15:0] status;
      bit [15:0] unused;
      wait_access_allowed(status);
      expect_access(OP_WRITE, register, value, ACCEPTED, unused);
      wait_not_busy(status);
    endtask

    task automatic core_read(input bit [5:0] register, output bit [15:0] value);
      bit [15:0] status;
      bit [15:0] unused;
      wait_access_allowed(status);
      expect_access(OP_READ, register, 16'(idle_random.next()), ACCEPTED, unused);
      wait_not_busy(status);
      if (!status[READBACK_VALID])
        fail("STATUS.readback_valid is low after a core read");
      read_ring_register(REG_READBACK, value);
    endtask

    task automatic expect_core_register(input bit [5:0] register, input bit [15:0] expected, input string what);
      bit [15:0] value;
      core_read(register, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, register, value, expected));
    endtask

    // EVENTS.queue_full_seen is known at the ports only where the queue
    // was surely full, or could not fill, since the last core reset. No
    // run that calls this clears the flag by a write.
    task automatic expect_events(input bit reset_seen, input string what);
      bit [15:0] value;
      bit        was_full;
      was_full = queue_was_full;
      core_read(REG_EVENTS, value);
      if (value[15:2] !== '0 || value[0] !== reset_seen || was_full && value[1] !== 1'b1
          || !queue_could_fill && value[1] !== 1'b0)
        fail($sformatf("%s: EVENTS reads %h, expected reset_seen %b with the queue %s", what, value, reset_seen,
                       was_full ? "full since the last core reset" :
                       queue_could_fill ? "perhaps full" : "never full"));
    endtask

    task automatic expect_events_write(input bit [15:0] data, input bit [15:0] expected_before,
                                       input bit [15:0] expected_after, input string what);
      bit [15:0] first;
      bit [15:0] second;
      core_read(REG_EVENTS, first);
      core_write(REG_EVENTS, data);
      core_read(REG_EVENTS, second);
      if (first !== expected_before || second !== expected_after)
        fail($sformatf("%s: EVENTS %h before and %h after writing %h, expected %h and %h", what, first, second,
                       data, expected_before, expected_after));
    endtask

    task automatic expect_status_bit(input int bit_index, input bit expected, input string what);
      bit [15:0] status;
      int        polls;
      polls = 0;
      read_status(status);
      while (status[bit_index] !== expected && polls < 20) begin
        read_status(status);
        polls++;
      end
      if (status[bit_index] !== expected)
        fail($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS %h)", what, bit_index,
                       status[bit_index], expected, status));
    endtask

    // core_ready stays 0 through a core reset and the 128 cycles of the
    // start-up sweep after it. A status frame begun at the release is
    // answered inside the sweep, and the time check keeps it there.
    task automatic expect_not_ready(input string what);
      bit [15:0] status;
      read_status(status);
      if (status[CORE_READY] !== 1'b0)
        fail($sformatf("%s: STATUS %h has core_ready set", what, status));
      if (rst_n === 1'b1 && $realtime - core_release_time > 100 * period_ns)
        fail($sformatf("%s: the STATUS read ended %0.1f ns after the release, too late for the sweep",
                       what, $realtime - core_release_time));
    endtask

    task automatic write_depth(input int value);
      core_write(REG_DEPTH, 16'(value));
      model.write_depth(value);
    endtask

    // =====================================================================
    // TIMESTEPS
    // =====================================================================

    // The model counts a timestep as it takes it, the slice when its row
    // is written. The two agree only once every accepted timestep has
    // finished, so these checks follow a drain or a frozen core.
    function automatic bit timesteps_match(bit [15:0] value, string what);
      if (value !== model.timesteps) begin
        fail($sformatf("TIMESTEPS %s: %0d, expected %0d", what, value, model.timesteps));
        return 0;
      end
      return 1;
    endfunction

    task automatic expect_timesteps(input string what);
      bit [15:0] value;
      int        errors_before;
      errors_before = errors;
      core_read(REG_TIMESTEPS, value);
      if (timesteps_match(value, what) && errors == errors_before)
        $display("TIMESTEPS %s %0d as expected", what, value);
    endtask

    task automatic clear_timesteps(input bit [15:0] value);
      core_write(REG_TIMESTEPS, value);
      model.write_timesteps();
    endtask

    task automatic send_single_chunks(input int count);
      bsd_chunk_builder builder;
      builder = new(data_random, model);
      repeat (count)
        builder.workload(1, 1);
      send(builder.beats);
    endtask

    // =====================================================================
    // Resets
    // =====================================================================

    task automatic core_reset_assert();
      rst_n = 1'b0;
      model.reset_core();
      send_queue.delete();
    endtask

    // Beats of the old stream may still transfer in the cycles before
    // m_axis_tvalid falls, and are compared. Whatever is left is lost.
    task automatic core_reset_release();
      rst_n = 1'b1;
      core_release_time = $realtime;
      model.beats.delete();
    endtask

    task automatic core_reset(input int cycles);
      core_reset_assert();
      repeat (cycles)
        @(posedge clk);
      @(negedge clk);
      #0.1;
      core_reset_release();
    endtask

    task automatic ring_reset(input int cycles);
      ring_rst_n = 1'b0;
      repeat (cycles)
        @(posedge ring_clk);
      @(negedge ring_clk);
      #0.1;
      ring_rst_n = 1'b1;
    endtask

    // The ring domain leaves reset three edges after the pin rises, so the
    // first byte that it can take arrives at the fourth.
    task automatic wait_ring_out_of_reset();
      while (ring_release_edges < 3)
        @(posedge ring_clk);
    endtask

    // The ring node's request is random until the ring reset has acted,
    // so rst_n rises only after ring_rst_n has been low for its minimum
    // length.
    task automatic power_on_reset();
      #1.0;
      fork
        ring_reset(RING_RESET_CYCLES);
        begin
          core_reset_assert();
          repeat (RING_RESET_CYCLES)
            @(posedge ring_clk);
          repeat (CORE_RESET_CYCLES)
            @(posedge clk);
          @(negedge clk);
          #0.1;
          core_reset_release();
        end
      join
      streams_on = 1;
      wait_ring_out_of_reset();
    endtask

    // =====================================================================
    // Stream helpers
    // =====================================================================

    task automatic send(input_beat_t beats[$]);
      foreach (beats[index])
        send_queue.push_back(beats[index]);
    endtask

    function automatic bit drained();
      return send_queue.size() == 0 && !presenting && model.beats.size() == 0 && !model.chunk_open;
    endfunction

    task automatic wait_drained(input int limit, input string what);
      int waited;
      waited = 0;
      while (!drained() && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!drained())
        fail($sformatf("%s: not drained after %0d cycles (%0d beats to send, %0d expected)",
                       what, limit, send_queue.size(), model.beats.size()));
      repeat (200)
        @(negedge clk);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count)
        @(negedge clk);
    endtask

    task automatic wait_sent(input int count, input int limit);
      int waited;
      waited = 0;
      while (beats_sent < count && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (beats_sent < count)
        fail($sformatf("only %0d of %0d beats were taken in %0d cycles", beats_sent, count, limit));
    endtask

    task automatic wait_taken(input int count, input int limit);
      int waited;
      waited = 0;
      while (beats_taken < count && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (beats_taken < count)
        fail($sformatf("only %0d of %0d base-call beats arrived in %0d cycles", beats_taken, count, limit));
    endtask

    task automatic expect_idle(input string what);
      expect_status_bit(CORE_IDLE, 1'b1, what);
      expect_status_bit(QUEUE_FULL, 1'b0, what);
    endtask

    function automatic int random_moves(bsd_random random, int count, ref int path[$]);
      for (int step = 0; step < count; step++)
        path.push_back(random.range(1, 4));
      return count;
    endfunction

    function automatic void add_stays(int count, ref int path[$]);
      repeat (count)
        path.push_back(0);
    endfunction

    // A chunk's output must depend on D, or a test of D proves nothing
    function automatic void expect_depth_matters(input_beat_t beats[$], int other_depth, string what);
      bsd_model shadow;
      bsd_model reference;
      bit       differs;
      shadow = new(beam_width);
      shadow.copy_from(model);
      shadow.beats.delete();
      shadow.write_depth(other_depth);
      reference = new(beam_width);
      reference.copy_from(model);
      reference.beats.delete();
      foreach (beats[index]) begin
        shadow.push(beats[index].data, beats[index].user, beats[index].last);
        reference.push(beats[index].data, beats[index].user, beats[index].last);
      end
      differs = shadow.beats.size() != reference.beats.size();
      foreach (reference.beats[index])
        if (index < shadow.beats.size() && shadow.beats[index] != reference.beats[index])
          differs = 1;
      if (!differs)
        fail($sformatf("%s: the test data gives the same output at D = %0d", what, other_depth));
    endfunction

    // =====================================================================
    // Test: sustained workload
    // =====================================================================

    task automatic test_workload();
      bsd_chunk_builder builder;
      real              per_timestep;
      int               first;
      int               last;

      builder = new(data_random, model);
      repeat (4)
        builder.basecaller(120, 1);
      send(builder.beats);
      wait_drained(80000, "workload");

      first = 300;
      last  = sent_cycle.size() - 1;
      per_timestep = real'(sent_cycle[last] - sent_cycle[first]) / real'(last - first);
      $display("FIGURE cycles_per_timestep %0.2f", per_timestep);
      $display("FIGURE beam_width %0d", beam_width);
      if (per_timestep > 2.5 * beam_width)
        fail($sformatf("the workload takes %0.2f cycles a timestep, above 2.5 W", per_timestep));
      $display("workload: %0d timesteps, %0d bases, %0d rows converged, %0d forced",
               model.steps_done, model.total_bases, model.total_converged_rows, model.total_forced_rows);
      if (model.total_converged_rows <= model.total_forced_rows)
        fail($sformatf("workload data converged on %0d rows and forced %0d", model.total_converged_rows,
                       model.total_forced_rows));
      expect_idle("after the workload");
      expect_timesteps("workload");
    endtask

    // =====================================================================
    // Test: random stalls on both streams
    // =====================================================================

    // Many short chunks, so that many beats meet the output stalls
    task automatic stalled_chunks(input string what);
      bsd_chunk_builder builder;
      int               total;

      builder = new(data_random, model);
      total = 0;
      while (total < 400) begin
        int length;
        length = data_random.chance(50) ? data_random.range(1, 3) : data_random.range(4, 60);
        builder.workload(length, 1);
        total += length;
      end
      shaping = 1;
      send(builder.beats);
      wait_drained(150000, what);
      shaping = 0;
      valid_percent = 100;
      ready_percent = 100;
    endtask

    // The slice requests a row a fixed number of cycles after the first
    // beat reaches a starved queue. Bursts of one to four beats, each
    // after a pause long enough for every queued timestep, put the last
    // beat of some bursts in the cycle of a row request, and tvalid then
    // falls.
    task automatic starved_bursts();
      bsd_chunk_builder builder;
      input_beat_t      beats[$];
      int               length;
      int               corners;

      builder = new(data_random, model);
      builder.workload(80, 1);
      beats   = builder.beats;
      corners = read_corners;
      length  = 1;
      while (beats.size() > 0) begin
        for (int index = 0; index < length && beats.size() > 0; index++)
          send_queue.push_back(beats.pop_front());
        while (send_queue.size() > 0 || presenting)
          @(negedge clk);
        wait_cycles(length * 5 * beam_width / 2 + 40);
        length = length % 4 + 1;
      end
      wait_drained(20000, "starved bursts");
      $display("starved bursts: %0d beats taken in a row request and followed by a cycle without tvalid",
               read_corners - corners);
      if (read_corners == corners)
        fail("no burst put a beat in the cycle of a row request with tvalid low after it");
    endtask

    task automatic test_stalls();
      stalled_chunks("stalls");
      $display("stalls: %0d beats in, %0d beats out", beats_sent, beats_taken);
      expect_idle("after the stalls");

      // The second chunk of seed 4 gives other bases if the sorter drops
      // the fourth candidate of a group that lands below 26 entries. The
      // chunks of seed 1 do not show that.
      data_random = new(1000 + REPLAY_SEED);
      stalled_chunks($sformatf("stalls on the data of seed %0d", REPLAY_SEED));
      $display("stalls on the data of seed %0d: %0d beats in, %0d beats out", REPLAY_SEED, beats_sent, beats_taken);
      expect_idle($sformatf("after the stalls on the data of seed %0d", REPLAY_SEED));

      starved_bursts();
      expect_idle("after the starved bursts");
    endtask

    // =====================================================================
    // Test: back-to-back short chunks
    // =====================================================================

    // More than 512 fills, so that both bank sets wrap their epochs
    task automatic test_short_chunks();
      bsd_chunk_builder builder;
      int               total;

      builder = new(data_random, model);
      total = 0;
      while (total < 600) begin
        int length;
        length = data_random.chance(70) ? 1 : data_random.chance(70) ? 2 : data_random.range(3, 6);
        builder.workload(length, 1);
        total += length;
      end
      send(builder.beats);
      wait_drained(100000, "short chunks");
      $display("short chunks: %0d timesteps in %0d chunks", model.steps_done, model.chunks_done);
      if (chunks_taken != model.chunks_done)
        fail($sformatf("%0d chunks ended on the output, %0d expected", chunks_taken, model.chunks_done));
      expect_idle("after the short chunks");
    endtask

    // =====================================================================
    // Test: forced traceback from two lineages
    // =====================================================================

    task automatic test_forced(input bit stalls);
      bsd_chunk_builder builder;
      int               path[$];
      int               last_move;
      int               first;
      int               last;
      real              per_timestep;

      // Both runs draw the same data, whatever their seed
      data_random = new(4096 + beam_width);

      // Long chunk at D_MAX. A few flat timesteps and a clean path at the
      // end make the list converge.
      builder = new(data_random, model);
      builder.lineages(330, 1, 0);
      builder.flat(4, 0);
      builder.follow_best();
      void'(random_moves(data_random, 36, path));
      last_move = path.pop_back();
      builder.clean_path(path, 0);

      // A wider list can keep a second lineage past the clean path, so
      // basecaller timesteps follow until the list has converged.
      for (int attempt = 0; attempt < 40 && builder.trial.converged_rows == 0; attempt++)
        builder.basecaller(5, 0);
      path = '{last_move};
      builder.clean_path(path, 1);
      $display("forced chunk 1: %0d bases, %0d rows forced, %0d converged, %0d retries",
               builder.trial.last_chunk_bases, builder.trial.last_forced_rows,
               builder.trial.last_converged_rows, builder.lineage_retries);
      if (builder.lineage_failures != 0 || builder.trial.last_forced_rows < 200
          || builder.trial.last_converged_rows == 0)
        fail("forced chunk 1 data does not force rows and then converge");
      expect_depth_matters(builder.beats, depth_max - 1, "forced chunk 1");

      // Sparse beats at first, so that the stalled run starts with an
      // empty queue and takes other timing than the full queue of the
      // first run
      shaping = stalls;
      if (stalls) begin
        valid_percent = 2;
        ready_percent = 50;
      end
      send(builder.beats);
      if (!stalls) begin
        wait_sent(360, 60000);
        first = 280;
        last  = 359;
        per_timestep = real'(sent_cycle[last] - sent_cycle[first]) / real'(last - first);
        $display("FIGURE forced_cycles_per_timestep %0.2f", per_timestep);
        if (per_timestep > 2.5 * beam_width)
          fail($sformatf("forced traceback at D = %0d takes %0.2f cycles a timestep, above 2.5 W",
                         depth_max, per_timestep));
      end
      wait_drained(150000, "forced chunk 1");

      // Short lags
      write_depth(3);
      builder = new(data_random, model);
      builder.lineages(120, 1, 1);
      if (builder.lineage_failures != 0 || builder.trial.last_forced_rows < 100)
        fail("forced chunk 2 data does not force rows");
      expect_depth_matters(builder.beats, 4, "forced chunk 2");
      send(builder.beats);
      wait_drained(60000, "forced chunk 2");

      write_depth(1);
      builder = new(data_random, model);
      builder.lineages(60, 1, 1);
      if (builder.lineage_failures != 0 || builder.trial.last_forced_rows < 50)
        fail("forced chunk 3 data does not force rows");
      send(builder.beats);
      wait_drained(40000, "forced chunk 3");

      shaping = 0;
      valid_percent = 100;
      ready_percent = 100;
      $display("forced: output signature %h over %0d beats", signature, beats_taken);
      expect_idle("after forced traceback");
    endtask

    // =====================================================================
    // Test: full posterior queue
    // =====================================================================

    task automatic test_queue_full();
      bsd_chunk_builder builder;
      int               path[$];
      bit [15:0]        status;
      int               waited;
      bit [15:0]        held;
      bit [15:0]        value;
      int               sent;

      builder = new(data_random, model);
      void'(random_moves(data_random, 520, path));
      builder.clean_path(path, 1);
      ready_held_low = 1;
      send(builder.beats);

      waited = 0;
      while (stalled_cycles < 2000 && waited < 80000) begin
        @(negedge clk);
        waited++;
      end
      if (stalled_cycles < 2000)
        fail("the posterior stream never stalled with m_axis_tready low");
      if (beats_sent < 256)
        fail($sformatf("the queue stalled after %0d beats", beats_sent));
      read_status(status);
      if (!status[QUEUE_FULL] || status[CORE_IDLE])
        fail($sformatf("STATUS %h with the queue full", status));
      if (m_axis_tvalid !== 1'b1)
        fail("no base-call beat waits while the queue is full");
      if (status[QUEUE_FULL_SEEN] !== 1'b1)
        fail($sformatf("STATUS %h with the queue full has queue_full_seen clear", status));
      $display("queue full: %0d beats taken before the stall", beats_sent);
      expect_core_register(REG_EVENTS, 16'h3, "EVENTS with the queue full");
      expect_events_write(16'h2, 16'h3, 16'h3, "clearing write with the queue full");

      // Clearing write with the queue full
      // m_axis_tready is held low and no beat has been taken for 2000
      // cycles, so the traceback has stopped and no timestep can finish
      // until the output runs again. Equal reads on both sides of the write, and
      // no beat taken meanwhile, confirm that the count stood still. The
      // timesteps still queued are then counted after the write, exactly.
      sent = beats_sent;
      core_read(REG_TIMESTEPS, held);
      wait_cycles(200);
      core_read(REG_TIMESTEPS, value);
      if (value !== held)
        fail($sformatf("TIMESTEPS moved from %0d to %0d with the queue full", held, value));
      clear_timesteps(16'(idle_random.next()));
      core_read(REG_TIMESTEPS, value);
      if (value !== 16'h0)
        fail($sformatf("TIMESTEPS %0d after a clearing write with the queue full", value));
      wait_cycles(200);
      core_read(REG_TIMESTEPS, value);
      if (value !== 16'h0)
        fail($sformatf("TIMESTEPS %0d with the queue full, 200 cycles after a clearing write", value));
      if (beats_sent != sent)
        fail("the posterior queue took a beat while TIMESTEPS was cleared");

      // The 256 rows of the full queue have not started. Besides them at
      // most one timestep waits in the score register and one is in progress.
      if (held > sent - 256 || held < sent - 258)
        fail($sformatf("TIMESTEPS %0d with the queue full after %0d beats, expected %0d to %0d",
                       held, sent, sent - 258, sent - 256));
      $display("queue full: TIMESTEPS %0d before the clear, %0d beats sent", held, beats_sent);
      model.timesteps = 16'(sent) - held;

      ready_held_low = 0;
      wait_drained(80000, "queue full");
      expect_idle("after the full queue");
      expect_timesteps("after a clearing write with the queue full");
      queue_full_seen_events();
    endtask

    // =====================================================================
    // EVENTS.queue_full_seen
    // =====================================================================

    task automatic queue_full_seen_events();
      bsd_chunk_builder builder;
      input_beat_t      beats[$];
      int               path[$];
      bit [15:0]        status;
      bit [15:0]        first;
      bit [15:0]        value;
      bit [7:0]         reply[$];
      int               full_end;
      int               offset;

      // Held after the drain, and left by a write of bit 0
      expect_status_bit(QUEUE_FULL_SEEN, 1'b1, "after the full queue drained");
      expect_events_write(16'h1, 16'h3, 16'h2, "reset_seen cleared after the full queue");
      expect_status_bit(RESET_SEEN, 1'b0, "after clearing reset_seen");
      read_status(status);
      if (status[QUEUE_FULL_SEEN] !== 1'b1)
        fail($sformatf("STATUS %h after clearing reset_seen has queue_full_seen clear", status));

      // Other core registers written with bit 1 set
      write_depth(depth_max - 1);
      clear_timesteps(16'hFFFF);
      write_depth(depth_max);
      expect_core_register(REG_EVENTS, 16'h2, "EVENTS after writes of DEPTH and TIMESTEPS");

      // A ring reset clears the STATUS copy, which then follows EVENTS
      // again. The STATUS frame waits behind two idle bytes, so that its
      // byte 1 is taken at the fifth ring edge after the release, before
      // the synchronizers have followed. core_ready confirms that timing.
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES)
        @(posedge ring_clk);
      @(negedge ring_clk);
      #0.1;
      ring_rst_n = 1'b1;
      ring_sequence('{frame_byte(8'h00, 0, 0), frame_byte(8'h00, 0, 0), frame_byte(8'h00),
                      frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00)}, reply);
      first = {reply[3], reply[2]};
      if (reply[1] !== {DATA, REG_STATUS} || first[CORE_READY] !== 1'b0)
        fail($sformatf("the first STATUS frame after a ring reset answered %p, after the synchronizers", reply));
      read_status(status);
      if (first[QUEUE_FULL_SEEN] !== 1'b0 || status[QUEUE_FULL_SEEN] !== 1'b1)
        fail($sformatf("STATUS %h in the first frame after a ring reset and %h after it, %s", first, status,
                       "expected queue_full_seen 0 and 1"));
      expect_events_write(16'h2, 16'h2, 16'h0, "clearing write after a ring reset");
      expect_status_bit(QUEUE_FULL_SEEN, 1'b0, "after clearing queue_full_seen");

      // The same chunk after each core reset leaves the queue full with no
      // beat waiting, and the first row read afterwards frees a place in
      // the same cycle each time. The core clock is held while a clearing
      // write crosses, so that it is performed in the last full cycle,
      // where the flag must stay set, or in the cycle after it.
      builder = new(data_random, model);
      void'(random_moves(data_random, QUEUE_ROWS + 12, path));
      builder.clean_path(path, 1);
      beats = builder.beats;

      full_queue_attempt(beats, 16'h0, -1, 0.0, full_end, status);
      $display("queue_full_seen: the queue stops being full %0d cycles after the first beat", full_end);
      expect_core_register(REG_EVENTS, 16'h3, "EVENTS after the queue filled");
      expect_status_bit(QUEUE_FULL_SEEN, 1'b1, "after the queue filled");

      // Clearing write in the last full cycle
      full_queue_attempt(beats, 16'h3, full_end - 3, 35.01, offset, status);
      if (offset != full_end)
        fail($sformatf("the queue stopped being full %0d cycles after the first beat, first %0d", offset, full_end));
      expect_core_register(REG_EVENTS, 16'h3, "EVENTS after a clearing write in the last full cycle");

      // Clearing write with the queue no longer full. The core clock is
      // released early in the frame, so that the STATUS frame behind it
      // reads bit 6 two ring cycles after the clear, when it must follow.
      read_status(first);
      @(negedge clk);
      core_clock_held = 1;
      held_events_write(16'h2, 35.01, status);
      if (first[QUEUE_FULL_SEEN] !== 1'b1 || status[QUEUE_FULL_SEEN] !== 1'b0)
        fail($sformatf("STATUS %h before a clearing write and %h two ring cycles after it, %s", first, status,
                       "expected queue_full_seen 1 and 0"));
      expect_core_register(REG_EVENTS, 16'h1, "EVENTS after a clearing write with the queue not full");

      // Clearing write in the cycle after the last full one. The clock is
      // released a ring cycle later than above, so that bit 6 is read one
      // ring cycle after the clear, before it can follow.
      full_queue_attempt(beats, 16'h1, full_end - 2, 45.01, offset, status);
      if (offset != full_end)
        fail($sformatf("the queue stopped being full %0d cycles after the first beat, first %0d", offset, full_end));
      core_read(REG_EVENTS, value);
      if (status[QUEUE_FULL_SEEN] !== 1'b1 || value !== 16'h1)
        fail($sformatf("STATUS %h one ring cycle after a clearing write %s, then EVENTS %h, %s", status,
                       "in the cycle after the last full one", value, "expected queue_full_seen 1 and EVENTS 0001"));
      $display("queue_full_seen: clearing writes in the last full cycle and the next one as expected");

      core_reset(CORE_RESET_CYCLES);
      expect_idle("after the queue_full_seen writes");
    endtask

    // Runs the chunk after a core reset, and returns the cycle, counted
    // from the first beat, at which the queue stops being full with no beat
    // left to send. Unless hold_offset is negative, a write of EVENTS with
    // bit 1 is performed at edge hold_offset + 3 from the first beat, and
    // the STATUS that follows it is returned.
    task automatic full_queue_attempt(input input_beat_t beats[$], input bit [15:0] events_before,
                                      input int hold_offset, input real release_ns,
                                      output int full_end, output bit [15:0] status);
      longint    first_edge;
      bit [15:0] earlier;
      bit [15:0] later;

      status = '0;

      // A core reset clears the flag
      core_read(REG_EVENTS, earlier);
      core_reset(CORE_RESET_CYCLES);
      first_edge = cycle + 600;
      core_read(REG_EVENTS, later);
      if (earlier !== events_before || later !== 16'h1)
        fail($sformatf("EVENTS %h before a core reset and %h after it, expected %h and 0001", earlier, later,
                       events_before));
      if (cycle >= first_edge)
        fail("EVENTS read after the core reset took too long");
      while (cycle < first_edge)
        @(negedge clk);

      send(beats);
      while (send_queue.size() > 0 || presenting)
        @(negedge clk);
      full_end_edge = -1;
      if (hold_offset >= 0) begin
        if (cycle >= first_edge + hold_offset)
          fail($sformatf("the last beat was taken %0d cycles after the first, too late for the write",
                         cycle - first_edge));
        while (cycle < first_edge + hold_offset)
          @(negedge clk);
        core_clock_held = 1;
        held_events_write(16'h2, release_ns, status);
      end
      while (full_end_edge < 0 && cycle < first_edge + 2000)
        @(negedge clk);
      if (full_end_edge < 0)
        fail("the queue was not full after the last beat");
      full_end = int'(full_end_edge - first_edge);
      wait_cycles(20);
    endtask

    // Called with clk held. The request of the write crosses in the
    // third clk cycle after the release, which comes release_ns after byte
    // 0 is driven (byte 3 is taken at 35 ns). The STATUS frame behind it
    // takes byte 1 at 65 ns.
    task automatic held_events_write(input bit [15:0] data, input real release_ns, output bit [15:0] status);
      bit [7:0] reply[$];
      int       starts;

      starts = frame_starts;
      fork
        ring_sequence('{frame_byte(8'h00), frame_byte({OP_WRITE, REG_EVENTS}), frame_byte(data[7:0]),
                        frame_byte(data[15:8]), frame_byte(8'h5A, 0),
                        frame_byte(8'h00), frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00)},
                      reply);
        begin
          #0.01;
          while (frame_starts == starts) begin
            @(negedge ring_clk);
            #0.01;
          end
          #(frame_start_time + release_ns - $realtime);
          core_clock_held = 0;
        end
      join
      if (reply[1][7:6] !== ACCEPTED || reply[6][7:6] !== DATA)
        fail($sformatf("EVENTS write with clk held and a STATUS frame answered %p", reply));
      status = {reply[8], reply[7]};
    endtask

    // =====================================================================
    // Test: ring configuration and status
    // =====================================================================

    task automatic test_ring();
      bit [15:0]        wide_depths[$] = '{16'h0080, 16'h0100, 16'h0105, 16'h8000, 16'hFF05, 16'hFFFF};
      bit [7:0]         tail_frame[$] = '{8'h00, {OP_WRITE, REG_DEPTH}, 8'd21, 8'h00};
      bit [7:0]         long_frame[$];
      bit [15:0]        status;
      bit [15:0]        value;
      bit [1:0]         response;
      bit [7:0]         reply[$];
      bit [7:0]         hops[4];
      bsd_chunk_builder builder;

      // Status after reset
      expect_status_bit(CORE_READY, 1'b1, "after reset");
      read_status(status);
      if (status[BUSY] || status[READBACK_VALID] || !status[CORE_IDLE] || status[QUEUE_FULL] || !status[RESET_SEEN])
        fail($sformatf("STATUS %h after reset", status));
      read_ring_register(REG_READBACK, value);
      if (value !== 16'h0)
        fail($sformatf("READBACK %h after reset", value));

      // Core registers at reset
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH at reset");
      expect_status_bit(READBACK_VALID, 1'b1, "after a core read");
      expect_core_register(REG_EVENTS, 16'h1, "EVENTS at reset");
      expect_timesteps("at reset");

      // Clear reset_seen
      core_write(REG_EVENTS, 16'h1);
      expect_status_bit(READBACK_VALID, 1'b0, "after a core write");
      expect_core_register(REG_EVENTS, 16'h0, "EVENTS after clearing");
      expect_status_bit(RESET_SEEN, 1'b0, "after clearing reset_seen");
      core_write(REG_EVENTS, 16'h0);
      expect_core_register(REG_EVENTS, 16'h0, "EVENTS after writing 0");

      // DEPTH clamps to 1 to D_MAX
      write_depth(0);
      expect_core_register(REG_DEPTH, 16'h1, "DEPTH written 0");
      write_depth(depth_max + 1);
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH written D_MAX + 1");
      write_depth(5);
      expect_core_register(REG_DEPTH, 16'h5, "DEPTH written 5");
      write_depth(127);
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH written 127");
      write_depth(1);
      expect_core_register(REG_DEPTH, 16'h1, "DEPTH written 1");
      write_depth(depth_max);
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH written D_MAX");

      // The whole 16-bit value is clamped
      foreach (wide_depths[index]) begin
        write_depth(1);
        write_depth(int'(wide_depths[index]));
        expect_core_register(REG_DEPTH, 16'(depth_max), $sformatf("DEPTH written %h", wide_depths[index]));
      end
      write_depth(2);
      expect_core_register(REG_DEPTH, 16'h2, "DEPTH written 2 after the wide values");
      write_depth(depth_max);

      // Errors
      expect_access(OP_READ,  6'h03, 16'h1234, ERROR, value);
      expect_access(OP_READ,  6'h13, 16'h5678, ERROR, value);
      expect_access(OP_READ,  6'h3F, 16'h9ABC, ERROR, value);
      expect_access(OP_WRITE, REG_STATUS,   16'h0001, ERROR, value);
      expect_access(OP_WRITE, REG_READBACK, 16'h00FF, ERROR, value);
      expect_access(OP_WRITE, REG_IDENT,    16'h0000, ERROR, value);
      expect_access(OP_WRITE, 6'h20,        16'h0003, ERROR, value);
      expect_access(OP_NONE,  REG_DEPTH,    16'h0004, ERROR, value);
      expect_access(OP_NONE,  REG_IDENT,    16'h0005, ERROR, value);
      expect_access(OP_STATUS, 6'h15, 16'hFFFF, DATA, value);
      if (value[15:7] !== '0 || value[BUSY])
        fail($sformatf("STATUS %h through register 15", value));
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after the error frames");

      // A second core access while one is in progress is refused
      ring_sequence('{frame_byte(8'h00), frame_byte({OP_WRITE, REG_DEPTH}), frame_byte(8'd7), frame_byte(8'd0),
                      frame_byte(8'h5A, 0),
                      frame_byte(8'h00), frame_byte({OP_WRITE, REG_DEPTH}), frame_byte(8'd9), frame_byte(8'd0)},
                    reply);
      if (reply[1][7:6] !== ACCEPTED || reply[6][7:6] !== REFUSED)
        fail($sformatf("back-to-back core writes answered %p", reply));
      if (reply[4] !== 8'h5A)
        fail("idle byte between frames changed");
      model.write_depth(7);
      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after a refused write");
      ring_sequence('{frame_byte(8'h00), frame_byte({OP_READ, REG_EVENTS}), frame_byte(8'h00), frame_byte(8'h00),
                      frame_byte(8'h00, 0),
                      frame_byte(8'h00), frame_byte({OP_READ, REG_DEPTH}), frame_byte(8'h00), frame_byte(8'h00)},
                    reply);
      if (reply[1][7:6] !== ACCEPTED || reply[6][7:6] !== REFUSED)
        fail($sformatf("back-to-back core reads answered %p", reply));
      wait_not_busy(status);
      read_ring_register(REG_READBACK, value);
      if (value !== 16'h0)
        fail($sformatf("READBACK %h after reading EVENTS, expected 0", value));

      // Frames for other nodes pass with the hop count decremented
      hops = '{8'h01, 8'h02, 8'h80, 8'hFF};
      foreach (hops[index]) begin
        ring_access(hops[index], OP_WRITE, REG_DEPTH, 16'd2, response, value);
        if (response !== OP_WRITE || value !== 16'd2)
          fail($sformatf("frame for hop %h changed", hops[index]));
      end
      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after frames for other nodes");

      // A frame cut short leaves the node as far as it got and has no
      // effect. Extra bytes pass unchanged.
      ring_exchange('{8'h00, {OP_WRITE, REG_DEPTH}, 8'd11}, reply);
      if (reply[0] !== 8'hFF || reply[1] !== {ACCEPTED, REG_DEPTH} || reply[2] !== 8'd11)
        fail($sformatf("write frame of three bytes left as %p", reply));
      read_status(status);
      if (status[BUSY])
        fail($sformatf("STATUS %h after a write frame of three bytes", status));
      ring_exchange('{8'h00, {OP_READ, REG_DEPTH}}, reply);
      if (reply[0] !== 8'hFF || reply[1] !== {ACCEPTED, REG_DEPTH})
        fail($sformatf("read frame of two bytes left as %p", reply));
      ring_exchange('{8'h00, {OP_READ, REG_IDENT}, 8'h5C}, reply);
      if (reply[0] !== 8'hFF || reply[1] !== {DATA, REG_IDENT} || reply[2] !== 8'(depth_max))
        fail($sformatf("IDENT frame of three bytes left as %p", reply));
      ring_exchange('{8'h00}, reply);
      if (reply[0] !== 8'hFF)
        fail($sformatf("frame of one byte left as %p", reply));
      ring_sequence('{frame_byte(8'h00), frame_byte({OP_WRITE, REG_DEPTH}), frame_byte(8'd13), frame_byte(8'h00, 0),
                      frame_byte(8'h00), frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'hA5), frame_byte(8'h5A)},
                    reply);
      if (reply[1] !== {ACCEPTED, REG_DEPTH} || reply[5] !== {DATA, REG_STATUS} || reply[6][BUSY] !== 1'b0)
        fail($sformatf("write frame of three bytes and a status frame left as %p", reply));
      read_status(status);
      if (status[BUSY] || !status[READBACK_VALID])
        fail($sformatf("STATUS %h after frames cut short", status));
      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after frames cut short");
      ring_exchange('{8'h00, {OP_READ, REG_IDENT}, 8'h00, 8'h00, 8'hC3, 8'h3C}, reply);
      if (reply[1][7:6] !== DATA || {reply[3], reply[2]} !== {8'(beam_width), 8'(depth_max)})
        fail($sformatf("IDENT read in a long frame answered %p", reply));

      // Bytes after the fourth never start a frame, however many follow
      long_frame = '{8'h00, {OP_STATUS, REG_STATUS}, 8'h00, 8'h00};
      repeat (3)
        foreach (tail_frame[index])
          long_frame.push_back(tail_frame[index]);
      ring_exchange(long_frame, reply);
      for (int index = 4; index < long_frame.size(); index++)
        if (reply[index] !== long_frame[index])
          fail($sformatf("byte %0d of a long frame, %h, left as %h", index, long_frame[index], reply[index]));
      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after a long frame");

      // Status while the core works and while a beat waits
      builder = new(data_random, model);
      builder.workload(60, 1);
      ready_held_low = 1;
      send(builder.beats);
      wait_cycles(3000);
      read_status(status);
      if (status[CORE_IDLE])
        fail($sformatf("STATUS %h with a chunk waiting on the output", status));
      ready_held_low = 0;
      wait_drained(20000, "ring chunk");
      expect_idle("after the ring chunk");

      // TIMESTEPS counts the chunk, and a write of any value clears it
      // without touching DEPTH
      expect_timesteps("after the ring chunk");
      clear_timesteps(16'hFFFF);
      expect_timesteps("after writing FFFF");
      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after a TIMESTEPS write");
      send_single_chunks(3);
      wait_drained(5000, "TIMESTEPS chunks");
      expect_timesteps("after three timesteps");
      expect_timesteps("read a second time");
      clear_timesteps(16'h0000);
      expect_timesteps("after writing 0");
      clear_against_handover();
    endtask

    // A clearing write meets the handover of a chunk of one timestep. The
    // beat is sent one cycle earlier each time, so that its handover moves
    // across the cycle in which the write is performed. The count before
    // the write is at least 1, so a handover that overrode the write would
    // leave 2 or more. Otherwise the ports give 0 (handover in the write's
    // cycle or before it) or 1 (after it), and 1 must turn to 0 for good.
    task automatic clear_against_handover();
      bsd_chunk_builder builder;
      bit [15:0]        value;
      int               lead;
      int               counted;
      int               cleared;
      int               starts;

      counted = 0;
      cleared = 0;
      for (lead = 40; lead >= 0 && cleared < 3; lead--) begin
        if (model.timesteps == 0) begin
          send_single_chunks(1);
          wait_drained(5000, "chunk before a clearing write");
        end
        builder = new(data_random, model);
        builder.workload(1, 1);

        // Byte 0 leaves at the next falling ring edge, 8 cycles from here.
        // The core performs the write about 31 cycles later, so a beat
        // sent 40 cycles from here always finishes after it.
        @(negedge ring_clk);
        #0.01;
        starts = frame_starts;
        ring_send.push_back(frame_byte(8'h00, 1, 0));
        ring_send.push_back(frame_byte({OP_WRITE, REG_TIMESTEPS}, 1, 0));
        ring_send.push_back(frame_byte(8'(idle_random.next()), 1, 0));
        ring_send.push_back(frame_byte(8'(idle_random.next()), 1, 0));
        ring_send.push_back(frame_byte(8'h00, 0, 0));
        wait_cycles(lead);
        send(builder.beats);
        wait_drained(5000, "chunk against a clearing write");
        if (frame_starts == starts)
          fail("the clearing write frame was not sent");

        core_read(REG_TIMESTEPS, value);
        if (value > 1 || value == 1 && cleared > 0)
          fail($sformatf("TIMESTEPS %0d after a clearing write %0d cycles ahead of a timestep", value, lead));
        if (value == 1)
          counted++;
        else
          cleared++;
        model.timesteps = value;
      end
      if (counted == 0 || cleared < 3)
        fail($sformatf("the handover never crossed the clearing write (%0d counted, %0d cleared)", counted, cleared));
      else
        $display("TIMESTEPS after clearing writes against a handover, %0d counted then %0d cleared, as expected",
                 counted, cleared);
    endtask

    // =====================================================================
    // Test: core reset
    // =====================================================================

    task automatic test_reset_core();
      bsd_chunk_builder builder;
      bit [15:0]        status;
      bit [15:0]        value;
      bit [15:0]        held;
      int               waited;

      write_depth(9);
      core_write(REG_EVENTS, 16'h1);

      // Mid-traffic, outputs stalling at random
      builder = new(data_random, model);
      repeat (3)
        builder.workload(70, 1);
      ready_percent = 70;
      send(builder.beats);
      wait_sent(100, 20000);
      wait_taken(3, 20000);
      wait_cycles(data_random.range(0, 40));
      #(data_random.range(1, 9) * 0.1);
      core_reset_assert();
      builder = new(data_random, model);
      builder.workload(60, 1);
      builder.workload(1, 1);
      builder.workload(40, 1);
      send(builder.beats);
      repeat (CORE_RESET_CYCLES)
        @(posedge clk);
      @(negedge clk);
      #0.1;
      core_reset_release();
      wait_drained(40000, "after a core reset in mid-traffic");
      ready_percent = 100;
      expect_status_bit(RESET_SEEN, 1'b1, "after a core reset");
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after a core reset");
      expect_core_register(REG_EVENTS, 16'h1, "EVENTS after a core reset");

      // The reset fell after base-call beats had left, so the count that
      // it cleared was above 0. Only the timesteps sent after it count.
      expect_timesteps("after a core reset in mid-count");

      // With a beat waiting on the output
      builder = new(data_random, model);
      builder.workload(50, 1);
      ready_held_low = 1;
      send(builder.beats);
      waited = valid_cycles;
      while (valid_cycles < waited + 50 && cycle < 400000)
        @(negedge clk);
      core_reset_assert();
      ready_held_low = 0;
      builder = new(data_random, model);
      builder.workload(30, 1);
      send(builder.beats);
      repeat (CORE_RESET_CYCLES)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      wait_drained(20000, "after a core reset with a beat waiting");

      // A request pending through a long core reset is answered but not performed
      core_write(REG_EVENTS, 16'h1);
      write_depth(12);
      core_read(REG_DEPTH, value);
      core_reset_assert();
      expect_access(OP_WRITE, REG_EVENTS, 16'h1, ACCEPTED, value);
      wait_cycles(200);
      expect_not_ready("in a long core reset");
      core_reset_release();
      expect_not_ready("after a core reset");
      expect_status_bit(CORE_READY, 1'b1, "after the start-up sweep");
      expect_status_bit(RESET_SEEN, 1'b1, "EVENTS cleared across a core reset");
      expect_core_register(REG_EVENTS, 16'h1, "EVENTS cleared across a core reset");

      core_reset_assert();
      expect_access(OP_WRITE, REG_DEPTH, 16'd5, ACCEPTED, value);
      wait_cycles(200);
      core_reset_release();
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH written across a core reset");

      // A read that the reset cancels leaves READBACK as it was, with
      // readback_valid 0. DEPTH reads D_MAX after the reset, so READBACK
      // first takes another value.
      write_depth(23);
      expect_core_register(REG_DEPTH, 16'd23, "DEPTH before a read across a core reset");
      core_reset_assert();
      expect_access(OP_READ, REG_DEPTH, 16'h0, ACCEPTED, value);
      wait_cycles(200);
      core_reset_release();
      wait_not_busy(status);
      if (status[READBACK_VALID])
        fail("readback_valid high after a read across a core reset");
      read_ring_register(REG_READBACK, value);
      if (value !== 16'd23)
        fail($sformatf("read across a core reset left READBACK %h, expected 0017", value));

      // The stream restarts at once
      builder = new(data_random, model);
      builder.workload(40, 1);
      send(builder.beats);
      wait_drained(20000, "after the pending requests");
      expect_idle("after the core resets");

      // A TIMESTEPS read pending through a core reset leaves READBACK as it
      // was, and never gives the count
      read_ring_register(REG_READBACK, held);
      core_reset_assert();
      expect_access(OP_READ, REG_TIMESTEPS, 16'h0, ACCEPTED, value);
      wait_cycles(200);
      core_reset_release();
      wait_not_busy(status);
      read_ring_register(REG_READBACK, value);
      if (status[READBACK_VALID] || value !== held)
        fail($sformatf("TIMESTEPS read across a core reset: readback_valid %b, READBACK %h, expected 0 and %h",
                       status[READBACK_VALID], value, held));
      else
        $display("TIMESTEPS read across a core reset left READBACK at %h as expected", value);
      expect_timesteps("after a read across a core reset");

      refused_while_not_ready();
    endtask

    // =====================================================================
    // Core accesses while STATUS.core_ready is 0
    // =====================================================================

    // STATUS, the access and STATUS again go out in one sequence. Both
    // STATUS reads show core_ready 0, so the access met it too. It must be
    // refused and leave busy, readback_valid and READBACK as they were.
    task automatic expect_refused_not_ready(input bit [1:0] op, input bit [5:0] register, input bit [15:0] data,
                                            input bit [15:0] readback, input string what);
      bit [7:0]  reply[$];
      bit [15:0] first;
      bit [15:0] second;
      bit [15:0] value;

      ring_sequence('{frame_byte(8'h00), frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00),
                      frame_byte(8'h00, 0, 0),
                      frame_byte(8'h00), frame_byte({op, register}), frame_byte(data[7:0]), frame_byte(data[15:8]),
                      frame_byte(8'h00, 0, 0),
                      frame_byte(8'h00), frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00)},
                    reply);
      first  = {reply[3], reply[2]};
      second = {reply[11], reply[10]};
      if (first[CORE_READY] !== 1'b0 || second[CORE_READY] !== 1'b0)
        fail($sformatf("%s: STATUS %h and %h around op %b on register %h, expected core_ready 0 in both",
                       what, first, second, op, register));
      else if (reply[5] !== {REFUSED, register} || {reply[7], reply[6]} !== data)
        fail($sformatf("%s: op %b on register %h with STATUS.core_ready 0 answered %h %h %h, expected %h %h %h",
                       what, op, register, reply[5], reply[6], reply[7], {REFUSED, register}, data[7:0], data[15:8]));
      if (second[BUSY] !== 1'b0 || second[READBACK_VALID] !== first[READBACK_VALID])
        fail($sformatf("%s: STATUS %h before and %h after a refused op %b on register %h", what, first, second,
                       op, register));
      read_ring_register(REG_READBACK, value);
      if (value !== readback)
        fail($sformatf("%s: READBACK %h after a refused op %b on register %h, expected %h", what, value, op,
                       register, readback));
    endtask

    // In a long core reset, then at the start of the sweep after it
    task automatic refused_while_not_ready();
      bit [15:0] readback;

      write_depth(12);
      core_read(REG_DEPTH, readback);
      core_reset_assert();
      wait_cycles(40);
      expect_refused_not_ready(OP_WRITE, REG_EVENTS,    16'h0001, readback, "in a core reset");
      expect_refused_not_ready(OP_WRITE, REG_DEPTH,     16'd5,    readback, "in a core reset");
      expect_refused_not_ready(OP_WRITE, REG_TIMESTEPS, 16'h0000, readback, "in a core reset");
      expect_refused_not_ready(OP_READ,  REG_DEPTH,     16'h1357, readback, "in a core reset");
      expect_refused_not_ready(OP_READ,  REG_EVENTS,    16'h2468, readback, "in a core reset");
      expect_refused_not_ready(OP_READ,  REG_TIMESTEPS, 16'h9BDF, readback, "in a core reset");
      core_reset_release();
      expect_refused_not_ready(OP_WRITE, REG_EVENTS, 16'h0001, readback, "in the start-up sweep");
      expect_core_register(REG_EVENTS, 16'h1, "EVENTS after refused writes");
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after refused writes");

      write_depth(17);
      core_read(REG_DEPTH, readback);
      core_reset(CORE_RESET_CYCLES);
      expect_refused_not_ready(OP_WRITE, REG_DEPTH, 16'd5, readback, "in the start-up sweep");
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after a write refused in the sweep");

      write_depth(19);
      core_read(REG_DEPTH, readback);
      core_reset(CORE_RESET_CYCLES);
      expect_refused_not_ready(OP_READ, REG_DEPTH, 16'h0, readback, "in the start-up sweep");
      send_single_chunks(1);
      wait_drained(5000, "chunk after the refused accesses");
      expect_timesteps("after refused accesses");
      $display("core accesses with STATUS.core_ready 0 refused as expected");
    endtask

    // =====================================================================
    // Test: ring reset
    // =====================================================================

    task automatic test_reset_ring();
      bsd_chunk_builder builder;
      bit [15:0]        status;
      bit [15:0]        value;
      bit [7:0]         reply[$];

      write_depth(9);
      core_write(REG_EVENTS, 16'h1);
      core_read(REG_DEPTH, value);

      builder = new(data_random, model);
      repeat (4)
        builder.workload(80, 1);
      ready_percent = 80;
      send(builder.beats);
      wait_sent(100, 20000);

      // Reset in the middle of a status frame
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte({OP_STATUS, REG_STATUS}, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 0, 0));
      repeat (2)
        @(negedge ring_clk);
      #1.7;
      ring_reset(RING_RESET_CYCLES);
      wait_ring_out_of_reset();
      ring_exchange('{8'h00, {OP_READ, REG_IDENT}, 8'h00, 8'h00}, reply);
      if (reply[1][7:6] !== DATA || {reply[3], reply[2]} !== {8'(beam_width), 8'(depth_max)})
        fail($sformatf("first frame after a ring reset answered %p", reply));

      read_status(status);
      if (status[READBACK_VALID] || status[BUSY] || status[RESET_SEEN])
        fail($sformatf("STATUS %h after a ring reset", status));
      read_ring_register(REG_READBACK, value);
      if (value !== 16'h0)
        fail($sformatf("READBACK %h after a ring reset", value));
      expect_core_register(REG_DEPTH, 16'd9, "DEPTH after a ring reset");

      // A second reset with nothing in flight
      wait_cycles(500);
      ring_reset(RING_RESET_CYCLES);
      wait_ring_out_of_reset();
      expect_events(1'b0, "EVENTS after a ring reset");

      wait_drained(60000, "ring reset in mid-traffic");
      ready_percent = 100;
      if (model.chunks_done != 4)
        fail($sformatf("%0d chunks done across ring resets, expected 4", model.chunks_done));
      expect_idle("after the ring resets");

      // Byte 3 is taken 35 ns after byte 0 is driven, and the core
      // acknowledges within a few clk cycles. Holding clk 13 to 25 ns
      // later keeps the acknowledge high through the ring reset.
      for (int index = 0; index < 3; index++)
        ring_reset_meets_acknowledge(48.0 + 6.0 * index, 20 + index);
      builder = new(data_random, model);
      builder.workload(40, 1);
      send(builder.beats);
      wait_drained(20000, "after a ring reset with the acknowledge high");
      expect_idle("after a ring reset with the acknowledge high");

      // A ring reset in each ring cycle of a TIMESTEPS read, then three
      // with the acknowledge held high. The core keeps its count, and the
      // ring keeps no result.
      expect_timesteps("before ring resets in reads");
      for (int offset = 0; offset < 12; offset++)
        ring_reset_meets_timesteps_read(offset * 10.0 + 1.1, 0);
      for (int index = 0; index < 3; index++)
        ring_reset_meets_timesteps_read(48.0 + 6.0 * index, 1);
      expect_timesteps("after ring resets in reads");
    endtask

    task automatic ring_reset_meets_timesteps_read(input real offset_ns, input bit hold_clock);
      bit [15:0] status;
      bit [15:0] value;
      int        starts;

      starts = frame_starts;
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte({OP_READ, REG_TIMESTEPS}, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 0, 0));
      #0.01;
      while (frame_starts == starts) begin
        @(negedge ring_clk);
        #0.01;
      end
      #(frame_start_time + offset_ns - $realtime);
      core_clock_held = hold_clock;
      ring_reset(RING_RESET_CYCLES);
      wait_ring_out_of_reset();

      read_status(status);
      read_ring_register(REG_READBACK, value);
      if (status[READBACK_VALID] || value !== 16'h0)
        fail($sformatf("ring reset %0.1f ns into a TIMESTEPS read: readback_valid %b, READBACK %h",
                       offset_ns, status[READBACK_VALID], value));
      if (hold_clock && status[BUSY] !== 1'b1)
        fail($sformatf("STATUS %h with the acknowledge of a TIMESTEPS read held through a ring reset", status));
      core_clock_held = 0;
      wait_not_busy(status);
      core_read(REG_TIMESTEPS, value);
      void'(timesteps_match(value, $sformatf("after a ring reset %0.1f ns into a read", offset_ns)));
    endtask

    task automatic ring_reset_meets_acknowledge(input real hold_ns, input int new_depth);
      bit [15:0] status;
      bit [15:0] value;
      bit [7:0]  reply[$];
      int        starts;

      starts = frame_starts;
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte({OP_WRITE, REG_DEPTH}, 1, 0));
      ring_send.push_back(frame_byte(8'(new_depth), 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 0, 0));
      #0.01;
      while (frame_starts == starts) begin
        @(negedge ring_clk);
        #0.01;
      end
      #(frame_start_time + hold_ns - $realtime);
      core_clock_held = 1;
      ring_reset(RING_RESET_CYCLES);
      wait_ring_out_of_reset();

      // Busy from the first frame on, so a new access is refused
      ring_exchange('{8'h00, {OP_STATUS, REG_STATUS}, 8'h00, 8'h00}, reply);
      status = {reply[3], reply[2]};
      if (reply[1][7:6] !== DATA || status[BUSY] !== 1'b1)
        fail($sformatf("first frame after a ring reset with the acknowledge high answered %p", reply));
      repeat (3) begin
        read_status(status);
        if (status[BUSY] !== 1'b1)
          fail($sformatf("STATUS %h with the acknowledge still high after a ring reset", status));
      end
      expect_access(OP_WRITE, REG_DEPTH, 16'd3, REFUSED, value);

      // The access took place, and the acknowledge falls once clk runs
      core_clock_held = 0;
      wait_not_busy(status);
      model.write_depth(new_depth);
      expect_core_register(REG_DEPTH, 16'(new_depth), "DEPTH written as a ring reset met the acknowledge");
    endtask

    // =====================================================================
    // Test: both resets together
    // =====================================================================

    task automatic test_reset_both();
      bsd_chunk_builder builder;
      bit [15:0]        status;
      bit [15:0]        value;
      bit [7:0]         reply[$];

      write_depth(9);
      core_write(REG_EVENTS, 16'h1);
      core_read(REG_DEPTH, value);

      builder = new(data_random, model);
      repeat (3)
        builder.workload(70, 1);
      ready_percent = 60;
      send(builder.beats);
      wait_sent(120, 20000);
      wait_cycles(data_random.range(0, 30));

      core_reset_assert();
      builder = new(data_random, model);
      builder.workload(50, 1);
      builder.workload(50, 1);
      send(builder.beats);
      fork
        begin
          repeat (CORE_RESET_CYCLES)
            @(posedge clk);
          @(negedge clk);
          #0.1;
          core_reset_release();
        end
        ring_reset(RING_RESET_CYCLES);
      join
      wait_ring_out_of_reset();
      ring_exchange('{8'h00, {OP_STATUS, REG_STATUS}, 8'h00, 8'h00}, reply);
      status = {reply[3], reply[2]};
      if (reply[1][7:6] !== DATA || status[READBACK_VALID] || status[BUSY])
        fail($sformatf("first frame after both resets answered %p", reply));
      read_ring_register(REG_READBACK, value);
      if (value !== 16'h0)
        fail($sformatf("READBACK %h after both resets", value));
      expect_status_bit(RESET_SEEN, 1'b1, "after both resets");
      expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after both resets");

      wait_drained(40000, "after both resets");
      ready_percent = 100;
      expect_idle("after both resets");
    endtask

    // =====================================================================
    // Test: a reset in each cycle of a configuration transfer
    // =====================================================================

    // A write of DEPTH starts and a reset falls a given time after its
    // first byte is driven. Bytes are taken 5 ns after they are driven,
    // byte 3 at 35 ns. Both resets assert through their synchronizers, so
    // the ring node runs on for up to three ring cycles after its pin
    // falls, long after a core reset of minimum length has ended. A frame
    // that completes in that time is performed if it reaches the core
    // after the core has left reset.
    task automatic transfer_with_reset(input int kind, input real offset_ns, input int new_depth,
                                       input int old_depth);
      bit [15:0] status;
      bit [15:0] value;
      int        starts;
      real       start_time;
      real       fall_time;
      real       byte3_time;
      bit        core_reset_done;
      bit        core_done_first;

      starts = frame_starts;
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte({OP_WRITE, REG_DEPTH}, 1, 0));
      ring_send.push_back(frame_byte(8'(new_depth), 1, 0));
      ring_send.push_back(frame_byte(8'h00, 1, 0));
      ring_send.push_back(frame_byte(8'h00, 0, 0));
      #0.01;
      while (frame_starts == starts) begin
        @(negedge ring_clk);
        #0.01;
      end
      start_time = frame_start_time;
      #(start_time + offset_ns - $realtime);
      byte3_time = start_time + 35.0;
      fall_time = $realtime;

      case (kind)
        0: core_reset(CORE_RESET_CYCLES);
        1: ring_reset(RING_RESET_CYCLES);
        default:
          fork
            core_reset(CORE_RESET_CYCLES);
            ring_reset(RING_RESET_CYCLES);
          join
      endcase
      core_reset_done = core_release_time + 4 * period_ns < byte3_time;
      core_done_first = core_release_time + 4 * period_ns < byte3_time + 10.0;
      wait_ring_out_of_reset();
      wait_cycles(20);

      if (kind != 0) begin
        read_status(status);
        if (status[READBACK_VALID])
          fail($sformatf("readback_valid after a ring reset %0.2f ns into a transfer", offset_ns));
        read_ring_register(REG_READBACK, value);
        if (value !== 16'h0)
          fail($sformatf("READBACK %h after a ring reset %0.2f ns into a transfer", value, offset_ns));
      end
      wait_not_busy(status);
      if (kind != 1 && !status[RESET_SEEN])
        fail($sformatf("reset_seen low after a core reset %0.2f ns into a transfer", offset_ns));
      core_read(REG_DEPTH, value);

      case (kind)
        0: begin
          if (core_reset_done && value !== 16'(new_depth))
            fail($sformatf("core reset %0.2f ns into a transfer, over before byte 3: DEPTH %0d, expected %0d",
                           offset_ns, value, new_depth));
          else if (fall_time > byte3_time && value !== 16'(depth_max))
            fail($sformatf("core reset %0.2f ns into a transfer, after byte 3: DEPTH %0d, expected %0d",
                           offset_ns, value, depth_max));
          else if (value !== 16'(new_depth) && value !== 16'(depth_max))
            fail($sformatf("core reset %0.2f ns into a transfer: DEPTH %0d", offset_ns, value));
        end
        1: begin
          if (fall_time < start_time + 5.0 && value !== 16'(old_depth))
            fail($sformatf("ring reset %0.2f ns into a transfer, before byte 0: DEPTH %0d, expected %0d",
                           offset_ns, value, old_depth));
          else if (fall_time > start_time + 80.0 && value !== 16'(new_depth))
            fail($sformatf("ring reset %0.2f ns into a transfer, after it: DEPTH %0d, expected %0d",
                           offset_ns, value, new_depth));
          else if (value !== 16'(new_depth) && value !== 16'(old_depth))
            fail($sformatf("ring reset %0.2f ns into a transfer: DEPTH %0d", offset_ns, value));
        end
        default:
          if (value !== 16'(depth_max) && !(core_done_first && value === 16'(new_depth)))
            fail($sformatf("both resets %0.2f ns into a transfer: DEPTH %0d, expected %0d",
                           offset_ns, value, depth_max));
      endcase
      model.write_depth(int'(value));
    endtask

    task automatic test_reset_transfer();
      bit [15:0] status;
      bit [15:0] value;
      int        old_depth;

      // The first frame goes out only once the sweep after power-on is over
      wait_access_allowed(status);

      // Core reset, each clk cycle from the first byte to past the end
      for (int offset = 0; offset < 80; offset++) begin
        transfer_with_reset(0, offset * period_ns + 0.2, 2 + offset % 20, depth_max);
      end

      // Ring reset and both, each ring cycle
      core_write(REG_EVENTS, 16'h1);
      for (int offset = 0; offset < 12; offset++) begin
        old_depth = 30 + offset;
        write_depth(old_depth);
        core_read(REG_DEPTH, value);
        transfer_with_reset(1, offset * 10.0 + 1.1, 3 + offset, old_depth);
        expect_status_bit(RESET_SEEN, 1'b0, "after a ring reset");
      end
      for (int offset = 0; offset < 12; offset++) begin
        write_depth(40 + offset);
        core_read(REG_DEPTH, value);
        transfer_with_reset(2, offset * 10.0 + 1.1, 4 + offset, 40 + offset);
      end

      // Traffic after all that
      begin
        bsd_chunk_builder builder;
        builder = new(data_random, model);
        builder.workload(40, 1);
        send(builder.beats);
        wait_drained(20000, "after the transfer resets");
      end
      expect_idle("after the transfer resets");
    endtask

    // =====================================================================
    // Test: reconfiguration across a core reset
    // =====================================================================

    int reconfigured_depth = 52;
    int refused_checks = 0;
    int cancelled_checks = 0;
    int reset_checks = 0;

    typedef struct {
      bit [1:0]  response;
      bit [15:0] data;
      real       start;
      real       fall;
      real       acted;
      real       access;
    } reset_frame_t;

    // Clear reset_seen, write DEPTH and read it back
    task automatic reconfigure(output bit [15:0] readback);
      core_write(REG_EVENTS, 16'h1);
      write_depth(reconfigured_depth);
      core_read(REG_DEPTH, readback);
      if (readback !== 16'(reconfigured_depth))
        fail($sformatf("DEPTH reads %0d after a write of %0d", readback, reconfigured_depth));
    endtask

    // Sends a frame, and pulls rst_n low fall_ns after its byte 0 is driven
    // for reset_cycles. Byte 3 is taken at 35 ns, and the core raises its
    // acknowledge at the third clk edge after that, if it is out of reset
    // and ready. The core reset acts at the fourth clk edge after the fall.
    task automatic frame_against_reset(input bit [1:0] op, input bit [5:0] register, input real fall_ns,
                                       input int reset_cycles, output reset_frame_t result);
      bit [7:0] reply[$];
      int       starts;

      starts = frame_starts;
      fork
        ring_sequence('{frame_byte(8'h00), frame_byte({op, register}), frame_byte(8'h00), frame_byte(8'h00)}, reply);
        begin
          #0.01;
          while (frame_starts == starts) begin
            @(negedge ring_clk);
            #0.01;
          end
          result.start = frame_start_time;
          fork
            begin
              #(result.start + 35.0 - $realtime);
              repeat (3)
                @(posedge clk);
              result.access = $realtime;
            end
            begin
              #(result.start + fall_ns - $realtime);
              result.fall = $realtime;
              core_reset_assert();
              repeat (4)
                @(posedge clk);
              result.acted = $realtime;
              repeat (reset_cycles - 4)
                @(posedge clk);
              @(negedge clk);
              #0.1;
              core_reset_release();
            end
          join
        end
      join
      result.response = reply[1][7:6];
      result.data     = {reply[3], reply[2]};
      if (reply[1][5:0] !== register || result.data !== 16'h0)
        fail($sformatf("frame against a core reset answered %p", reply));
    endtask

    // The check either shows reset_seen = 1 or visibly does not complete:
    // refused, or readback_valid 0 once busy has fallen, with READBACK
    // unchanged. Firmware then repeats it once STATUS.core_ready is 1.
    task automatic judge_check(input bit [1:0] response, input bit [15:0] readback_before, input string what);
      bit [15:0] status;
      bit [15:0] readback;
      bit [15:0] events;
      bit [15:0] depth;
      bit        completed;

      wait_not_busy(status);
      read_ring_register(REG_READBACK, readback);
      completed = response === ACCEPTED && status[READBACK_VALID] === 1'b1;
      if (response !== ACCEPTED && response !== REFUSED)
        fail($sformatf("%s: the check answered %b", what, response));
      else if (!completed && readback !== readback_before)
        fail($sformatf("%s: the check answered %b and left readback_valid %b with READBACK %h, expected %h",
                       what, response, status[READBACK_VALID], readback, readback_before));
      if (response === REFUSED)
        refused_checks++;
      else if (!completed)
        cancelled_checks++;
      else if (readback === 16'h1)
        reset_checks++;

      core_read(REG_EVENTS, events);
      core_read(REG_DEPTH, depth);
      if (completed && readback[0] === 1'b0 && depth !== 16'(reconfigured_depth))
        fail($sformatf("%s: the check completed with EVENTS %h while DEPTH reads %0d, not %0d, so it missed a core reset",
                       what, readback, depth, reconfigured_depth));
      else if (completed && readback !== 16'h1)
        fail($sformatf("%s: the check completed with EVENTS %h, expected 0001", what, readback));
      if (events !== 16'h1 || depth !== 16'(depth_max))
        fail($sformatf("%s: the repeated check reads EVENTS %h and DEPTH %0d, expected 0001 and %0d", what, events,
                       depth, depth_max));
    endtask

    // 20 cycles into a 70-cycle reset STATUS.core_ready is surely 0
    task automatic check_in_reset();
      bit [15:0] readback;
      bit [15:0] unused;
      bit [1:0]  response;

      reconfigure(readback);
      fork
        begin
          core_reset_assert();
          repeat (70)
            @(posedge clk);
          @(negedge clk);
          #0.1;
          core_reset_release();
        end
        begin
          repeat (20)
            @(posedge clk);
          ring_access(8'h00, OP_READ, REG_EVENTS, 16'h0, response, unused);
        end
      join
      if (response !== REFUSED)
        fail($sformatf("check 20 cycles into a core reset: response %b, expected 00", response));
      judge_check(response, readback, "check 20 cycles into a core reset");
    endtask

    // rst_n falls after byte 0 and before byte 1 is taken at 15 ns. The
    // ring still sees core_ready 1 and accepts the check.
    task automatic check_in_window(input real fall_ns);
      bit [15:0]    readback;
      reset_frame_t result;
      string        what;

      what = $sformatf("check with rst_n falling %0.1f ns after byte 0", fall_ns);
      reconfigure(readback);
      frame_against_reset(OP_READ, REG_EVENTS, fall_ns, 70, result);
      if (result.response !== ACCEPTED)
        fail($sformatf("%s: response %b, expected 01 in the synchronizer window", what, result.response));
      judge_check(result.response, readback, what);
    endtask

    // rst_n falls around byte 3. The sweep ends where the ring could catch
    // the acknowledge of a read that the core performed before its reset
    // acted, which would rightly show reset_seen 0.
    task automatic check_around_request(input real fall_ns, ref int between, ref int before_access);
      bit [15:0]    readback;
      reset_frame_t result;
      string        what;

      what = $sformatf("check with rst_n falling %0.1f ns after byte 0", fall_ns);
      reconfigure(readback);
      frame_against_reset(OP_READ, REG_EVENTS, fall_ns, 70, result);
      if (result.acted > result.start + 45.0)
        fail($sformatf("%s: the core reset acted at %0.2f ns, after the ring's edge at 45 ns", what,
                       result.acted - result.start));
      if (result.fall > result.start + 35.0 && result.fall < result.access)
        between++;
      if (result.acted <= result.access)
        before_access++;
      judge_check(result.response, readback, what);
    endtask

    // A read that the core performed, and whose acknowledge the ring caught
    // at 45 ns, completes with the value read, however short the reset
    task automatic read_before_short_reset(input real fall_ns, input int reset_cycles, input int value);
      bit [15:0]    status;
      bit [15:0]    readback;
      reset_frame_t result;
      string        what;

      what = $sformatf("DEPTH read with a %0d-cycle core reset %0.1f ns after byte 0", reset_cycles, fall_ns);
      write_depth(value);
      frame_against_reset(OP_READ, REG_DEPTH, fall_ns, reset_cycles, result);
      if (result.response !== ACCEPTED || result.access > result.start + 45.0)
        fail($sformatf("%s: response %b, acknowledge at %0.2f ns", what, result.response,
                       result.access - result.start));
      wait_not_busy(status);
      read_ring_register(REG_READBACK, readback);
      if (status[READBACK_VALID] !== 1'b1 || readback !== 16'(value))
        fail($sformatf("%s: readback_valid %b, READBACK %h, expected 1 and %h", what, status[READBACK_VALID],
                       readback, 16'(value)));
      expect_core_register(REG_DEPTH, 16'(depth_max), $sformatf("DEPTH after the %s", what));
    endtask

    task automatic test_reconfigure();
      int between;
      int before_access;
      int count;

      if (reconfigured_depth >= depth_max)
        reconfigured_depth = depth_max / 2;

      check_in_reset();
      check_in_window(5.6);
      check_in_window(10.1);
      check_in_window(14.6);

      between       = 0;
      before_access = 0;
      for (int step = 0; step <= 18; step++)
        check_around_request(30.0 + 0.5 * step, between, before_access);
      if (between == 0 || before_access == 0)
        fail($sformatf("rst_n fell between request and access %0d times, the reset acted before the access %0d times",
                       between, before_access));
      $display("reconfiguration checks: %0d refused, %0d cancelled, %0d showed reset_seen 1",
               refused_checks, cancelled_checks, reset_checks);
      $display("reconfiguration sweep: rst_n fell between request and access %0d times, %s %0d times",
               between, "the core reset acted before the access", before_access);

      count = 0;
      for (int reset_cycles = 8; reset_cycles <= 13; reset_cycles++)
        for (int step = 0; step < 4; step++) begin
          read_before_short_reset(45.6 + 2.5 * step, reset_cycles, 10 + count);
          count++;
        end
      $display("reads before a short core reset: %0d placements", count);
    endtask

    // =====================================================================
    // Test: TIMESTEPS across its wrap
    // =====================================================================

    // Chunks of one timestep take the fewest cycles, about ten each. Not
    // a sign-off run, because 65,539 timesteps take some 13 s.
    task automatic test_timesteps_wrap();
      for (int batch = 0; batch < 16; batch++) begin
        send_single_chunks(batch == 15 ? 4090 : 4096);
        wait_drained(400000, "TIMESTEPS traffic");
      end
      expect_timesteps("before the wrap");
      send_single_chunks(5);
      wait_drained(5000, "TIMESTEPS traffic");
      expect_timesteps("at the top");
      send_single_chunks(1);
      wait_drained(5000, "TIMESTEPS traffic");
      expect_timesteps("after the wrap");
      send_single_chunks(3);
      wait_drained(5000, "TIMESTEPS traffic");
      expect_timesteps("counting on from the wrap");
      expect_idle("after the wrap");
    endtask

    // =====================================================================
    // Test: chunk edges and DEPTH changes
    // =====================================================================

    task automatic send_held_last(bsd_chunk_builder builder, string what);
      input_beat_t beats[$];
      input_beat_t last_beat;
      int          waited;
      beats = builder.beats;
      last_beat = beats.pop_back();
      send(beats);
      while (send_queue.size() > 0 || presenting)
        @(negedge clk);

      // Every timestep takes at most 2.5 W cycles, so each beat that the
      // model has made must leave before the last timestep is sent.
      waited = 0;
      while (model.beats.size() != 0 && waited < beats.size() * 5 * beam_width / 2 + 1000) begin
        @(negedge clk);
        waited++;
      end
      if (model.beats.size() != 0)
        fail($sformatf("%s: %0d base-call beats were still missing while the last timestep waited",
                       what, model.beats.size()));
      wait_cycles(500);
      send_queue.push_back(last_beat);
      wait_drained(20000, what);
    endtask

    task automatic clean_chunk(input int moves, input int stays, input int expected_bases, input string what);
      bsd_chunk_builder builder;
      int               path[$];
      builder = new(data_random, model);
      void'(random_moves(data_random, moves, path));
      add_stays(stays, path);
      builder.clean_path(path, 1);
      if (builder.trial.last_chunk_bases != expected_bases || builder.trial.last_end_bases != 0)
        fail($sformatf("%s data gives %0d bases, %0d of them at the end", what,
                       builder.trial.last_chunk_bases, builder.trial.last_end_bases));
      send_held_last(builder, what);
    endtask

    task automatic test_chunk_edges();
      bsd_chunk_builder builder;
      input_beat_t      beats[$];
      int               path[$];
      int               taken;

      // Base counts at the beat boundaries, each with an empty final walk
      write_depth(8);
      clean_chunk(64, 20, 64, "64 bases");
      clean_chunk(32, 20, 32, "32 bases");
      clean_chunk(33, 20, 33, "33 bases");
      clean_chunk(0, 20, 0, "no bases");
      clean_chunk(96, 30, 96, "96 bases");

      // DEPTH written in mid-chunk is used from the next chunk
      write_depth(20);
      builder = new(data_random, model);
      void'(random_moves(data_random, 70, path));
      builder.clean_path(path, 0);
      beats = builder.beats;
      builder.lineages(100, 1, 0);
      builder.follow_best();
      path.delete();
      void'(random_moves(data_random, 10, path));
      builder.clean_path(path, 1);
      expect_depth_matters(builder.beats, 5, "chunk before the DEPTH write");
      taken = beats_taken;
      send(beats);
      wait_taken(taken + 1, 20000);
      core_write(REG_DEPTH, 16'd5);
      for (int index = beats.size(); index < builder.beats.size(); index++)
        send_queue.push_back(builder.beats[index]);
      while (send_queue.size() > 0 || presenting || model.chunk_open)
        @(negedge clk);
      model.write_depth(5);
      builder = new(data_random, model);
      builder.lineages(100, 1, 1);
      expect_depth_matters(builder.beats, 20, "chunk after the DEPTH write");
      send(builder.beats);
      wait_drained(40000, "DEPTH in mid-chunk");

      // Converged bases leave at D_MAX. The chunk is shorter than D_MAX,
      // so that no row of it is forced before its end.
      write_depth(depth_max);
      for (int attempt = 0; attempt < 20; attempt++) begin
        builder = new(data_random, model);
        builder.basecaller(depth_max - 2, 1);
        if (builder.trial.last_chunk_bases - builder.trial.last_end_bases > 32)
          break;
      end
      $display("chunk at D_MAX: %0d bases, %0d at the end, %0d rows converged, %0d forced",
               builder.trial.last_chunk_bases, builder.trial.last_end_bases,
               builder.trial.last_converged_rows, builder.trial.last_forced_rows);
      if (builder.trial.last_chunk_bases - builder.trial.last_end_bases <= 32 || builder.trial.last_forced_rows != 0)
        fail("the chunk at D_MAX gives no full beat before its end");
      send_held_last(builder, "chunk at D_MAX");

      // D = 1 and a chunk of workload at D_MAX
      write_depth(1);
      builder = new(data_random, model);
      builder.workload(40, 1);
      send(builder.beats);
      wait_drained(20000, "D = 1");
      write_depth(depth_max);
      builder = new(data_random, model);
      builder.workload(100, 1);
      send(builder.beats);
      wait_drained(20000, "D = D_MAX");
      expect_idle("after the chunk edges");
    endtask

  endclass

  // =====================================================================
  // Main
  // =====================================================================

  initial begin
    bench_tests tests;
    bit [15:0]  ident;
    int         model_failures;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stall_random = new(seed);
    data_random  = new(1000 + seed);
    idle_random  = new(77 + seed);
    model        = new(32);

    model_failures = bsd_model_check_pkg::check_model();
    if (model_failures != 0)
      fail($sformatf("reference model fails %0d hand-computed cases", model_failures));

    tests = new();
    tests.power_on_reset();

    // Beam width from IDENT
    tests.read_ring_register(REG_IDENT, ident);
    beam_width = int'(ident[15:8]);
    depth_max  = int'(ident[7:0]);
    if (beam_width < 24 || beam_width > 40)
      fail($sformatf("IDENT gives beam width %0d", beam_width));
    else if (depth_max != depth_limit(beam_width))
      fail($sformatf("IDENT gives D_MAX %0d, expected %0d at W = %0d", depth_max, depth_limit(beam_width), beam_width));
    model = new(beam_width);
    $display("test %s, seed %0d, W = %0d, D_MAX = %0d", test_name, seed, beam_width, depth_max);

    if (errors == 0) begin
      case (test_name)
        "workload":       tests.test_workload();
        "stalls":         tests.test_stalls();
        "short_chunks":   tests.test_short_chunks();
        "forced":         tests.test_forced(0);
        "forced_stalls":  tests.test_forced(1);
        "queue_full":     tests.test_queue_full();
        "ring":           tests.test_ring();
        "reset_core":     begin
                            tests.test_reset_core();
                            tests.test_reconfigure();
                          end
        "reconfigure":    tests.test_reconfigure();
        "reset_ring":     tests.test_reset_ring();
        "reset_both":     tests.test_reset_both();
        "reset_transfer": tests.test_reset_transfer();
        "chunk_edges":    tests.test_chunk_edges();
        "timesteps_wrap": tests.test_timesteps_wrap();
        default:          fail($sformatf("no test named %s", test_name));
      endcase
    end
    $display("%s: %0d beats in, %0d beats out, %0d cycles, %0d input gaps, %0d output stalls",
             test_name, beats_sent, beats_taken, cycle, input_gaps, output_stalls);
    finish_run();
  end

endmodule
