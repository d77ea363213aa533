// =====================================================================
// xcheck_tb.sv : unknown control outputs after each reset
// =====================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // =====================================================================
  // Design
  // =====================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [319:0] s_axis_tdata = '0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire  [63:0]  m_axis_tdata;
  wire  [29:0]  m_axis_tuser;
  wire          m_axis_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // The ring clock is not a multiple of the core clock, so that the
  // crossings see every phase.
  always #0.625 clk = ~clk;
  always #5.03  ring_clk = ~ring_clk;

  // =====================================================================
  // Monitors
  // =====================================================================

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 6;
  localparam int TAKE_EFFECT       = 3;

  typedef enum int {TREADY, TVALID, BEAT, SCAN, FRAME, RING_DATA} output_index;
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_beat", "scan_out", "ring_out_frame",
                             "ring_out_data"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  bit core_watch = 1'b0;
  bit ring_watch = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  task automatic judge(output_index index, logic known_value);
    checked[index]++;
    if (!known_value) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // A domain is watched from the third edge of its first reset on, the
  // latest point at which its port flops must be held. Outputs are read
  // between edges.
  always @(posedge clk) begin
    core_low_edges = (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges >= TAKE_EFFECT) core_watch = 1'b1;
  end

  always @(negedge clk) begin
    if (core_watch) begin
      judge(TREADY, !$isunknown(s_axis_tready));
      judge(TVALID, !$isunknown(m_axis_tvalid));
      judge(SCAN, !$isunknown(scan_out));
      if (m_axis_tvalid === 1'b1)
        judge(BEAT, !$isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}));
    end
  end

  always @(posedge ring_clk) begin
    ring_low_edges = (ring_rst_n === 1'b0) ? ring_low_edges + 1 : 0;
    if (ring_low_edges >= TAKE_EFFECT) ring_watch = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      judge(FRAME, !$isunknown(ring_out_frame));
      if (ring_out_frame === 1'b1)
        judge(RING_DATA, !$isunknown(ring_out_data));
    end
  end

  // =====================================================================
  // Traffic
  // =====================================================================

  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // At power-up rst_n is released with ring_rst_n, after the ring's minimum
  // length, so that no random ring request meets a running core.
  task automatic power_up_reset();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic send_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      for (int word = 0; word < 10; word++) s_axis_tdata[32 * word +: 32] = $urandom;
      s_axis_tuser = 24'h5a0000 + beat;
      s_axis_tlast = (beat % 4 == 3);
      // Give up on a beat that an unknown ready never takes, so that the
      // run still ends with its report.
      for (int waited = 0; waited < 4000; waited++) begin
        @(posedge clk);
        if (s_axis_tready === 1'b1) break;
      end
    end
    @(negedge clk) s_axis_tvalid = 1'b0;
  endtask

  task automatic ring_frame(logic [7:0] operation, logic [15:0] data);
    logic [7:0] frame [4];
    frame = '{8'd0, operation, data[7:0], data[15:8]};
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_traffic();
    ring_frame(8'h00, 16'h0000);
    ring_frame(8'h50, 16'd20);
    repeat (8) @(negedge ring_clk);
    ring_frame(8'h90, 16'h0000);
    repeat (8) @(negedge ring_clk);
    ring_frame(8'h81, 16'h0000);
  endtask

  // The base-call stream stalls at random while traffic runs.
  bit downstream_on = 1'b0;

  always @(negedge clk)
    m_axis_tready <= downstream_on && ($urandom % 4 != 0);

  task automatic traffic(int beats);
    downstream_on = 1'b1;
    fork
      send_beats(beats);
      ring_traffic();
    join
    repeat (400) @(negedge clk);
  endtask

  // =====================================================================
  // Scenarios
  // =====================================================================

  string scenario;

  // m_axis_tready stays low from power-up until the first traffic, so that
  // state which a reset misses is not cleared by a transfer.
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "both";
    #20;
    case (scenario)
      // Both resets together from power-up.
      "both": begin
        power_up_reset();
        repeat (200) @(negedge clk);
        traffic(8);
        fork
          core_reset();
          ring_reset();
        join
        traffic(8);
      end

      // The ring is reset and idle while the core is still unknown, then
      // the core reset comes alone, and again in mid-traffic.
      "core": begin
        ring_reset();
        repeat (20) @(negedge ring_clk);
        core_reset();
        repeat (200) @(negedge clk);
        traffic(8);
        fork
          send_beats(8);
          begin
            repeat (30) @(negedge clk);
            core_reset();
          end
        join
        traffic(8);
      end

      // After power-up the ring reset comes alone in mid-traffic, and again
      // in mid-frame.
      "ring": begin
        power_up_reset();
        repeat (200) @(negedge clk);
        fork
          send_beats(8);
          ring_reset();
        join
        traffic(8);
        fork
          ring_frame(8'h50, 16'd30);
          begin
            repeat (2) @(negedge ring_clk);
            ring_reset();
          end
        join
        traffic(8);
      end

      default: $fatal(1, "XCHECK unknown scenario %s", scenario);
    endcase

    begin
      int failures;
      failures = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (checked[index] == 0 || unknown[index] != 0) failures++;
        $display("XCHECK %s %s %0d of %0d sampled cycles unknown%s", (checked[index] == 0 || unknown[index] != 0)
                 ? "FAIL" : "PASS", names[index], unknown[index], checked[index],
                 unknown[index] != 0 ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      end
      if (failures == 0) $display("XCHECK RESULT PASS");
      else $error("XCHECK RESULT FAIL %0d outputs", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "XCHECK watchdog");
  end

endmodule
