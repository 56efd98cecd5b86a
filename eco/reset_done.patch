Judge the in-flight uniqueness check only after a reset

--- a/rtl/cdp_inflight.sv
+++ b/rtl/cdp_inflight.sv
@@ -257,9 +257,20 @@
   assign ev_completion = hit_q;
   assign ev_timeout = timeout_q;
 
+  // Judge the table only once a reset has cleared it. The flag starts at 0,
+  // so that a random start cannot trip the check before the reset arrives,
+  // and only the check reads it.
+  logic reset_done_q = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_done_q <= 1'b1;
+    end
+  end
+
   // no two valid entries hold one line
   always_ff @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_done_q) begin
       for (int i = 0; i < ENTRIES; i++) begin
         for (int j = i + 1; j < ENTRIES; j++) begin
           assert (!(valid_q[i] && valid_q[j] && line_q[i] == line_q[j]));
