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
