deliberate test bug: CHECKS reads pilot_off on bit 1 instead of bit 0.
The pilot run must fail with it applied to the patched copy.

diff -u a/build/switch/src/rtl/rcb_ctx_table.sv b/build/switch/src/rtl/rcb_ctx_table.sv
--- a/build/switch/src/rtl/rcb_ctx_table.sv
+++ b/build/switch/src/rtl/rcb_ctx_table.sv
@@ -235,7 +235,7 @@
     end else if (access_address == DROP_COUNT_ADDRESS) begin
       read_value = {16'd0, drop_count};
     end else if (access_address == CHECKS_ADDRESS) begin
-      read_value = {31'd0, pilot_off};
+      read_value = {30'd0, pilot_off, 1'b0};
     end
   end
 
