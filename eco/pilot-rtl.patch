diff --git a/rtl/rcb_ctx_table.sv b/rtl/rcb_ctx_table.sv
index 91e04b8..48b12b5 100644
--- a/rtl/rcb_ctx_table.sv
+++ b/rtl/rcb_ctx_table.sv
@@ -31,7 +31,8 @@ module rcb_ctx_table #(
 
   // DROP EVENTS
   input  logic        drop_disabled,
-  input  logic        drop_range
+  input  logic        drop_range,
+  input  logic        drop_pilot
 );
 
   localparam logic [11:0] INFO_ADDRESS = 12'h800;
@@ -48,7 +49,7 @@ module rcb_ctx_table #(
   logic [2:0]  gain [32];
   logic        enable [32];
 
-  logic [2:0]  status;        // config, range, dropped
+  logic [3:0]  status;        // pilot, config, range, dropped
   logic [15:0] drop_count;
 
   // ADDRESS DECODE
@@ -174,18 +175,18 @@ module rcb_ctx_table #(
   // STATUS AND DROP COUNTER
   // A STATUS write clears the bits set in its data, but an error in the same cycle keeps its bit.
   logic       config_error;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
   logic       drop;
 
   assign config_error = enable[word_context] & (acc_word | ref_word | (ctrl_word & ctrl_enable));
-  assign status_clear = status_write ? access_wdata[2:0] : 3'd0;
-  assign drop = drop_disabled | drop_range;
+  assign status_clear = status_write ? access_wdata[3:0] : 4'd0;
+  assign drop = drop_disabled | drop_range | drop_pilot;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & ~status_clear) | {config_error, drop_range, drop_disabled};
+      status <= (status & ~status_clear) | {drop_pilot, config_error, drop_range, drop_disabled};
     end
   end
 
@@ -216,7 +217,7 @@ module rcb_ctx_table #(
     end else if (access_address == INFO_ADDRESS) begin
       read_value = 32'(CONTEXTS);
     end else if (access_address == STATUS_ADDRESS) begin
-      read_value = {29'd0, status};
+      read_value = {28'd0, status};
     end else if (access_address == DROP_COUNT_ADDRESS) begin
       read_value = {16'd0, drop_count};
     end
diff --git a/rtl/rcb_in.sv b/rtl/rcb_in.sv
index d37ac31..2bc5f07 100644
--- a/rtl/rcb_in.sv
+++ b/rtl/rcb_in.sv
@@ -27,6 +27,7 @@ module rcb_in #(
   // DROP EVENTS
   output logic        drop_disabled,
   output logic        drop_range,
+  output logic        drop_pilot,
 
   // ISSUE STAGE
   output logic        iss_valid,
@@ -65,7 +66,7 @@ module rcb_in #(
   localparam int CREDIT_BITS = count_bits(CREDITS);
 
   typedef struct packed {
-    logic        good;                             // neither disabled nor out of range
+    logic        good;                             // not disabled, out of range or a pilot error
     logic        dmrs;
     logic        first;
     logic        last;
@@ -195,6 +196,7 @@ module rcb_in #(
   logic        in_range;
   logic        after_dmrs1;
   logic        after_dmrs2;
+  logic        pilot_error;
   logic [9:0]  base_offset;
   logic [9:0]  symbol_offset;
   skid_entry_t skid_input;
@@ -204,12 +206,13 @@ module rcb_in #(
   assign in_range = ~pair_index[11] & (pair_index[10:0] < look_width);
   assign after_dmrs1 = look_symbol > look_dmrs1;
   assign after_dmrs2 = look_symbol > look_dmrs2;
+  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2);
   assign base_offset = look_acc_base + pair_index[9:0];
   assign symbol_offset = {6'b0, look_symbol} * look_width[9:0]
                        - (look_width[9:0] & {10{after_dmrs1}})
                        - (look_width[9:0] & {10{after_dmrs2}});
 
-  assign skid_input.good = enabled & in_range;
+  assign skid_input.good = enabled & in_range & ~pilot_error;
   assign skid_input.dmrs = look_dmrs;
   assign skid_input.first = look_first;
   assign skid_input.last = look_last;
@@ -229,9 +232,11 @@ module rcb_in #(
     if (!rst_n) begin
       drop_disabled <= 1'b0;
       drop_range <= 1'b0;
+      drop_pilot <= 1'b0;
     end else begin
       drop_disabled <= look_valid & ~enabled;
       drop_range <= look_valid & enabled & ~in_range;
+      drop_pilot <= look_valid & enabled & in_range & pilot_error;
     end
   end
 
diff --git a/rtl/tabora_rcb.sv b/rtl/tabora_rcb.sv
index 9844dfb..db3b26d 100644
--- a/rtl/tabora_rcb.sv
+++ b/rtl/tabora_rcb.sv
@@ -95,6 +95,7 @@ module tabora_rcb #(
   logic [2:0]  sweep_gain;
   logic        drop_disabled;
   logic        drop_range;
+  logic        drop_pilot;
 
   rcb_ctx_table #(
     .CONTEXTS (CONTEXTS)
@@ -120,7 +121,8 @@ module tabora_rcb #(
     .sweep_dmrs2    (sweep_dmrs2),
     .sweep_gain     (sweep_gain),
     .drop_disabled  (drop_disabled),
-    .drop_range     (drop_range)
+    .drop_range     (drop_range),
+    .drop_pilot     (drop_pilot)
   );
 
   // INPUT STAGE
@@ -164,6 +166,7 @@ module tabora_rcb #(
     .table_dmrs2      (table_dmrs2),
     .drop_disabled    (drop_disabled),
     .drop_range       (drop_range),
+    .drop_pilot       (drop_pilot),
     .iss_valid        (iss_valid),
     .iss_data         (iss_data),
     .iss_reference    (iss_reference),
