Stop the scanner while the last memory test has a failure

--- a/rtl/glomma_cdp.sv
+++ b/rtl/glomma_cdp.sv
@@ -89,6 +89,7 @@
   logic bist_done;
   logic [NUM_MACROS-1:0] bist_result;
   logic [NUM_MACROS-1:0] bist_fail;
+  logic scan_enable;
 
   // scanner to tracker and slot filter
   logic match_valid;
@@ -261,13 +262,30 @@
     .result(bist_result)
   );
 
+  // The scanner takes no fill while the last memory test has a failure.
+  assign scan_enable = ctrl_enable & ~|bist_result;
+
+  // The result reaches the scanner on a two-cycle path, which needs the
+  // pipeline stopped in every cycle after the result changes. The two
+  // registers here serve this check alone.
+  logic [NUM_MACROS-1:0] result_before;
+  bit reset_seen = 1'b0;
+  always @(posedge clk) begin
+    result_before <= bist_result;
+    if (!core_rst_n) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen) begin
+      assert (bist_result == result_before || !run);
+    end
+  end
+
   // fill scanner
   cdp_fill_scan u_fill_scan (
     .clk(clk),
     .rst_n(core_rst_n),
     .run(run),
     .flush(flush),
-    .enable(ctrl_enable),
+    .enable(scan_enable),
     .fill_valid(fill_valid),
     .fill_data(fill_data),
     .fill_paddr(fill_paddr),
