deliberate test bug: the pilot check takes a CHECKS write in the write's own core cycle, one beat early.
The pilot run must fail with it applied to the patched copy.

diff -u a/build/switch/src/rtl/rcb_ctx_table.sv b/build/switch/src/rtl/rcb_ctx_table.sv
--- a/build/switch/src/rtl/rcb_ctx_table.sv
+++ b/build/switch/src/rtl/rcb_ctx_table.sv
@@ -67,6 +67,7 @@
   logic        status_write;
   logic        drop_count_write;
   logic        checks_write;
+  logic        pilot_off_q;
 
   assign word_context = access_address[6:2];
   assign word_offset = access_address[1:0];
@@ -208,12 +209,14 @@
   // The switch is a plain core flop. The register-port reset never reaches it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pilot_off <= 1'b0;
+      pilot_off_q <= 1'b0;
     end else if (checks_write) begin
-      pilot_off <= access_wdata[0];
+      pilot_off_q <= access_wdata[0];
     end
   end
 
+  assign pilot_off = checks_write ? access_wdata[0] : pilot_off_q;
+
   // READ DATA
   logic [31:0] read_value;
   logic        read_clock;
@@ -235,7 +238,7 @@
     end else if (access_address == DROP_COUNT_ADDRESS) begin
       read_value = {16'd0, drop_count};
     end else if (access_address == CHECKS_ADDRESS) begin
-      read_value = {31'd0, pilot_off};
+      read_value = {31'd0, pilot_off_q};
     end
   end
 
