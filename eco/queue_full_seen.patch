Adds queue_full_seen to release 1.4 as a metal-only change for release
1.5. EVENTS bit 1 is set in every clk cycle in which the posterior queue
is full, and is cleared by a core write of EVENTS with bit 1 set unless
the queue is full in the cycle of that write. STATUS bit 6 is its copy
through a two-flop synchronizer on ring_clk and is cleared by the ring
reset. The testbench checks the flag in the queue-full run and across a
ring reset in the ring-reset run.

--- a/rtl/bsd_ring_node.sv
+++ b/rtl/bsd_ring_node.sv
@@ -59,6 +59,7 @@
   logic [15:0] transfer_data_q;
   logic [15:0] core_read_data_q;
   logic        reset_seen_q;
+  logic        queue_full_seen_q;
 
   // =====================================================================
   // Ring domain: status synchronizers
@@ -68,12 +69,14 @@
   logic core_idle_sync;
   logic queue_full_sync;
   logic reset_seen_sync;
+  logic queue_full_seen_sync;
 
   bsd_sync_2ff u_acknowledge_sync (.clk(ring_clk), .reset(ring_reset), .d(acknowledge_q), .q(acknowledge_seen));
   bsd_sync_2ff u_core_ready_sync  (.clk(ring_clk), .reset(ring_reset), .d(core_ready),    .q(core_ready_sync));
   bsd_sync_2ff u_core_idle_sync   (.clk(ring_clk), .reset(ring_reset), .d(core_idle),     .q(core_idle_sync));
   bsd_sync_2ff u_queue_full_sync  (.clk(ring_clk), .reset(ring_reset), .d(queue_full),    .q(queue_full_sync));
   bsd_sync_2ff u_reset_seen_sync  (.clk(ring_clk), .reset(ring_reset), .d(reset_seen_q),  .q(reset_seen_sync));
+  bsd_sync_2ff u_queue_full_seen_sync (.clk(ring_clk), .reset(ring_reset), .d(queue_full_seen_q), .q(queue_full_seen_sync));
 
   // =====================================================================
   // Ring domain: frame position
@@ -144,7 +147,7 @@
     endcase
   end
 
-  assign status_value = {10'd0, reset_seen_sync, queue_full_sync, core_idle_sync, core_ready_sync, readback_valid_q, busy};
+  assign status_value = {9'd0, queue_full_seen_sync, reset_seen_sync, queue_full_sync, core_idle_sync, core_ready_sync, readback_valid_q, busy};
 
   // Ring register read
   always_comb begin
@@ -310,7 +313,7 @@
                                                                      transfer_data_q[6:0];
 
   assign core_register_value = transfer_timesteps_q ? timesteps_q :
-                               transfer_events_q    ? {15'd0, reset_seen_q} :
+                               transfer_events_q    ? {14'd0, queue_full_seen_q, reset_seen_q} :
                                                       {9'd0, depth_q};
 
   always_ff @(posedge clk) begin
@@ -329,6 +332,18 @@
     end
   end
 
+  // A full queue in the cycle of a clearing write sets the flag, so that
+  // no event is lost.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      queue_full_seen_q <= 1'b0;
+    end else if (queue_full) begin
+      queue_full_seen_q <= 1'b1;
+    end else if (perform & transfer_write_q & transfer_events_q & transfer_data_q[1]) begin
+      queue_full_seen_q <= 1'b0;
+    end
+  end
+
   // A timestep that finishes in the cycle of a clearing write is counted
   // before the write, so the register holds 0 after it. The gate opens on
   // any performed access, to keep the held transfer registers, which
--- a/tb/bsd_slice_tb.sv
+++ b/tb/bsd_slice_tb.sv
@@ -37,12 +37,13 @@
   localparam bit [1:0] ERROR    = 2'b10;
   localparam bit [1:0] DATA     = 2'b11;
 
-  localparam int BUSY           = 0;
-  localparam int READBACK_VALID = 1;
-  localparam int CORE_READY     = 2;
-  localparam int CORE_IDLE      = 3;
-  localparam int QUEUE_FULL     = 4;
-  localparam int RESET_SEEN     = 5;
+  localparam int BUSY            = 0;
+  localparam int READBACK_VALID  = 1;
+  localparam int CORE_READY      = 2;
+  localparam int CORE_IDLE       = 3;
+  localparam int QUEUE_FULL      = 4;
+  localparam int RESET_SEEN      = 5;
+  localparam int QUEUE_FULL_SEEN = 6;
 
   // =====================================================================
   // Design
@@ -211,6 +212,16 @@
   bit          taken_before = 0;
   int          read_corners = 0;
 
+  // A full queue holds s_axis_tready low, and a row read holds it low for
+  // one cycle alone. Two low cycles running outside a core reset therefore
+  // show a full queue, and the queue stops being full at the edge where
+  // s_axis_tready rises again. A queue that never held 256 rows, by the
+  // count above, cannot have been full.
+  int          ready_low_run = 0;
+  bit          queue_was_full = 0;
+  bit          queue_could_fill = 0;
+  longint      full_end_edge = -1;
+
   always @(negedge clk) begin
     bit taken;
     bit ready_low;
@@ -273,6 +284,23 @@
     ready_low_before    = ready_low;
     ready_judged_before = judged;
     taken_before        = taken;
+
+    // Full queue seen at the ports
+    if (rst_n !== 1'b1) begin
+      queue_was_full   = 0;
+      queue_could_fill = 0;
+    end
+    if (core_reset_applied && rst_n === 1'b1 && core_release_edges > 3) begin
+      if (!ready_low && ready_low_run >= 2)
+        full_end_edge = cycle;
+      ready_low_run = ready_low ? ready_low_run + 1 : 0;
+      if (ready_low_run >= 2)
+        queue_was_full = 1;
+      if (queued_rows >= QUEUE_ROWS)
+        queue_could_fill = 1;
+    end else begin
+      ready_low_run = 0;
+    end
   end
 
   // =====================================================================
@@ -557,8 +585,8 @@
 
     task automatic read_status(output bit [15:0] status);
       expect_access(OP_STATUS, REG_STATUS, 16'(idle_random.next()), DATA, status);
-      if (status[15:6] !== '0)
-        fail($sformatf("STATUS unused bits are %h", status[15:6]));
+      if (status[15:7] !== '0)
+        fail($sformatf("STATUS unused bits are %h", status[15:7]));
     endtask
 
     task automatic read_ring_register(input bit [5:0] register, output bit [15:0] value);
@@ -603,6 +631,33 @@
         fail($sformatf("%s: register %h reads %h, expected %h", what, register, value, expected));
     endtask
 
+    // EVENTS.queue_full_seen is known at the ports only where the queue
+    // was surely full, or could not fill, since the last core reset. No
+    // run that calls this clears the flag by a write.
+    task automatic expect_events(input bit reset_seen, input string what);
+      bit [15:0] value;
+      bit        was_full;
+      was_full = queue_was_full;
+      core_read(REG_EVENTS, value);
+      if (value[15:2] !== '0 || value[0] !== reset_seen || was_full && value[1] !== 1'b1
+          || !queue_could_fill && value[1] !== 1'b0)
+        fail($sformatf("%s: EVENTS reads %h, expected reset_seen %b with the queue %s", what, value, reset_seen,
+                       was_full ? "full since the last core reset" :
+                       queue_could_fill ? "perhaps full" : "never full"));
+    endtask
+
+    task automatic expect_events_write(input bit [15:0] data, input bit [15:0] expected_before,
+                                       input bit [15:0] expected_after, input string what);
+      bit [15:0] first;
+      bit [15:0] second;
+      core_read(REG_EVENTS, first);
+      core_write(REG_EVENTS, data);
+      core_read(REG_EVENTS, second);
+      if (first !== expected_before || second !== expected_after)
+        fail($sformatf("%s: EVENTS %h before and %h after writing %h, expected %h and %h", what, first, second,
+                       data, expected_before, expected_after));
+    endtask
+
     task automatic expect_status_bit(input int bit_index, input bit expected, input string what);
       bit [15:0] status;
       int        polls;
@@ -1079,7 +1134,11 @@
         fail($sformatf("STATUS %h with the queue full", status));
       if (m_axis_tvalid !== 1'b1)
         fail("no base-call beat waits while the queue is full");
+      if (status[QUEUE_FULL_SEEN] !== 1'b1)
+        fail($sformatf("STATUS %h with the queue full has queue_full_seen clear", status));
       $display("queue full: %0d beats taken before the stall", beats_sent);
+      expect_core_register(REG_EVENTS, 16'h3, "EVENTS with the queue full");
+      expect_events_write(16'h2, 16'h3, 16'h3, "clearing write with the queue full");
 
       // Clearing write with the queue full
       // m_axis_tready is held low and no beat has been taken for 2000
@@ -1116,6 +1175,184 @@
       wait_drained(80000, "queue full");
       expect_idle("after the full queue");
       expect_timesteps("after a clearing write with the queue full");
+      queue_full_seen_events();
+    endtask
+
+    // =====================================================================
+    // EVENTS.queue_full_seen
+    // =====================================================================
+
+    task automatic queue_full_seen_events();
+      bsd_chunk_builder builder;
+      input_beat_t      beats[$];
+      int               path[$];
+      bit [15:0]        status;
+      bit [15:0]        first;
+      bit [15:0]        value;
+      bit [7:0]         reply[$];
+      int               full_end;
+      int               offset;
+
+      // Held after the drain, and left by a write of bit 0
+      expect_status_bit(QUEUE_FULL_SEEN, 1'b1, "after the full queue drained");
+      expect_events_write(16'h1, 16'h3, 16'h2, "reset_seen cleared after the full queue");
+      expect_status_bit(RESET_SEEN, 1'b0, "after clearing reset_seen");
+      read_status(status);
+      if (status[QUEUE_FULL_SEEN] !== 1'b1)
+        fail($sformatf("STATUS %h after clearing reset_seen has queue_full_seen clear", status));
+
+      // Other core registers written with bit 1 set
+      write_depth(depth_max - 1);
+      clear_timesteps(16'hFFFF);
+      write_depth(depth_max);
+      expect_core_register(REG_EVENTS, 16'h2, "EVENTS after writes of DEPTH and TIMESTEPS");
+
+      // A ring reset clears the STATUS copy, which then follows EVENTS
+      // again. The STATUS frame waits behind two idle bytes, so that its
+      // byte 1 is taken at the fifth ring edge after the release, before
+      // the synchronizers have followed. core_ready confirms that timing.
+      ring_rst_n = 1'b0;
+      repeat (RING_RESET_CYCLES)
+        @(posedge ring_clk);
+      @(negedge ring_clk);
+      #0.1;
+      ring_rst_n = 1'b1;
+      ring_sequence('{frame_byte(8'h00, 0, 0), frame_byte(8'h00, 0, 0), frame_byte(8'h00),
+                      frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00)}, reply);
+      first = {reply[3], reply[2]};
+      if (reply[1] !== {DATA, REG_STATUS} || first[CORE_READY] !== 1'b0)
+        fail($sformatf("the first STATUS frame after a ring reset answered %p, after the synchronizers", reply));
+      read_status(status);
+      if (first[QUEUE_FULL_SEEN] !== 1'b0 || status[QUEUE_FULL_SEEN] !== 1'b1)
+        fail($sformatf("STATUS %h in the first frame after a ring reset and %h after it, %s", first, status,
+                       "expected queue_full_seen 0 and 1"));
+      expect_events_write(16'h2, 16'h2, 16'h0, "clearing write after a ring reset");
+      expect_status_bit(QUEUE_FULL_SEEN, 1'b0, "after clearing queue_full_seen");
+
+      // The same chunk after each core reset leaves the queue full with no
+      // beat waiting, and the first row read afterwards frees a place in
+      // the same cycle each time. The core clock is held while a clearing
+      // write crosses, so that it is performed in the last full cycle,
+      // where the flag must stay set, or in the cycle after it.
+      builder = new(data_random, model);
+      void'(random_moves(data_random, QUEUE_ROWS + 12, path));
+      builder.clean_path(path, 1);
+      beats = builder.beats;
+
+      full_queue_attempt(beats, 16'h0, -1, 0.0, full_end, status);
+      $display("queue_full_seen: the queue stops being full %0d cycles after the first beat", full_end);
+      expect_core_register(REG_EVENTS, 16'h3, "EVENTS after the queue filled");
+      expect_status_bit(QUEUE_FULL_SEEN, 1'b1, "after the queue filled");
+
+      // Clearing write in the last full cycle
+      full_queue_attempt(beats, 16'h3, full_end - 3, 35.01, offset, status);
+      if (offset != full_end)
+        fail($sformatf("the queue stopped being full %0d cycles after the first beat, first %0d", offset, full_end));
+      expect_core_register(REG_EVENTS, 16'h3, "EVENTS after a clearing write in the last full cycle");
+
+      // Clearing write with the queue no longer full. The core clock is
+      // released early in the frame, so that the STATUS frame behind it
+      // reads bit 6 two ring cycles after the clear, when it must follow.
+      read_status(first);
+      @(negedge clk);
+      core_clock_held = 1;
+      held_events_write(16'h2, 35.01, status);
+      if (first[QUEUE_FULL_SEEN] !== 1'b1 || status[QUEUE_FULL_SEEN] !== 1'b0)
+        fail($sformatf("STATUS %h before a clearing write and %h two ring cycles after it, %s", first, status,
+                       "expected queue_full_seen 1 and 0"));
+      expect_core_register(REG_EVENTS, 16'h1, "EVENTS after a clearing write with the queue not full");
+
+      // Clearing write in the cycle after the last full one. The clock is
+      // released a ring cycle later than above, so that bit 6 is read one
+      // ring cycle after the clear, before it can follow.
+      full_queue_attempt(beats, 16'h1, full_end - 2, 45.01, offset, status);
+      if (offset != full_end)
+        fail($sformatf("the queue stopped being full %0d cycles after the first beat, first %0d", offset, full_end));
+      core_read(REG_EVENTS, value);
+      if (status[QUEUE_FULL_SEEN] !== 1'b1 || value !== 16'h1)
+        fail($sformatf("STATUS %h one ring cycle after a clearing write %s, then EVENTS %h, %s", status,
+                       "in the cycle after the last full one", value, "expected queue_full_seen 1 and EVENTS 0001"));
+      $display("queue_full_seen: clearing writes in the last full cycle and the next one as expected");
+
+      core_reset(CORE_RESET_CYCLES);
+      expect_idle("after the queue_full_seen writes");
+    endtask
+
+    // Runs the chunk after a core reset, and returns the cycle, counted
+    // from the first beat, at which the queue stops being full with no beat
+    // left to send. Unless hold_offset is negative, a write of EVENTS with
+    // bit 1 is performed at edge hold_offset + 3 from the first beat, and
+    // the STATUS that follows it is returned.
+    task automatic full_queue_attempt(input input_beat_t beats[$], input bit [15:0] events_before,
+                                      input int hold_offset, input real release_ns,
+                                      output int full_end, output bit [15:0] status);
+      longint    first_edge;
+      bit [15:0] earlier;
+      bit [15:0] later;
+
+      status = '0;
+
+      // A core reset clears the flag
+      core_read(REG_EVENTS, earlier);
+      core_reset(CORE_RESET_CYCLES);
+      first_edge = cycle + 600;
+      core_read(REG_EVENTS, later);
+      if (earlier !== events_before || later !== 16'h1)
+        fail($sformatf("EVENTS %h before a core reset and %h after it, expected %h and 0001", earlier, later,
+                       events_before));
+      if (cycle >= first_edge)
+        fail("EVENTS read after the core reset took too long");
+      while (cycle < first_edge)
+        @(negedge clk);
+
+      send(beats);
+      while (send_queue.size() > 0 || presenting)
+        @(negedge clk);
+      full_end_edge = -1;
+      if (hold_offset >= 0) begin
+        if (cycle >= first_edge + hold_offset)
+          fail($sformatf("the last beat was taken %0d cycles after the first, too late for the write",
+                         cycle - first_edge));
+        while (cycle < first_edge + hold_offset)
+          @(negedge clk);
+        core_clock_held = 1;
+        held_events_write(16'h2, release_ns, status);
+      end
+      while (full_end_edge < 0 && cycle < first_edge + 2000)
+        @(negedge clk);
+      if (full_end_edge < 0)
+        fail("the queue was not full after the last beat");
+      full_end = int'(full_end_edge - first_edge);
+      wait_cycles(20);
+    endtask
+
+    // Called with clk held. The request of the write crosses in the
+    // third clk cycle after the release, which comes release_ns after byte
+    // 0 is driven (byte 3 is taken at 35 ns). The STATUS frame behind it
+    // takes byte 1 at 65 ns.
+    task automatic held_events_write(input bit [15:0] data, input real release_ns, output bit [15:0] status);
+      bit [7:0] reply[$];
+      int       starts;
+
+      starts = frame_starts;
+      fork
+        ring_sequence('{frame_byte(8'h00), frame_byte({OP_WRITE, REG_EVENTS}), frame_byte(data[7:0]),
+                        frame_byte(data[15:8]), frame_byte(8'h5A, 0),
+                        frame_byte(8'h00), frame_byte({OP_STATUS, REG_STATUS}), frame_byte(8'h00), frame_byte(8'h00)},
+                      reply);
+        begin
+          #0.01;
+          while (frame_starts == starts) begin
+            @(negedge ring_clk);
+            #0.01;
+          end
+          #(frame_start_time + release_ns - $realtime);
+          core_clock_held = 0;
+        end
+      join
+      if (reply[1][7:6] !== ACCEPTED || reply[6][7:6] !== DATA)
+        fail($sformatf("EVENTS write with clk held and a STATUS frame answered %p", reply));
+      status = {reply[8], reply[7]};
     endtask
 
     // =====================================================================
@@ -1191,7 +1428,7 @@
       expect_access(OP_NONE,  REG_DEPTH,    16'h0004, ERROR, value);
       expect_access(OP_NONE,  REG_IDENT,    16'h0005, ERROR, value);
       expect_access(OP_STATUS, 6'h15, 16'hFFFF, DATA, value);
-      if (value[15:6] !== '0 || value[BUSY])
+      if (value[15:7] !== '0 || value[BUSY])
         fail($sformatf("STATUS %h through register 15", value));
       expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after the error frames");
 
@@ -1516,7 +1753,7 @@
       wait_cycles(500);
       ring_reset(RING_RESET_CYCLES);
       wait_ring_out_of_reset();
-      expect_core_register(REG_EVENTS, 16'h0, "EVENTS after a ring reset");
+      expect_events(1'b0, "EVENTS after a ring reset");
 
       wait_drained(60000, "ring reset in mid-traffic");
       ready_percent = 100;
