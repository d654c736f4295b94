--- a/rtl/pd_pkg.sv
+++ b/rtl/pd_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [31:0] ID_VALUE = 32'h50444131;
   // Release number in REVISION, major in bits 15:8 and minor in 7:0; the
   // layout sets it in metal (pd_revision)
-  localparam logic [15:0] REVISION_VALUE = 16'h0106;
+  localparam logic [15:0] REVISION_VALUE = 16'h0107;
 
   // Statistics counters, in register order from REG_STATS + 2
   localparam int STAT_PAIRS = 0;
