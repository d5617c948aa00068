diff --git a/rtl/revision.sv b/rtl/revision.sv
index 0e56980..ecdcbed 100644
--- a/rtl/revision.sv
+++ b/rtl/revision.sv
@@ -1,6 +1,6 @@
 module revision #(
   parameter logic [7:0] BASE = 8'h12,
-  parameter logic [7:0] METAL = 8'h01
+  parameter logic [7:0] METAL = 8'h02
 ) (
   output logic [15:0] value
 );
diff --git a/rtl/vertex_store.sv b/rtl/vertex_store.sv
index 0edb45f..7c03f53 100644
--- a/rtl/vertex_store.sv
+++ b/rtl/vertex_store.sv
@@ -123,11 +123,13 @@ module vertex_store (
     assign room[bank] = buffered_next[bank] - 2'(sure_drain) + 2'(vtx_ready) <= 2'd1;
   end
 
+  // The edge that ends rst empties the write buffers, but room still counts
+  // their old entries, so the port opens at that edge regardless.
   always_ff @(posedge clk) begin
     if (ready_rst) begin
       vtx_ready <= 1'b0;
     end else begin
-      vtx_ready <= &room;
+      vtx_ready <= rst || &room;
     end
   end
 
