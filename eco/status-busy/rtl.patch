diff --git a/rtl/command_queue.sv b/rtl/command_queue.sv
index c9d4ae9..73f76ec 100644
--- a/rtl/command_queue.sv
+++ b/rtl/command_queue.sv
@@ -17,7 +17,8 @@ module command_queue
   input  logic        reads_done,
   output logic        head_valid,
   output logic [26:0] head_slots,
-  output logic [3:0]  head_hold
+  output logic [3:0]  head_hold,
+  output logic        commands_busy
 );
 
   localparam int INTERVAL = interval(MULTIPLIERS);
@@ -134,6 +135,10 @@ module command_queue
     end
   end
 
+  // a command waits in the input register, the queue memory, its read or the
+  // head register until it issues
+  assign commands_busy = accepted || !queue_empty || read_pending || head_full;
+
   // head register
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/plane_buffer.sv b/rtl/plane_buffer.sv
index 3345637..361c215 100644
--- a/rtl/plane_buffer.sv
+++ b/rtl/plane_buffer.sv
@@ -18,7 +18,8 @@ module plane_buffer
   output logic [255:0] pln_data,
   output logic         pln_external,
   output logic         credit_culled,
-  output logic         credit_freed
+  output logic         credit_freed,
+  output logic         beats_busy
 );
 
   localparam int INTERVAL = interval(MULTIPLIERS);
@@ -248,6 +249,9 @@ module plane_buffer
 
   assign load = next_valid && (!next_first || released != started) && !rst;
 
+  // a beat read from the memory but not yet transferred at the port
+  assign beats_busy = next_valid || pln_valid;
+
   // port register
   // pln_ready reaches only the enable of this gate, which clocks the port
   // register, the fifo read pointer and the count of started triangles
diff --git a/rtl/revision.sv b/rtl/revision.sv
index debcb8b..0e56980 100644
--- a/rtl/revision.sv
+++ b/rtl/revision.sv
@@ -1,6 +1,6 @@
 module revision #(
   parameter logic [7:0] BASE = 8'h12,
-  parameter logic [7:0] METAL = 8'h00
+  parameter logic [7:0] METAL = 8'h01
 ) (
   output logic [15:0] value
 );
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index ffd520d..f2d79c3 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -11,6 +11,7 @@ module ring_node #(
   input  logic        count_valid,
   input  logic [2:0]  count_reason,
   input  logic        count_external,
+  input  logic        engine_busy,
   output logic [1:0]  cull_mode,
   output logic        winding,
   output logic [8:0]  command_limit,
@@ -132,6 +133,8 @@ module ring_node #(
   logic [11:0]               request_config;
   logic [COUNTERS-1:0][15:0] counter_hold;
   logic [COUNTERS-1:0][15:0] snapshot;
+  logic                      busy_hold;
+  logic                      snapshot_busy;
 
   // after a ring reset the acknowledge reads as busy, so that the first
   // request waits until the core has been seen to drop an acknowledge that
@@ -185,8 +188,10 @@ module ring_node #(
   always_ff @(posedge snapshot_clk) begin
     if (ring_rst) begin
       snapshot <= '0;
+      snapshot_busy <= 1'b0;
     end else begin
       snapshot <= counter_hold;
+      snapshot_busy <= busy_hold;
     end
   end
 
@@ -222,7 +227,7 @@ module ring_node #(
     case (serve_address)
       ADDRESS_CONTROL: read_value[2:0] = control;
       ADDRESS_LIMIT: read_value[8:0] = limit;
-      ADDRESS_STATUS: read_value[0] = write_pending || delivery_pending;
+      ADDRESS_STATUS: read_value[1:0] = {snapshot_busy, write_pending || delivery_pending};
       ADDRESS_SIZE: read_value[7:0] = {4'(INTERVAL), 4'(MULTIPLIERS)};
       ADDRESS_SENT: read_value = snapshot[0];
       ADDRESS_EXTERNAL: read_value = snapshot[1];
@@ -361,8 +366,10 @@ module ring_node #(
     .gated_clk(hold_clk)
   );
 
+  // the engine's busy state travels with the counters, taken at the same edge
   always_ff @(posedge hold_clk) begin
     counter_hold <= counter;
+    busy_hold <= engine_busy;
   end
 
 endmodule
diff --git a/rtl/scheduler.sv b/rtl/scheduler.sv
index 6ee03ba..49fc245 100644
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -17,7 +17,8 @@ module scheduler
   output logic        read_valid,
   output logic [8:0]  read_slot,
   output logic [1:0]  read_banks_next,
-  output logic        reads_done
+  output logic        reads_done,
+  output logic        triangles_busy
 );
 
   localparam int INTERVAL = interval(MULTIPLIERS);
@@ -52,6 +53,11 @@ module scheduler
     end
   end
 
+  // A credit is out from a triangle's issue until it is culled or its last
+  // beat is read from the plane buffer. Credits never exceed ENTRIES (64),
+  // so bit 6 alone tells that all are home.
+  assign triangles_busy = !credits[6];
+
   // issue
   assign issue = frame_phase == 4'd0 && head_valid && credit_free;
   assign issue_hold = head_hold;
diff --git a/rtl/triangle_setup.sv b/rtl/triangle_setup.sv
index 2546f9e..9abb42c 100644
--- a/rtl/triangle_setup.sv
+++ b/rtl/triangle_setup.sv
@@ -48,6 +48,14 @@ module triangle_setup #(
   logic         winding;
   logic [8:0]   command_limit;
   logic         config_valid;
+  logic         commands_busy;
+  logic         triangles_busy;
+  logic         beats_busy;
+  logic         engine_busy;
+
+  // a command is in the engine from its transfer until it is culled or its
+  // last beat has been transferred (STATUS bit 1)
+  assign engine_busy = commands_busy || triangles_busy || beats_busy;
 
   ring_node #(
     .MULTIPLIERS(MULTIPLIERS)
@@ -62,6 +70,7 @@ module triangle_setup #(
     .count_valid(result_valid),
     .count_reason(result_reason),
     .count_external(result_external),
+    .engine_busy(engine_busy),
     .cull_mode(cull_mode),
     .winding(winding),
     .command_limit(command_limit),
@@ -100,7 +109,8 @@ module triangle_setup #(
     .reads_done(reads_done),
     .head_valid(head_valid),
     .head_slots(head_slots),
-    .head_hold(head_hold)
+    .head_hold(head_hold),
+    .commands_busy(commands_busy)
   );
 
   scheduler #(
@@ -120,7 +130,8 @@ module triangle_setup #(
     .read_valid(read_valid),
     .read_slot(read_slot),
     .read_banks_next(read_banks_next),
-    .reads_done(reads_done)
+    .reads_done(reads_done),
+    .triangles_busy(triangles_busy)
   );
 
   vertex_store u_vertex_store (
@@ -176,7 +187,8 @@ module triangle_setup #(
     .pln_data(pln_data),
     .pln_external(pln_external),
     .credit_culled(credit_culled),
-    .credit_freed(credit_freed)
+    .credit_freed(credit_freed),
+    .beats_busy(beats_busy)
   );
 
   // scan chains are stitched by the layout flow
