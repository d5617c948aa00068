--- a/tb/triangle_setup_tb.sv
+++ b/tb/triangle_setup_tb.sv
@@ -1644,3 +1644,3 @@
 
-  localparam logic [15:0] REVISION_VALUE = 16'h1200;
+  localparam logic [15:0] REVISION_VALUE = 16'h1201;
 
