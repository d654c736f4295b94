diff -ru a/rtl/pd_adc_capture.sv b/rtl/pd_adc_capture.sv
--- a/rtl/pd_adc_capture.sv
+++ b/rtl/pd_adc_capture.sv
@@ -4,14 +4,16 @@
 // high. Gray pointers cross both ways through synchronizers, and the core
 // pops one pair in every cycle in which its view of the FIFO is not empty.
 // A write into a full FIFO advances a Gray overflow counter, which the core
-// differences into a count per cycle. The storage flops sit behind a leaf
-// clock gate on clk_adc, since the converter streams while the block is
-// disarmed and would otherwise clock them on every edge. A converter reset
-// alone reaches the read side only as adc_in_reset, which clears it on core
-// edges.
+// differences into a count per cycle. Only a core reset clears that counter,
+// so a drop just before a converter reset still reaches the core. The storage
+// flops sit behind a leaf clock gate on clk_adc, since the converter streams
+// while the block is disarmed and would otherwise clock them on every edge. A
+// converter reset alone reaches the read side only as adc_in_reset, which
+// clears it on core edges.
 module pd_adc_capture (
   input  logic        clk_adc,
   input  logic        rst_adc_n,
+  input  logic        rst_overflow_n,
   input  logic [11:0] adc_sample0,
   input  logic [11:0] adc_sample1,
   input  logic        adc_valid,
@@ -110,8 +112,8 @@
     storage[write_binary[2:0]] <= {sample1_q, sample0_q};
   end
 
-  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
-    if (!rst_adc_n) begin
+  always_ff @(posedge clk_adc or negedge rst_overflow_n) begin
+    if (!rst_overflow_n) begin
       overflow_binary <= '0;
       overflow_gray <= '0;
     end else if (overflow) begin
@@ -140,9 +142,10 @@
   logic [3:0] overflow_seen;
   logic [3:0] overflow_total;
 
-  // A converter reset clears the write pointer and the overflow count in
-  // several bits at once. Their third stage holds that change back until
-  // adc_in_reset, which has two stages, blocks the read side.
+  // A converter reset clears the write pointer in several bits at once. Its
+  // third stage holds that change back until adc_in_reset, which has two
+  // stages, blocks the read side. The overflow count changes one bit at a
+  // time, but for a core reset, which clears both sides.
   pd_sync3 #(.WIDTH(4)) u_write_pointer_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -199,6 +202,8 @@
   assign fifo_nonempty = pair_valid;
 
   // Overflow count
+  // The base is kept through a converter reset, since the count it follows
+  // is kept as well.
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       overflow_total[i] = ^(overflow_gray_core >> i);
@@ -209,9 +214,6 @@
     if (!rst_n) begin
       overflow_seen <= '0;
       overflow_count_inc <= '0;
-    end else if (adc_in_reset) begin
-      overflow_seen <= '0;
-      overflow_count_inc <= '0;
     end else begin
       overflow_seen <= overflow_total;
       overflow_count_inc <= overflow_total - overflow_seen;
diff -ru a/rtl/pd_analyzer.sv b/rtl/pd_analyzer.sv
--- a/rtl/pd_analyzer.sv
+++ b/rtl/pd_analyzer.sv
@@ -86,6 +86,18 @@
     .rst_out_n (rst_fifo_write_n)
   );
 
+  // The overflow count keeps its value across a converter reset, so that
+  // drops still on their way to the core are counted. Only a core reset
+  // clears it.
+  logic rst_overflow_n;
+
+  pd_reset_sync u_rst_overflow_sync (
+    .clk       (clk_adc_root),
+    .rst_in_n  (rst_core_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (rst_overflow_n)
+  );
+
   pd_reset_sync u_rst_ring_sync (
     .clk       (ring_clk_root),
     .rst_in_n  (rst_ring_n),
@@ -275,6 +287,7 @@
   pd_adc_capture u_capture (
     .clk_adc            (clk_adc_root),
     .rst_adc_n          (rst_fifo_write_n),
+    .rst_overflow_n     (rst_overflow_n),
     .adc_sample0        (adc_sample0),
     .adc_sample1        (adc_sample1),
     .adc_valid          (adc_valid),
