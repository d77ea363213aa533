STATUS bit 6, write_done: set when a write transfer completes, cleared by
the ring reset. A trial field, built from spare cells on release 1.4.

--- a/rtl/bsd_ring_node.sv
+++ b/rtl/bsd_ring_node.sv
@@ -117,6 +117,7 @@
   logic [15:0] read_value_q;
   logic [7:0]  write_low_q;
   logic        readback_valid_q;
+  logic        write_done_q;
   logic [15:0] readback_q;
   logic        busy;
 
@@ -144,7 +145,7 @@
     endcase
   end
 
-  assign status_value = {10'd0, reset_seen_sync, queue_full_sync, core_idle_sync, core_ready_sync, readback_valid_q, busy};
+  assign status_value = {9'd0, write_done_q, reset_seen_sync, queue_full_sync, core_idle_sync, core_ready_sync, readback_valid_q, busy};
 
   // Ring register read
   always_comb begin
@@ -254,6 +255,16 @@
     end
   end
 
+  // Set in the cycle in which a write transfer completes, like READBACK
+  // for a read.
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      write_done_q <= 1'b0;
+    end else if (request_q & acknowledge_seen & transfer_write_q) begin
+      write_done_q <= 1'b1;
+    end
+  end
+
   // =====================================================================
   // Core domain: transfer acknowledge
   // =====================================================================
--- a/tb/bsd_slice_tb.sv
+++ b/tb/bsd_slice_tb.sv
@@ -41,6 +41,7 @@
   localparam int CORE_IDLE      = 3;
   localparam int QUEUE_FULL     = 4;
   localparam int RESET_SEEN     = 5;
+  localparam int WRITE_DONE     = 6;
 
   // =====================================================================
   // Design
@@ -510,8 +511,8 @@
 
     task automatic read_status(output bit [15:0] status);
       expect_access(OP_STATUS, REG_STATUS, 16'(idle_random.next()), DATA, status);
-      if (status[15:6] !== '0)
-        fail($sformatf("STATUS unused bits are %h", status[15:6]));
+      if (status[15:7] !== '0)
+        fail($sformatf("STATUS unused bits are %h", status[15:7]));
     endtask
 
     task automatic read_ring_register(input bit [5:0] register, output bit [15:0] value);
@@ -1043,7 +1044,8 @@
       // Status after reset
       expect_status_bit(CORE_READY, 1'b1, "after reset");
       read_status(status);
-      if (status[BUSY] || status[READBACK_VALID] || !status[CORE_IDLE] || status[QUEUE_FULL] || !status[RESET_SEEN])
+      if (status[BUSY] || status[READBACK_VALID] || !status[CORE_IDLE] || status[QUEUE_FULL] || !status[RESET_SEEN]
+          || status[WRITE_DONE])
         fail($sformatf("STATUS %h after reset", status));
       read_ring_register(REG_READBACK, value);
       if (value !== 16'h0)
@@ -1054,10 +1056,12 @@
       expect_status_bit(READBACK_VALID, 1'b1, "after a core read");
       expect_core_register(REG_EVENTS, 16'h1, "EVENTS at reset");
       expect_timesteps("at reset");
+      expect_status_bit(WRITE_DONE, 1'b0, "after core reads only");
 
       // Clear reset_seen
       core_write(REG_EVENTS, 16'h1);
       expect_status_bit(READBACK_VALID, 1'b0, "after a core write");
+      expect_status_bit(WRITE_DONE, 1'b1, "after a core write");
       expect_core_register(REG_EVENTS, 16'h0, "EVENTS after clearing");
       expect_status_bit(RESET_SEEN, 1'b0, "after clearing reset_seen");
       core_write(REG_EVENTS, 16'h0);
@@ -1098,7 +1102,7 @@
       expect_access(OP_NONE,  REG_DEPTH,    16'h0004, ERROR, value);
       expect_access(OP_NONE,  REG_IDENT,    16'h0005, ERROR, value);
       expect_access(OP_STATUS, 6'h15, 16'hFFFF, DATA, value);
-      if (value[15:6] !== '0 || value[BUSY])
+      if (value[15:7] !== '0 || value[BUSY] || !value[WRITE_DONE])
         fail($sformatf("STATUS %h through register 15", value));
       expect_core_register(REG_DEPTH, 16'(depth_max), "DEPTH after the error frames");
 
@@ -1412,7 +1416,7 @@
         fail($sformatf("first frame after a ring reset answered %p", reply));
 
       read_status(status);
-      if (status[READBACK_VALID] || status[BUSY] || status[RESET_SEEN])
+      if (status[READBACK_VALID] || status[BUSY] || status[RESET_SEEN] || status[WRITE_DONE])
         fail($sformatf("STATUS %h after a ring reset", status));
       read_ring_register(REG_READBACK, value);
       if (value !== 16'h0)
