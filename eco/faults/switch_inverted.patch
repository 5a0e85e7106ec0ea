deliberate test bug: CHECKS.pilot_off works inverted, so the check is on only while the bit is set.
The pilot run must fail with it applied to the patched copy.

diff -u a/build/switch/src/rtl/rcb_in.sv b/build/switch/src/rtl/rcb_in.sv
--- a/build/switch/src/rtl/rcb_in.sv
+++ b/build/switch/src/rtl/rcb_in.sv
@@ -208,7 +208,7 @@
   assign after_dmrs1 = look_symbol > look_dmrs1;
   assign after_dmrs2 = look_symbol > look_dmrs2;
   // The switch is read here, in the check stage, with no copy in the lookup stage.
-  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2) & ~pilot_off;
+  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2) & pilot_off;
   assign base_offset = look_acc_base + pair_index[9:0];
   assign symbol_offset = {6'b0, look_symbol} * look_width[9:0]
                        - (look_width[9:0] & {10{after_dmrs1}})
