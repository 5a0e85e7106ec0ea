diff -ru a/rtl/rcb_ctx_table.sv b/rtl/rcb_ctx_table.sv
--- a/rtl/rcb_ctx_table.sv
+++ b/rtl/rcb_ctx_table.sv
@@ -22,6 +22,7 @@
   output logic [11:0] beat_first_sc,
   output logic [3:0]  beat_dmrs1,
   output logic [3:0]  beat_dmrs2,
+  output logic        pilot_off,
 
   // ESTIMATOR LOOKUP
   input  logic [4:0]  sweep_context,
@@ -38,6 +39,7 @@
   localparam logic [11:0] INFO_ADDRESS = 12'h800;
   localparam logic [11:0] STATUS_ADDRESS = 12'h801;
   localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h802;
+  localparam logic [11:0] CHECKS_ADDRESS = 12'h803;
 
   // Rows at and above CONTEXTS are constant zero, so they read as 0 and as disabled.
   logic [9:0]  acc_base [32];
@@ -64,6 +66,7 @@
   logic        ctrl_enable;
   logic        status_write;
   logic        drop_count_write;
+  logic        checks_write;
 
   assign word_context = access_address[6:2];
   assign word_offset = access_address[1:0];
@@ -78,6 +81,7 @@
 
   assign status_write = access & access_write & (access_address == STATUS_ADDRESS);
   assign drop_count_write = access & access_write & (access_address == DROP_COUNT_ADDRESS);
+  assign checks_write = access & access_write & (access_address == CHECKS_ADDRESS);
 
   // TABLE ROWS
   // Each register of a row has its own clock gate. The gate also opens during reset, because
@@ -200,6 +204,16 @@
     end
   end
 
+  // CHECKS
+  // The switch is a plain core flop. The register-port reset never reaches it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pilot_off <= 1'b0;
+    end else if (checks_write) begin
+      pilot_off <= access_wdata[0];
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
   logic        read_clock;
@@ -220,6 +234,8 @@
       read_value = {28'd0, status};
     end else if (access_address == DROP_COUNT_ADDRESS) begin
       read_value = {16'd0, drop_count};
+    end else if (access_address == CHECKS_ADDRESS) begin
+      read_value = {31'd0, pilot_off};
     end
   end
 
diff -ru a/rtl/rcb_in.sv b/rtl/rcb_in.sv
--- a/rtl/rcb_in.sv
+++ b/rtl/rcb_in.sv
@@ -23,6 +23,7 @@
   input  logic [11:0] table_first_sc,
   input  logic [3:0]  table_dmrs1,
   input  logic [3:0]  table_dmrs2,
+  input  logic        pilot_off,
 
   // DROP EVENTS
   output logic        drop_disabled,
@@ -206,7 +207,8 @@
   assign in_range = ~pair_index[11] & (pair_index[10:0] < look_width);
   assign after_dmrs1 = look_symbol > look_dmrs1;
   assign after_dmrs2 = look_symbol > look_dmrs2;
-  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2);
+  // The switch is read here, in the check stage, with no copy in the lookup stage.
+  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2) & ~pilot_off;
   assign base_offset = look_acc_base + pair_index[9:0];
   assign symbol_offset = {6'b0, look_symbol} * look_width[9:0]
                        - (look_width[9:0] & {10{after_dmrs1}})
diff -ru a/rtl/tabora_rcb.sv b/rtl/tabora_rcb.sv
--- a/rtl/tabora_rcb.sv
+++ b/rtl/tabora_rcb.sv
@@ -96,6 +96,7 @@
   logic        drop_disabled;
   logic        drop_range;
   logic        drop_pilot;
+  logic        pilot_off;
 
   rcb_ctx_table #(
     .CONTEXTS (CONTEXTS)
@@ -116,6 +117,7 @@
     .beat_first_sc  (table_first_sc),
     .beat_dmrs1     (table_dmrs1),
     .beat_dmrs2     (table_dmrs2),
+    .pilot_off      (pilot_off),
     .sweep_context  (sweep_context),
     .sweep_dmrs1    (sweep_dmrs1),
     .sweep_dmrs2    (sweep_dmrs2),
@@ -164,6 +166,7 @@
     .table_first_sc   (table_first_sc),
     .table_dmrs1      (table_dmrs1),
     .table_dmrs2      (table_dmrs2),
+    .pilot_off        (pilot_off),
     .drop_disabled    (drop_disabled),
     .drop_range       (drop_range),
     .drop_pilot       (drop_pilot),
