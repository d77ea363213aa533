// =====================================================================
// ring_capture_tb.sv : ring capture of core read data across core resets
// =====================================================================

`timescale 1ns / 1ps

// The ring node runs alone with ideal clocks and no gate delays, and its
// synchronizers never go metastable. The distances that the bench reports
// are those of the RTL's cycle order, before a layout's skew and delays.

module ring_capture_tb;

  import bsd_stimulus_pkg::*;

  localparam int W                  = 32;
  localparam int DEPTH_MAX          = (5 * W - 16) / 2;
  localparam int RING_RESET_CYCLES  = 6;
  localparam int RESET_SHORTEST     = 8;
  localparam int RESET_LONGEST      = 16;
  localparam int OFFSET_FIRST       = -12;
  localparam int RING_PERIODS       = 3;
  localparam int RING_PHASES        = 8;
  localparam int READY_POLLS        = 200;
  localparam int REPORTED_MISSES    = 5;
  localparam int TIMESTEP_PERCENT   = 25;
  localparam int QUEUE_FULL_PERMILL = 2;
  localparam real RING_LONGEST_NS   = 10.4;

  // Rising clk edges from the release of core_reset to the rise of
  // core_ready in the slice. The merge ends its 128-cycle start-up sweep
  // at the 128th edge, and the sequencer sets ready_q at the next one.
  parameter int READY_EDGES = 129;

  localparam logic [1:0] OP_STATUS         = 2'b00;
  localparam logic [1:0] OP_WRITE          = 2'b01;
  localparam logic [1:0] OP_READ           = 2'b10;
  localparam logic [1:0] RESPONSE_REFUSED  = 2'b00;
  localparam logic [1:0] RESPONSE_ACCEPTED = 2'b01;
  localparam logic [1:0] RESPONSE_DATA     = 2'b11;
  localparam logic [5:0] REG_STATUS        = 6'h00;
  localparam logic [5:0] REG_READBACK      = 6'h01;
  localparam logic [5:0] REG_DEPTH         = 6'h10;
  localparam logic [5:0] REG_EVENTS        = 6'h11;
  localparam logic [5:0] REG_TIMESTEPS     = 6'h12;

  // =====================================================================
  // Design
  // =====================================================================

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_reset = 1'b1;
  logic       ring_port_reset = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic       core_reset = 1'b1;
  logic       core_ready = 1'b0;
  logic       core_idle = 1'b1;
  logic       queue_full = 1'b0;
  logic       timestep_done = 1'b0;
  logic [6:0] depth;
  logic       scan_en = 1'b0;

  bsd_ring_node #(
    .BEAM_WIDTH (W)
  ) dut (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .core_idle       (core_idle),
    .queue_full      (queue_full),
    .timestep_done   (timestep_done),
    .depth           (depth),
    .scan_en         (scan_en)
  );

  // =====================================================================
  // Clocks
  // =====================================================================

  int     seed = 1;
  real    period_ns = 1.25;
  real    ring_period_ns = 10.0;
  real    ring_phase_ns = 0.013;
  bit     ring_align = 1'b1;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // A new ring setting takes effect at the next rising edge, which then
  // follows a rising clk edge by ring_phase_ns. The low phase before it
  // stretches, so ring_clk never glitches.
  initial begin
    forever begin
      if (ring_align) begin
        ring_align = 1'b0;
        @(posedge clk);
        #(ring_phase_ns);
      end
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic real ring_period_of(int index);
    case (index)
      0:       return 10.0;
      1:       return 9.6;
      default: return RING_LONGEST_NS;
    endcase
  endfunction

  // Phases step by an eighth of the clk period, rounded down to 25 ps,
  // plus 13 ps. No ring edge of the periods above then meets a clk edge
  // of either grade, because a coincident edge would leave the order of
  // the two domains to the simulator. Any that does is counted.
  task automatic set_ring(int setting);
    int period_ps;
    int step_ps;
    period_ps      = int'(period_ns * 1000.0);
    step_ps        = 25 * ((period_ps * (setting % RING_PHASES) / RING_PHASES) / 25);
    ring_period_ns = ring_period_of(setting / RING_PHASES);
    ring_phase_ns  = real'(step_ps + 13) / 1000.0;
    ring_align     = 1'b1;
    @(posedge ring_clk);
  endtask

  // Coincident edges
  realtime clk_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  int      coincidences = 0;

  always @(clk) begin
    clk_edge_time = $realtime;
    if (ring_edge_time == $realtime && $realtime > 0.0)
      coincidences++;
  end

  always @(ring_clk) begin
    ring_edge_time = $realtime;
    if (clk_edge_time == $realtime && $realtime > 0.0)
      coincidences++;
  end

  // =====================================================================
  // Core side
  // =====================================================================

  bsd_random core_random;
  int        release_edges = 0;

  // core_ready as the sequencer's ready_q
  always @(posedge clk) begin
    if (core_reset) begin
      release_edges <= 0;
      core_ready    <= 1'b0;
    end else begin
      if (release_edges < READY_EDGES)
        release_edges <= release_edges + 1;
      core_ready <= core_ready | (release_edges + 1 >= READY_EDGES);
    end
  end

  always @(posedge clk) begin
    timestep_done <= core_random.chance(TIMESTEP_PERCENT);
    queue_full    <= core_random.below(1000) < QUEUE_FULL_PERMILL;
  end

  // =====================================================================
  // Register model and performed accesses
  // =====================================================================

  // The transfer in flight, as the bench sent it
  bit          transfer_write = 1'b0;
  logic [5:0]  transfer_address = REG_STATUS;
  logic [15:0] transfer_data = '0;

  logic [6:0]  model_depth = 7'(DEPTH_MAX);
  logic [1:0]  model_events = 2'b01;
  logic [15:0] model_timesteps = '0;

  bit          read_performed = 1'b0;
  logic [15:0] read_value = '0;
  bit          acknowledge_live = 1'b0;
  bit          acknowledge_caught = 1'b0;
  int          performs = 0;

  function automatic logic [15:0] model_value(logic [5:0] address);
    case (address)
      REG_DEPTH:  return {9'd0, model_depth};
      REG_EVENTS: return {14'd0, model_events};
      default:    return model_timesteps;
    endcase
  endfunction

  function automatic logic [6:0] clamp_depth(logic [15:0] value);
    if (value == 16'd0)
      return 7'd1;
    if (value > 16'(DEPTH_MAX))
      return 7'(DEPTH_MAX);
    return value[6:0];
  endfunction

  // Values are taken before the edge, so a read returns the register as
  // it stood in the cycle in which the core performed it.
  always @(posedge clk) begin
    if (dut.perform === 1'b1) begin
      performs++;
      if (!transfer_write) begin
        read_performed   = 1'b1;
        read_value       = model_value(transfer_address);
        acknowledge_live = 1'b1;
      end
    end
    if (core_reset === 1'b1)
      acknowledge_live = 1'b0;

    if (core_reset === 1'b1) begin
      model_depth     = 7'(DEPTH_MAX);
      model_events    = 2'b01;
      model_timesteps = '0;
    end else begin
      if (timestep_done === 1'b1)
        model_timesteps++;
      if (queue_full === 1'b1)
        model_events[1] = 1'b1;
      if (dut.perform === 1'b1 && transfer_write && transfer_address == REG_DEPTH)
        model_depth = clamp_depth(transfer_data);
    end
  end

  // The ring has seen the performed read's acknowledge once its first
  // synchronizer flop has taken it.
  always @(posedge ring_clk)
    if (acknowledge_live && dut.acknowledge_q === 1'b1)
      acknowledge_caught = 1'b1;

  // =====================================================================
  // Capture edges
  // =====================================================================

  realtime data_change_time = 0.0;
  realtime ring_edges[2] = '{-1.0, -1.0};
  realtime reset_fall_time = -1.0;
  realtime smallest_distance = 1.0e9;
  realtime smallest_reset_distance = 1.0e9;
  real     smallest_periods = 1.0e9;
  int      captures = 0;
  int      reset_captures = 0;
  int      capture_misses = 0;

  // The body reads both registers, so that a simulator that takes a
  // block without edges as combinational still runs it on every change.
  logic [15:0] data_seen = 'x;
  logic        done_seen = 1'bx;

  always @(dut.core_read_data_q or dut.core_read_done_q) begin
    if (dut.core_read_data_q !== data_seen || dut.core_read_done_q !== done_seen) begin
      data_change_time = $realtime;
      data_seen        = dut.core_read_data_q;
      done_seen        = dut.core_read_done_q;
    end
  end

  always @(negedge core_reset)
    reset_fall_time = $realtime;

  // ring_edges[1] is the rising edge two before the current one, the
  // first that can have taken the acknowledge. A capture with the core
  // in reset at some time since that edge is counted apart.
  always @(posedge ring_clk) begin
    if (dut.request_q === 1'b1 && dut.acknowledge_seen === 1'b1) begin
      realtime distance;
      distance = $realtime - data_change_time;
      captures++;
      if (distance < smallest_distance)
        smallest_distance = distance;
      if (distance / ring_period_ns < smallest_periods)
        smallest_periods = distance / ring_period_ns;
      if (core_reset === 1'b1 || reset_fall_time > ring_edges[1]) begin
        reset_captures++;
        if (distance < smallest_reset_distance)
          smallest_reset_distance = distance;
      end
      if (data_change_time >= ring_edges[1]) begin
        capture_misses++;
        if (capture_misses <= REPORTED_MISSES)
          $display("ERROR %0.3f ns: read data changed at %0.3f ns, %0.3f ns before the capture edge, %0.3f ns after the edge two before it (%s of 0x%h)",
                   $realtime, data_change_time, distance, data_change_time - ring_edges[1],
                   transfer_write ? "write" : "read", transfer_address);
      end
    end
    ring_edges[1] = ring_edges[0];
    ring_edges[0] = $realtime;
  end

  // =====================================================================
  // Transfer ends
  // =====================================================================

  realtime request_rise_time = 0.0;
  realtime request_fall_time = 0.0;
  realtime busy_fall_time = 0.0;

  always @(posedge dut.request_q)
    request_rise_time = $realtime;

  always @(negedge dut.request_q)
    request_fall_time = $realtime;

  always @(negedge dut.busy)
    busy_fall_time = $realtime;

  // =====================================================================
  // Ring frames
  // =====================================================================

  bsd_random frame_random;
  event      byte1_sent;
  int        frame_misses = 0;

  // Bytes go out at the falling edge of ring_clk, and each comes back
  // from the node one ring cycle later.
  task automatic send_frame(input logic [7:0] command, input logic [15:0] data,
                            output logic [1:0] response, output logic [15:0] value);
    logic [7:0] out[4];
    logic [3:0] framed;

    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data  = 8'd0;
    @(negedge ring_clk);
    ring_in_data = command;
    -> byte1_sent;
    out[0]    = ring_out_data;
    framed[0] = ring_out_frame;
    @(negedge ring_clk);
    ring_in_data = data[7:0];
    out[1]       = ring_out_data;
    framed[1]    = ring_out_frame;
    @(negedge ring_clk);
    ring_in_data = data[15:8];
    out[2]       = ring_out_data;
    framed[2]    = ring_out_frame;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'd0;
    out[3]        = ring_out_data;
    framed[3]     = ring_out_frame;

    response = out[1][7:6];
    value    = {out[3], out[2]};
    if (out[0] !== 8'hff || out[1][5:0] !== command[5:0] || framed !== 4'hf) begin
      frame_misses++;
      if (frame_misses <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: frame for 0x%h came back as %h %h %h %h, frame bits %b", $realtime, command,
                 out[0], out[1], out[2], out[3], framed);
    end
  endtask

  // =====================================================================
  // Transfers
  // =====================================================================

  int      transfers = 0;
  int      refusals = 0;
  int      stalls = 0;
  int      late_transfers = 0;
  int      mispredicted = 0;
  realtime longest_request = 0.0;
  realtime longest_busy = 0.0;
  realtime transfer_bound_ns;
  realtime predicted_request_time = -1.0;

  task automatic open_transfer(bit write, logic [5:0] address, logic [15:0] data);
    transfer_write         = write;
    transfer_address       = address;
    transfer_data          = data;
    read_performed         = 1'b0;
    acknowledge_live       = 1'b0;
    acknowledge_caught     = 1'b0;
    predicted_request_time = -1.0;
  endtask

  // A transfer that meets a core reset waits for the reset and the
  // start-up sweep. The bound adds 24 clk and 8 ring cycles for both
  // synchronizers, an acknowledge too short for the ring to see, and the
  // fall of busy.
  task automatic close_transfer();
    realtime start;
    start = $realtime;
    while ((dut.busy !== 1'b0 || dut.request_q !== 1'b0) && $realtime - start < 4 * transfer_bound_ns)
      @(negedge ring_clk);
    transfers++;
    if (dut.busy !== 1'b0 || dut.request_q !== 1'b0) begin
      stalls++;
      if (stalls <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: transfer of 0x%h still busy %0.3f ns after it began", $realtime,
                 transfer_address, $realtime - request_rise_time);
      return;
    end
    if (request_fall_time - request_rise_time > longest_request)
      longest_request = request_fall_time - request_rise_time;
    if (busy_fall_time - request_rise_time > longest_busy)
      longest_busy = busy_fall_time - request_rise_time;
    if (busy_fall_time - request_rise_time > transfer_bound_ns) begin
      late_transfers++;
      if (late_transfers <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: transfer of 0x%h took %0.3f ns, bound %0.3f ns", $realtime, transfer_address,
                 busy_fall_time - request_rise_time, transfer_bound_ns);
    end
    if (predicted_request_time >= 0.0 && request_rise_time != predicted_request_time) begin
      mispredicted++;
      if (mispredicted <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: request rose at %0.3f ns, the placement expected %0.3f ns", $realtime,
                 request_rise_time, predicted_request_time);
    end
  endtask

  task automatic wait_ready();
    logic [1:0]  response;
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      send_frame({OP_STATUS, REG_STATUS}, 16'h0000, response, status);
      polls++;
    end while ((status[2] !== 1'b1 || status[0] !== 1'b0) && polls < READY_POLLS);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
      stalls++;
      if (stalls <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: STATUS 0x%h after %0d polls, core not ready", $realtime, status, polls);
    end
  endtask

  task automatic write_depth();
    logic [1:0]  response;
    logic [15:0] value;
    logic [15:0] data;
    data = 16'(frame_random.range(1, DEPTH_MAX));
    open_transfer(1'b1, REG_DEPTH, data);
    send_frame({OP_WRITE, REG_DEPTH}, data, response, value);
    if (response != RESPONSE_ACCEPTED)
      refusals++;
    else
      close_transfer();
  endtask

  // =====================================================================
  // Core reset placement
  // =====================================================================

  // Offsets count clk cycles from the edge at which the acknowledge rises
  // when no reset comes, the third rising clk edge after the request.
  // The request rises where the ring takes byte 3, two and a half ring
  // periods after byte 1 goes out. At offset k the reset is first taken
  // at that edge plus k cycles, so for k of 0 or less no acknowledge
  // rises, and for k > 0 the reset clears one that has been high for k
  // cycles. The reset is driven at falling clk edges.
  task automatic place_reset(int offset, int length);
    realtime request_time;
    realtime acknowledge_time;
    realtime set_time;
    longint  edge_index;

    @(byte1_sent);
    request_time           = $realtime + 2.5 * ring_period_ns;
    predicted_request_time = request_time;
    edge_index             = longint'($floor((request_time - period_ns / 2.0) / period_ns)) + 1;
    acknowledge_time       = period_ns / 2.0 + real'(edge_index + 2) * period_ns;
    set_time               = acknowledge_time + real'(offset - 1) * period_ns;
    do
      @(negedge clk);
    while ($realtime < set_time);
    core_reset = 1'b1;
    repeat (length)
      @(negedge clk);
    core_reset = 1'b0;
  endtask

  // =====================================================================
  // Placements
  // =====================================================================

  int          placements = 0;
  int          placements_before = 0;
  int          completed_reads = 0;
  int          lost_reads = 0;
  int          cancelled_reads = 0;
  int          readback_misses = 0;
  int          refusal_attempts = 0;
  int          refusal_misses = 0;
  logic [15:0] readback_before = '0;

  task automatic judge_read();
    logic [1:0]  ignored;
    logic [15:0] status;
    logic [15:0] readback;
    bit          expect_valid;
    bit          passed;

    send_frame({OP_STATUS, REG_STATUS}, 16'h0000, ignored, status);
    send_frame({OP_READ, REG_READBACK}, 16'h0000, ignored, readback);

    expect_valid = read_performed && acknowledge_caught;
    if (read_performed && acknowledge_caught)
      completed_reads++;
    else if (read_performed)
      lost_reads++;
    else
      cancelled_reads++;

    if (status[1] !== expect_valid)
      passed = 1'b0;
    else if (expect_valid)
      passed = readback === read_value;
    else
      passed = readback === readback_before;
    if (!passed) begin
      readback_misses++;
      if (readback_misses <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: read of 0x%h %s, ring %s its acknowledge: readback_valid %b, READBACK 0x%h, expected %b and 0x%h",
                 $realtime, transfer_address, read_performed ? "performed" : "not performed",
                 acknowledge_caught ? "saw" : "did not see", status[1], readback, expect_valid,
                 expect_valid ? read_value : readback_before);
    end
    readback_before = readback;
  endtask

  // A read sent while core_ready is low and stays low until the ring has
  // taken byte 1 must be refused. One that is accepted all the same is
  // carried through, so that the next placement starts idle.
  task automatic try_refused(logic [5:0] address);
    logic [1:0]  response;
    logic [15:0] value;
    logic [15:0] data;

    if (core_ready !== 1'b0 || real'(READY_EDGES - release_edges) * period_ns <= 4.0 * ring_period_ns)
      return;
    data = 16'(frame_random.next());
    open_transfer(1'b0, address, data);
    send_frame({OP_READ, address}, data, response, value);
    @(negedge ring_clk);
    refusal_attempts++;
    if (response != RESPONSE_REFUSED || dut.request_q !== 1'b0) begin
      refusal_misses++;
      if (refusal_misses <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: read of 0x%h sent with core_ready low answered %b, request %b", $realtime,
                 address, response, dut.request_q);
      if (dut.request_q === 1'b1) begin
        close_transfer();
        judge_read();
      end
    end
  endtask

  task automatic placement(int setting, int offset, int length, logic [5:0] address);
    logic [1:0]  response;
    logic [15:0] value;
    logic [15:0] data;

    set_ring(setting);
    wait_ready();
    if (address == REG_DEPTH)
      write_depth();

    data = 16'(frame_random.next());
    open_transfer(1'b0, address, data);
    fork
      send_frame({OP_READ, address}, data, response, value);
      place_reset(offset, length);
    join
    placements++;
    if (offset <= 0)
      placements_before++;
    if (response != RESPONSE_ACCEPTED) begin
      refusals++;
      if (refusals <= REPORTED_MISSES)
        $display("ERROR %0.3f ns: read of 0x%h answered %b", $realtime, address, response);
      return;
    end
    close_transfer();
    judge_read();
    try_refused(address);
  endtask

  // =====================================================================
  // Run and verdict
  // =====================================================================

  task automatic item(string name, bit passed, string text);
    $display("RINGCAPTURE %s %s %s", passed ? "PASS" : "FAIL", name, text);
  endtask

  initial begin
    int offset_last;
    int lengths;
    int index;
    bit capture_passed;
    bit readback_passed;
    bit transfers_passed;
    bit refusal_passed;

    void'($value$plusargs("seed=%d", seed));
    core_random  = new(seed);
    frame_random = new(seed + 1);

    offset_last       = int'($ceil(4.0 * RING_LONGEST_NS / period_ns));
    lengths           = RESET_LONGEST - RESET_SHORTEST + 1;
    transfer_bound_ns = (RESET_LONGEST + READY_EDGES + 24) * period_ns + 8.0 * RING_LONGEST_NS;

    repeat (RING_RESET_CYCLES)
      @(negedge ring_clk);
    ring_port_reset = 1'b0;
    @(negedge ring_clk);
    ring_reset = 1'b0;
    @(negedge clk);
    core_reset = 1'b0;

    // Every offset meets every ring setting once and every reset length
    // at least twice. The register read turns with the offset. The run
    // stops at a transfer that never ends, because the node's state is
    // unknown from then on.
    index = 0;
    for (int setting = 0; setting < RING_PERIODS * RING_PHASES && stalls == 0; setting++) begin
      for (int offset = OFFSET_FIRST; offset <= offset_last && stalls == 0; offset++) begin
        logic [5:0] address;
        case (index % 3)
          0:       address = REG_EVENTS;
          1:       address = REG_DEPTH;
          default: address = REG_TIMESTEPS;
        endcase
        placement(setting, offset, RESET_SHORTEST + (offset - OFFSET_FIRST + setting) % lengths, address);
        index++;
      end
    end

    $display("ring capture: %0d placements (offsets %0d to %0d clk cycles, resets %0d to %0d cycles, %0d ring settings), %0d with the reset at or before the acknowledge, %0d transfers, %0d performed accesses, %0d cycles at %0.3f ns",
             placements, OFFSET_FIRST, offset_last, RESET_SHORTEST, RESET_LONGEST, RING_PERIODS * RING_PHASES,
             placements_before, transfers, performs, cycle, period_ns);

    capture_passed   = captures > 0 && reset_captures > 0 && capture_misses == 0 && coincidences == 0;
    readback_passed  = readback_misses == 0 && completed_reads > 0 && lost_reads > 0 && cancelled_reads > 0;
    transfers_passed = transfers > 0 && placements > 0 && stalls == 0 && late_transfers == 0 && refusals == 0
                       && mispredicted == 0 && frame_misses == 0;
    refusal_passed   = refusal_attempts > 0 && refusal_misses == 0;
    item("capture", capture_passed,
         $sformatf("%0d of %0d capture edges saw the read data or done flag change within two ring periods before them, smallest distance %0.3f ns (%0.3f ring periods), %0d captures with a core reset in that window, smallest distance there %0.3f ns, %0d coincident clock edges",
                   capture_misses, captures, smallest_distance, smallest_periods, reset_captures, smallest_reset_distance,
                   coincidences));
    item("readback", readback_passed,
         $sformatf("%0d of %0d reads with a wrong readback_valid or READBACK: %0d performed and completed, %0d performed and lost to the reset, %0d cancelled",
                   readback_misses, completed_reads + lost_reads + cancelled_reads, completed_reads, lost_reads,
                   cancelled_reads));
    item("transfers", transfers_passed,
         $sformatf("%0d transfers, %0d over the bound of %0.3f ns, %0d never ended, longest request %0.3f ns, longest busy %0.3f ns, %0d refused, %0d request edges off the placement, %0d bad frames",
                   transfers, late_transfers, transfer_bound_ns, stalls, longest_request, longest_busy, refusals,
                   mispredicted, frame_misses));
    item("refusal", refusal_passed,
         $sformatf("%0d of %0d reads sent while core_ready was low were accepted", refusal_misses, refusal_attempts));

    if (capture_passed && readback_passed && transfers_passed && refusal_passed)
      $display("RINGCAPTURE RESULT PASS");
    else
      $error("RINGCAPTURE RESULT FAIL");
    $finish;
  end

endmodule
