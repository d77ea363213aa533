--- a/rtl/bsd_ring_node.sv
+++ b/rtl/bsd_ring_node.sv
@@ -20,17 +20,19 @@
   input  logic       core_ready,
   input  logic       core_idle,
   input  logic       queue_full,
+  input  logic       timestep_done,
   output logic [6:0] depth
 );
 
   localparam int ROWS_PER_READ = (BEAM_WIDTH <= 32) ? 1 : 2;
   localparam int DEPTH_MAX     = (5 * BEAM_WIDTH - 16) / (2 * ROWS_PER_READ);
 
-  localparam logic [5:0] REG_STATUS   = 6'h00;
-  localparam logic [5:0] REG_READBACK = 6'h01;
-  localparam logic [5:0] REG_IDENT    = 6'h02;
-  localparam logic [5:0] REG_DEPTH    = 6'h10;
-  localparam logic [5:0] REG_EVENTS   = 6'h11;
+  localparam logic [5:0] REG_STATUS    = 6'h00;
+  localparam logic [5:0] REG_READBACK  = 6'h01;
+  localparam logic [5:0] REG_IDENT     = 6'h02;
+  localparam logic [5:0] REG_DEPTH     = 6'h10;
+  localparam logic [5:0] REG_EVENTS    = 6'h11;
+  localparam logic [5:0] REG_TIMESTEPS = 6'h12;
 
   localparam logic [1:0] OP_STATUS = 2'b00;
   localparam logic [1:0] OP_WRITE  = 2'b01;
@@ -50,6 +52,7 @@
   logic        acknowledge_seen;
   logic        transfer_write_q;
   logic        transfer_events_q;
+  logic        transfer_timesteps_q;
   logic [15:0] transfer_data_q;
   logic [15:0] core_read_data_q;
   logic        reset_seen_q;
@@ -107,6 +110,7 @@
   logic        start_pending_q;
   logic        operation_write_q;
   logic        operation_events_q;
+  logic        operation_timesteps_q;
   logic [15:0] read_value_q;
   logic [7:0]  write_low_q;
   logic        readback_valid_q;
@@ -124,7 +128,7 @@
   assign busy             = request_q | acknowledge_seen;
   assign operation        = ring_in_data[7:6];
   assign register_address = ring_in_data[5:0];
-  assign core_register    = (register_address == REG_DEPTH) | (register_address == REG_EVENTS);
+  assign core_register    = (register_address == REG_DEPTH) | (register_address == REG_EVENTS) | (register_address == REG_TIMESTEPS);
   assign ring_register    = (register_address == REG_STATUS) | (register_address == REG_READBACK) | (register_address == REG_IDENT);
 
   // Response
@@ -150,23 +154,25 @@
 
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
-      addressed_q        <= 1'b0;
-      send_data_q        <= 1'b0;
-      start_pending_q    <= 1'b0;
-      operation_write_q  <= 1'b0;
-      operation_events_q <= 1'b0;
-      read_value_q       <= '0;
-      write_low_q        <= '0;
+      addressed_q           <= 1'b0;
+      send_data_q           <= 1'b0;
+      start_pending_q       <= 1'b0;
+      operation_write_q     <= 1'b0;
+      operation_events_q    <= 1'b0;
+      operation_timesteps_q <= 1'b0;
+      read_value_q          <= '0;
+      write_low_q           <= '0;
     end else begin
       if (at_byte0) begin
         addressed_q <= (ring_in_data == 8'd0);
       end
       if (at_byte1) begin
-        send_data_q        <= (response == RESPONSE_DATA);
-        start_pending_q    <= (response == RESPONSE_ACCEPTED);
-        operation_write_q  <= (operation == OP_WRITE);
-        operation_events_q <= (register_address == REG_EVENTS);
-        read_value_q       <= (operation == OP_STATUS) ? status_value : ring_register_value;
+        send_data_q           <= (response == RESPONSE_DATA);
+        start_pending_q       <= (response == RESPONSE_ACCEPTED);
+        operation_write_q     <= (operation == OP_WRITE);
+        operation_events_q    <= (register_address == REG_EVENTS);
+        operation_timesteps_q <= (register_address == REG_TIMESTEPS);
+        read_value_q          <= (operation == OP_STATUS) ? status_value : ring_register_value;
       end
       if (at_byte2) begin
         write_low_q <= ring_in_data;
@@ -220,9 +226,10 @@
   // the access that they describe.
   always_ff @(posedge ring_clk) begin
     if (transfer_start) begin
-      transfer_write_q  <= operation_write_q;
-      transfer_events_q <= operation_events_q;
-      transfer_data_q   <= {ring_in_data, write_low_q};
+      transfer_write_q     <= operation_write_q;
+      transfer_events_q    <= operation_events_q;
+      transfer_timesteps_q <= operation_timesteps_q;
+      transfer_data_q      <= {ring_in_data, write_low_q};
     end
   end
 
@@ -291,6 +298,7 @@
 
   logic [6:0]  depth_q;
   logic [6:0]  depth_clamped;
+  logic [15:0] timesteps_q;
   logic [15:0] core_register_value;
 
   // Depth clamp
@@ -298,12 +306,14 @@
                          (transfer_data_q > 16'(DEPTH_MAX))        ? 7'(DEPTH_MAX) :
                                                                      transfer_data_q[6:0];
 
-  assign core_register_value = transfer_events_q ? {15'd0, reset_seen_q} : {9'd0, depth_q};
+  assign core_register_value = transfer_timesteps_q ? timesteps_q :
+                               transfer_events_q    ? {15'd0, reset_seen_q} :
+                                                      {9'd0, depth_q};
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       depth_q <= 7'(DEPTH_MAX);
-    end else if (perform & transfer_write_q & ~transfer_events_q) begin
+    end else if (perform & transfer_write_q & ~transfer_events_q & ~transfer_timesteps_q) begin
       depth_q <= depth_clamped;
     end
   end
@@ -316,6 +326,18 @@
     end
   end
 
+  // A timestep that finishes in the cycle of a clearing write is counted
+  // before the write, so the register holds 0 after it.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      timesteps_q <= '0;
+    end else if (perform & transfer_write_q & transfer_timesteps_q) begin
+      timesteps_q <= '0;
+    end else if (timestep_done) begin
+      timesteps_q <= timesteps_q + 16'd1;
+    end
+  end
+
   // Read data for READBACK
   // No reset: the ring samples this register once it sees the acknowledge,
   // and a core reset at that moment must not change it under the sampling.
--- a/rtl/bsd_slice.sv
+++ b/rtl/bsd_slice.sv
@@ -293,6 +293,7 @@
     .core_ready      (core_ready),
     .core_idle       (core_idle),
     .queue_full      (queue_full),
+    .timestep_done   (row_write),
     .depth           (depth_register)
   );
 
--- a/model/bsd_model.sv
+++ b/model/bsd_model.sv
@@ -118,6 +118,7 @@
     int        rank_bits;
     int        depth_max;
     int        depth;
+    bit [15:0] timesteps;
 
     // Chunk state
     bit        chunk_open;
@@ -161,6 +162,7 @@
       rank_bits            = ceil_log2(width);
       depth_max            = depth_limit(width);
       depth                = depth_max;
+      timesteps            = '0;
       chunks_done          = 0;
       steps_done           = 0;
       collisions           = 0;
@@ -180,6 +182,7 @@
       rank_bits            = other.rank_bits;
       depth_max            = other.depth_max;
       depth                = other.depth;
+      timesteps            = other.timesteps;
       chunk_open           = other.chunk_open;
       chunk_depth          = other.chunk_depth;
       chunk_user           = other.chunk_user;
@@ -225,11 +228,16 @@
       depth = clamp_depth(value);
     endfunction
 
+    function void write_timesteps();
+      timesteps = '0;
+    endfunction
+
     // A core reset loses the chunk in progress and the bases not yet
     // packed. Beats already made stay queued: the scoreboard decides
     // which of them the reset took.
     function void reset_core();
-      depth = depth_max;
+      depth     = depth_max;
+      timesteps = '0;
       drop_chunk();
     endfunction
 
@@ -378,7 +386,9 @@
     // Traceback
     // =================================================================
 
+    // A timestep counts as finished when its row is written
     function void add_row(int parents[$], bit [2:0] moves[$]);
+      timesteps++;
       row_size.push_back(parents.size());
       for (int rank = 0; rank < beam_width; rank++) begin
         row_parent.push_back(rank < parents.size() ? parents[rank] : 0);
--- a/tb/bsd_model_check.sv
+++ b/tb/bsd_model_check.sv
@@ -247,6 +247,33 @@
     end
   endfunction
 
+  // =====================================================================
+  // Timestep count
+  // =====================================================================
+
+  function automatic void check_timesteps();
+    bsd_model model;
+    model = new(32);
+    model.start_chunk(24'h000009);
+    expect_value("timesteps at start", model.timesteps, 0);
+
+    add(model, 0, 0, 0, 4, 5, 6, 3);
+    add(model, 0, 1, 2, 4, 5, 6, 3);
+    expect_value("timesteps after two rows", model.timesteps, 2);
+    model.write_timesteps();
+    expect_value("timesteps cleared", model.timesteps, 0);
+
+    model.timesteps = 16'hFFFE;
+    add(model, 0, 1, 2, 4, 5, 6, 3);
+    expect_value("timesteps at 65535", model.timesteps, 16'hFFFF);
+    add(model, 0, 1, 2, 4, 5, 6, 3);
+    expect_value("timesteps wrapped", model.timesteps, 0);
+
+    model.timesteps = 16'd7;
+    model.reset_core();
+    expect_value("timesteps after a core reset", model.timesteps, 0);
+  endfunction
+
   function automatic int check_model();
     failures = 0;
     check_arithmetic();
@@ -254,6 +281,7 @@
     check_root();
     check_walk();
     check_packing();
+    check_timesteps();
     return failures;
   endfunction
 
--- a/tb/bsd_slice_tb.sv
+++ b/tb/bsd_slice_tb.sv
@@ -16,12 +16,14 @@
   localparam int CORE_RESET_CYCLES = 8;
   localparam int RING_RESET_CYCLES = 6;
   localparam int WATCHDOG_CYCLES   = 400000;
+  localparam int WRAP_WATCHDOG     = 1500000;
 
-  localparam bit [5:0] REG_STATUS   = 6'h00;
-  localparam bit [5:0] REG_READBACK = 6'h01;
-  localparam bit [5:0] REG_IDENT    = 6'h02;
-  localparam bit [5:0] REG_DEPTH    = 6'h10;
-  localparam bit [5:0] REG_EVENTS   = 6'h11;
+  localparam bit [5:0] REG_STATUS    = 6'h00;
+  localparam bit [5:0] REG_READBACK  = 6'h01;
+  localparam bit [5:0] REG_IDENT     = 6'h02;
+  localparam bit [5:0] REG_DEPTH     = 6'h10;
+  localparam bit [5:0] REG_EVENTS    = 6'h11;
+  localparam bit [5:0] REG_TIMESTEPS = 6'h12;
 
   localparam bit [1:0] OP_STATUS = 2'b00;
   localparam bit [1:0] OP_WRITE  = 2'b01;
@@ -159,10 +161,13 @@
     $finish;
   endtask
 
+  // The wrap run alone takes some 660,000 cycles
   initial begin
-    repeat (WATCHDOG_CYCLES)
+    int limit;
+    limit = $test$plusargs("test=timesteps_wrap") ? WRAP_WATCHDOG : WATCHDOG_CYCLES;
+    repeat (limit)
       @(posedge clk);
-    fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES));
+    fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, limit));
     finish_run();
   end
 
@@ -584,6 +589,43 @@
     endtask
 
     // =====================================================================
+    // TIMESTEPS
+    // =====================================================================
+
+    // The model counts a timestep as it takes it, the slice when its row
+    // is written. The two agree only once every accepted timestep has
+    // finished, so these checks follow a drain or a frozen core.
+    function automatic bit timesteps_match(bit [15:0] value, string what);
+      if (value !== model.timesteps) begin
+        fail($sformatf("TIMESTEPS %s: %0d, expected %0d", what, value, model.timesteps));
+        return 0;
+      end
+      return 1;
+    endfunction
+
+    task automatic expect_timesteps(input string what);
+      bit [15:0] value;
+      int        errors_before;
+      errors_before = errors;
+      core_read(REG_TIMESTEPS, value);
+      if (timesteps_match(value, what) && errors == errors_before)
+        $display("TIMESTEPS %s %0d as expected", what, value);
+    endtask
+
+    task automatic clear_timesteps(input bit [15:0] value);
+      core_write(REG_TIMESTEPS, value);
+      model.write_timesteps();
+    endtask
+
+    task automatic send_single_chunks(input int count);
+      bsd_chunk_builder builder;
+      builder = new(data_random, model);
+      repeat (count)
+        builder.workload(1, 1);
+      send(builder.beats);
+    endtask
+
+    // =====================================================================
     // Resets
     // =====================================================================
 
@@ -771,6 +813,7 @@
         fail($sformatf("workload data converged on %0d rows and forced %0d", model.total_converged_rows,
                        model.total_forced_rows));
       expect_idle("after the workload");
+      expect_timesteps("workload");
     endtask
 
     // =====================================================================
@@ -919,6 +962,9 @@
       int               path[$];
       bit [15:0]        status;
       int               waited;
+      bit [15:0]        held;
+      bit [15:0]        value;
+      int               sent;
 
       builder = new(data_random, model);
       void'(random_moves(data_random, 520, path));
@@ -942,9 +988,41 @@
         fail("no base-call beat waits while the queue is full");
       $display("queue full: %0d beats taken before the stall", beats_sent);
 
+      // Clearing write with the queue full
+      // m_axis_tready is held low and no beat has been taken for 2000
+      // cycles, so the traceback has stopped and no timestep can finish
+      // until the output runs again. Equal reads on both sides of the write, and
+      // no beat taken meanwhile, confirm that the count stood still. The
+      // timesteps still queued are then counted after the write, exactly.
+      sent = beats_sent;
+      core_read(REG_TIMESTEPS, held);
+      wait_cycles(200);
+      core_read(REG_TIMESTEPS, value);
+      if (value !== held)
+        fail($sformatf("TIMESTEPS moved from %0d to %0d with the queue full", held, value));
+      clear_timesteps(16'(idle_random.next()));
+      core_read(REG_TIMESTEPS, value);
+      if (value !== 16'h0)
+        fail($sformatf("TIMESTEPS %0d after a clearing write with the queue full", value));
+      wait_cycles(200);
+      core_read(REG_TIMESTEPS, value);
+      if (value !== 16'h0)
+        fail($sformatf("TIMESTEPS %0d with the queue full, 200 cycles after a clearing write", value));
+      if (beats_sent != sent)
+        fail("the posterior queue took a beat while TIMESTEPS was cleared");
+
+      // The 256 rows of the full queue have not started. Besides them at
+      // most one timestep waits in the score register and one is in progress.
+      if (held > sent - 256 || held < sent - 258)
+        fail($sformatf("TIMESTEPS %0d with the queue full after %0d beats, expected %0d to %0d",
+                       held, sent, sent - 258, sent - 256));
+      $display("queue full: TIMESTEPS %0d before the clear, %0d beats sent", held, beats_sent);
+      model.timesteps = 16'(sent) - held;
+
       ready_held_low = 0;
       wait_drained(80000, "queue full");
       expect_idle("after the full queue");
+      expect_timesteps("after a clearing write with the queue full");
     endtask
 
     // =====================================================================
@@ -975,6 +1053,7 @@
       expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH at reset");
       expect_status_bit(READBACK_VALID, 1'b1, "after a core read");
       expect_core_register(REG_EVENTS, 16'h1, "EVENTS at reset");
+      expect_timesteps("at reset");
 
       // Clear reset_seen
       core_write(REG_EVENTS, 16'h1);
@@ -1010,7 +1089,7 @@
 
       // Errors
       expect_access(OP_READ,  6'h03, 16'h1234, ERROR, value);
-      expect_access(OP_READ,  6'h12, 16'h5678, ERROR, value);
+      expect_access(OP_READ,  6'h13, 16'h5678, ERROR, value);
       expect_access(OP_READ,  6'h3F, 16'h9ABC, ERROR, value);
       expect_access(OP_WRITE, REG_STATUS,   16'h0001, ERROR, value);
       expect_access(OP_WRITE, REG_READBACK, 16'h00FF, ERROR, value);
@@ -1107,6 +1186,77 @@
       ready_held_low = 0;
       wait_drained(20000, "ring chunk");
       expect_idle("after the ring chunk");
+
+      // TIMESTEPS counts the chunk, and a write of any value clears it
+      // without touching DEPTH
+      expect_timesteps("after the ring chunk");
+      clear_timesteps(16'hFFFF);
+      expect_timesteps("after writing FFFF");
+      expect_core_register(REG_DEPTH, 16'd7, "DEPTH after a TIMESTEPS write");
+      send_single_chunks(3);
+      wait_drained(5000, "TIMESTEPS chunks");
+      expect_timesteps("after three timesteps");
+      expect_timesteps("read a second time");
+      clear_timesteps(16'h0000);
+      expect_timesteps("after writing 0");
+      clear_against_handover();
+    endtask
+
+    // A clearing write meets the handover of a chunk of one timestep. The
+    // beat is sent one cycle earlier each time, so that its handover moves
+    // across the cycle in which the write is performed. The count before
+    // the write is at least 1, so a handover that overrode the write would
+    // leave 2 or more. Otherwise the ports give 0 (handover in the write's
+    // cycle or before it) or 1 (after it), and 1 must turn to 0 for good.
+    task automatic clear_against_handover();
+      bsd_chunk_builder builder;
+      bit [15:0]        value;
+      int               lead;
+      int               counted;
+      int               cleared;
+      int               starts;
+
+      counted = 0;
+      cleared = 0;
+      for (lead = 40; lead >= 0 && cleared < 3; lead--) begin
+        if (model.timesteps == 0) begin
+          send_single_chunks(1);
+          wait_drained(5000, "chunk before a clearing write");
+        end
+        builder = new(data_random, model);
+        builder.workload(1, 1);
+
+        // Byte 0 leaves at the next falling ring edge, 8 cycles from here.
+        // The core performs the write about 31 cycles later, so a beat
+        // sent 40 cycles from here always finishes after it.
+        @(negedge ring_clk);
+        #0.01;
+        starts = frame_starts;
+        ring_send.push_back(frame_byte(8'h00, 1, 0));
+        ring_send.push_back(frame_byte({OP_WRITE, REG_TIMESTEPS}, 1, 0));
+        ring_send.push_back(frame_byte(8'(idle_random.next()), 1, 0));
+        ring_send.push_back(frame_byte(8'(idle_random.next()), 1, 0));
+        ring_send.push_back(frame_byte(8'h00, 0, 0));
+        wait_cycles(lead);
+        send(builder.beats);
+        wait_drained(5000, "chunk against a clearing write");
+        if (frame_starts == starts)
+          fail("the clearing write frame was not sent");
+
+        core_read(REG_TIMESTEPS, value);
+        if (value > 1 || value == 1 && cleared > 0)
+          fail($sformatf("TIMESTEPS %0d after a clearing write %0d cycles ahead of a timestep", value, lead));
+        if (value == 1)
+          counted++;
+        else
+          cleared++;
+        model.timesteps = value;
+      end
+      if (counted == 0 || cleared < 3)
+        fail($sformatf("the handover never crossed the clearing write (%0d counted, %0d cleared)", counted, cleared));
+      else
+        $display("TIMESTEPS after clearing writes against a handover, %0d counted then %0d cleared, as expected",
+                 counted, cleared);
     endtask
 
     // =====================================================================
@@ -1149,6 +1299,10 @@
       expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after a core reset");
       expect_core_register(REG_EVENTS, 16'h1, "EVENTS after a core reset");
 
+      // The reset fell after base-call beats had left, so the count that
+      // it cleared was above 0. Only the timesteps sent after it count.
+      expect_timesteps("after a core reset in mid-count");
+
       // With a beat waiting on the output
       builder = new(data_random, model);
       builder.workload(50, 1);
@@ -1205,6 +1359,20 @@
       send(builder.beats);
       wait_drained(20000, "after the pending requests");
       expect_idle("after the core resets");
+
+      // A TIMESTEPS read pending through a core reset returns 0, not the count
+      core_reset_assert();
+      expect_access(OP_READ, REG_TIMESTEPS, 16'h0, ACCEPTED, value);
+      wait_cycles(200);
+      core_reset_release();
+      wait_not_busy(status);
+      read_ring_register(REG_READBACK, value);
+      if (!status[READBACK_VALID] || value !== 16'h0)
+        fail($sformatf("TIMESTEPS read across a core reset: readback_valid %b, READBACK %h, expected 1 and 0",
+                       status[READBACK_VALID], value));
+      else
+        $display("TIMESTEPS read across a core reset returned 0 as expected");
+      expect_timesteps("after a read across a core reset");
     endtask
 
     // =====================================================================
@@ -1273,6 +1441,50 @@
       send(builder.beats);
       wait_drained(20000, "after a ring reset with the acknowledge high");
       expect_idle("after a ring reset with the acknowledge high");
+
+      // A ring reset in each ring cycle of a TIMESTEPS read, then three
+      // with the acknowledge held high. The core keeps its count, and the
+      // ring keeps no result.
+      expect_timesteps("before ring resets in reads");
+      for (int offset = 0; offset < 12; offset++)
+        ring_reset_meets_timesteps_read(offset * 10.0 + 1.1, 0);
+      for (int index = 0; index < 3; index++)
+        ring_reset_meets_timesteps_read(48.0 + 6.0 * index, 1);
+      expect_timesteps("after ring resets in reads");
+    endtask
+
+    task automatic ring_reset_meets_timesteps_read(input real offset_ns, input bit hold_clock);
+      bit [15:0] status;
+      bit [15:0] value;
+      int        starts;
+
+      starts = frame_starts;
+      ring_send.push_back(frame_byte(8'h00, 1, 0));
+      ring_send.push_back(frame_byte({OP_READ, REG_TIMESTEPS}, 1, 0));
+      ring_send.push_back(frame_byte(8'h00, 1, 0));
+      ring_send.push_back(frame_byte(8'h00, 1, 0));
+      ring_send.push_back(frame_byte(8'h00, 0, 0));
+      #0.01;
+      while (frame_starts == starts) begin
+        @(negedge ring_clk);
+        #0.01;
+      end
+      #(frame_start_time + offset_ns - $realtime);
+      core_clock_held = hold_clock;
+      ring_reset(RING_RESET_CYCLES);
+      wait_ring_out_of_reset();
+
+      read_status(status);
+      read_ring_register(REG_READBACK, value);
+      if (status[READBACK_VALID] || value !== 16'h0)
+        fail($sformatf("ring reset %0.1f ns into a TIMESTEPS read: readback_valid %b, READBACK %h",
+                       offset_ns, status[READBACK_VALID], value));
+      if (hold_clock && status[BUSY] !== 1'b1)
+        fail($sformatf("STATUS %h with the acknowledge of a TIMESTEPS read held through a ring reset", status));
+      core_clock_held = 0;
+      wait_not_busy(status);
+      core_read(REG_TIMESTEPS, value);
+      void'(timesteps_match(value, $sformatf("after a ring reset %0.1f ns into a read", offset_ns)));
     endtask
 
     task automatic ring_reset_meets_acknowledge(input real hold_ns, input int new_depth);
@@ -1499,6 +1711,30 @@
     endtask
 
     // =====================================================================
+    // Test: TIMESTEPS across its wrap
+    // =====================================================================
+
+    // Chunks of one timestep take the fewest cycles, about ten each. Not
+    // a sign-off run, because 65,539 timesteps take some 13 s.
+    task automatic test_timesteps_wrap();
+      for (int batch = 0; batch < 16; batch++) begin
+        send_single_chunks(batch == 15 ? 4090 : 4096);
+        wait_drained(400000, "TIMESTEPS traffic");
+      end
+      expect_timesteps("before the wrap");
+      send_single_chunks(5);
+      wait_drained(5000, "TIMESTEPS traffic");
+      expect_timesteps("at the top");
+      send_single_chunks(1);
+      wait_drained(5000, "TIMESTEPS traffic");
+      expect_timesteps("after the wrap");
+      send_single_chunks(3);
+      wait_drained(5000, "TIMESTEPS traffic");
+      expect_timesteps("counting on from the wrap");
+      expect_idle("after the wrap");
+    endtask
+
+    // =====================================================================
     // Test: chunk edges and DEPTH changes
     // =====================================================================
 
@@ -1661,6 +1897,7 @@
         "reset_both":     tests.test_reset_both();
         "reset_transfer": tests.test_reset_transfer();
         "chunk_edges":    tests.test_chunk_edges();
+        "timesteps_wrap": tests.test_timesteps_wrap();
         default:          fail($sformatf("no test named %s", test_name));
       endcase
     end
