deliberate test bug: the core reset leaves CHECKS.pilot_off as it was.
The pilot run must fail with it applied to the patched copy.

diff -u a/build/switch/src/rtl/rcb_ctx_table.sv b/build/switch/src/rtl/rcb_ctx_table.sv
--- a/build/switch/src/rtl/rcb_ctx_table.sv
+++ b/build/switch/src/rtl/rcb_ctx_table.sv
@@ -207,9 +207,7 @@
   // CHECKS
   // The switch is a plain core flop. The register-port reset never reaches it.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      pilot_off <= 1'b0;
-    end else if (checks_write) begin
+    if (checks_write) begin
       pilot_off <= access_wdata[0];
     end
   end
