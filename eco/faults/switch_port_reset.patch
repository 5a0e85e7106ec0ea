deliberate test bug: the register-port reset clears CHECKS.pilot_off as well as the core reset.
The pilot run must fail with it applied to the patched copy.

diff -u a/build/switch/src/rtl/rcb_ctx_table.sv b/build/switch/src/rtl/rcb_ctx_table.sv
--- a/build/switch/src/rtl/rcb_ctx_table.sv
+++ b/build/switch/src/rtl/rcb_ctx_table.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic        scan_en,
 
   // REGISTER ACCESS
@@ -207,7 +208,7 @@
   // CHECKS
   // The switch is a plain core flop. The register-port reset never reaches it.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       pilot_off <= 1'b0;
     end else if (checks_write) begin
       pilot_off <= access_wdata[0];
diff -u a/build/switch/src/rtl/tabora_rcb.sv b/build/switch/src/rtl/tabora_rcb.sv
--- a/build/switch/src/rtl/tabora_rcb.sv
+++ b/build/switch/src/rtl/tabora_rcb.sv
@@ -103,6 +103,7 @@
   ) u_table (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .port_rst_n     (port_rst_n),
     .scan_en        (scan_en),
     .access         (access),
     .access_write   (access_write),
