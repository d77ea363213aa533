deliberate fault for the proof of release 1.5 against release 1.4: EVENTS reads the flag in bit 0 and reset_seen in bit 1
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
+                               transfer_events_q    ? {14'd0, reset_seen_q, queue_full_seen_q} :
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
