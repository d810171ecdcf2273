--- a/rtl/mvr.sv
+++ b/rtl/mvr.sv
@@ -265,6 +265,7 @@
   // Configuration and status
   logic        cfg_valid;
   logic [15:0] cfg_threshold;
+  logic        cfg_singular_either;
   logic [15:0] stat_vectors;
   logic [15:0] stat_singular;
 
@@ -296,6 +297,7 @@
     .res_exp       (res_exp),
     .cfg_valid     (cfg_valid),
     .cfg_threshold (cfg_threshold),
+    .cfg_singular_either (cfg_singular_either),
     .stat_vectors  (stat_vectors),
     .stat_singular (stat_singular)
   );
@@ -341,6 +343,7 @@
     .reg_read_data  (reg_read_data),
     .cfg_valid      (cfg_valid),
     .cfg_threshold  (cfg_threshold),
+    .cfg_singular_either (cfg_singular_either),
     .stat_vectors   (stat_vectors),
     .stat_singular  (stat_singular),
     .test_mode      (test_mode)
--- a/rtl/mvr_registers.sv
+++ b/rtl/mvr_registers.sv
@@ -1,4 +1,4 @@
-// THRESHOLD goes to the core and the status counters come back by four-phase
+// THRESHOLD and CONTROL go to the core and the status counters come back by four-phase
 // request and acknowledge handshakes through two-flop synchronizers. Each
 // sender starts a new transfer as soon as the last one has finished, from a
 // holding register that loads only while no request is open and has no reset.
@@ -14,6 +14,7 @@
   output logic [15:0] reg_read_data,
   output logic        cfg_valid,
   output logic [15:0] cfg_threshold,
+  output logic        cfg_singular_either,
   input  logic [15:0] stat_vectors,
   input  logic [15:0] stat_singular,
   input  logic        test_mode
@@ -23,7 +24,9 @@
     ADDRESS_ID        = 3'd0,
     ADDRESS_THRESHOLD = 3'd1,
     ADDRESS_VECTORS   = 3'd2,
-    ADDRESS_SINGULAR  = 3'd3
+    ADDRESS_SINGULAR  = 3'd3,
+    ADDRESS_REVISION  = 3'd4,
+    ADDRESS_CONTROL   = 3'd5
   } register_address_t;
 
   typedef enum logic [1:0] {
@@ -34,10 +37,13 @@
   } send_state_t;
 
   localparam logic [15:0] BLOCK_ID = 16'h4D56;
+  // Release 1.4: major in bits 15:8, minor in bits 7:0
+  localparam logic [15:0] REVISION = 16'h0104;
 
   logic [15:0] threshold;
   logic [15:0] vectors;
   logic [15:0] singular;
+  logic        singular_either;
 
   // THRESHOLD register
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -48,6 +54,15 @@
     end
   end
 
+  // CONTROL register, bit 0 SINGULAR_EITHER; bits 15:1 read 0
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      singular_either <= 1'b0;
+    end else if (reg_write && (reg_address == ADDRESS_CONTROL)) begin
+      singular_either <= reg_write_data[0];
+    end
+  end
+
   // Register read
   always_comb begin
     case (register_address_t'(reg_address))
@@ -55,6 +70,8 @@
       ADDRESS_THRESHOLD: reg_read_data = threshold;
       ADDRESS_VECTORS:   reg_read_data = vectors;
       ADDRESS_SINGULAR:  reg_read_data = singular;
+      ADDRESS_REVISION:  reg_read_data = REVISION;
+      ADDRESS_CONTROL:   reg_read_data = {15'd0, singular_either};
       default:           reg_read_data = '0;
     endcase
   end
@@ -65,7 +82,7 @@
   logic        config_acknowledge;
   logic        config_acknowledge_synced;
   logic        config_load;
-  logic [15:0] config_hold;
+  logic [16:0] config_hold;
 
   mvr_sync config_acknowledge_sync (
     .clk  (ring_clk),
@@ -109,7 +126,7 @@
 
   always_ff @(posedge ring_clk) begin
     if (config_load) begin
-      config_hold <= threshold;
+      config_hold <= {singular_either, threshold};
     end
   end
 
@@ -152,8 +169,10 @@
   always_ff @(posedge threshold_clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_threshold <= '0;
+      cfg_singular_either <= 1'b0;
     end else if (config_capture) begin
-      cfg_threshold <= config_hold;
+      cfg_threshold <= config_hold[15:0];
+      cfg_singular_either <= config_hold[16];
     end
   end
 
@@ -264,11 +283,11 @@
   // Each gated register takes exactly the value offered in a cycle whose
   // enable is set, and keeps it otherwise
   threshold_captured: assert property (@(posedge clk) disable iff (!rst_n)
-      config_capture |=> cfg_threshold == $past(config_hold))
+      config_capture |=> {cfg_singular_either, cfg_threshold} == $past(config_hold))
     else $error("mvr_registers: the threshold lost the value captured from the ring");
 
   threshold_kept: assert property (@(posedge clk) disable iff (!rst_n)
-      !config_capture |=> $stable(cfg_threshold))
+      !config_capture |=> $stable({cfg_singular_either, cfg_threshold}))
     else $error("mvr_registers: the threshold changed without a capture");
 
   status_captured: assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/mvr_sequencer.sv
+++ b/rtl/mvr_sequencer.sv
@@ -32,6 +32,7 @@
   input  logic [5:0]  res_exp,
   input  logic        cfg_valid,
   input  logic [15:0] cfg_threshold,
+  input  logic        cfg_singular_either,
   output logic [15:0] stat_vectors,
   output logic [15:0] stat_singular
 );
@@ -515,11 +516,23 @@
   // first pass's offset, the warp, with confidence 0 and singular clear. A
   // first pass that is singular stored a warp of 0, so such a block still
   // leaves with offset 0.
+  //
+  // From release 1.4 CONTROL.SINGULAR_EITHER brings back the 1.0 result: a
+  // block that is singular in either pass leaves with offset 0, confidence 0
+  // and singular set. The bit is read once, on the edge that assembles the
+  // block's result, and one net carries the decision to every field: a
+  // second pass that is singular clears the offset and sets singular. A
+  // singular first pass already gives both, so the first pass's flag is
+  // left out of it.
+  logic singular_fallback;
+
+  assign singular_fallback = cfg_singular_either & second_singular;
+
   always_ff @(posedge final_clk) begin
-    final_singular <= context_singular[final_index];
+    final_singular <= context_singular[final_index] | singular_fallback;
     final_confidence <= block_singular ? 4'd0 : confidence;
-    final_offset_x <= block_singular ? warp_x : clamped_x;
-    final_offset_y <= block_singular ? warp_y : clamped_y;
+    final_offset_x <= (block_singular ? warp_x : clamped_x) & {5{~singular_fallback}};
+    final_offset_y <= (block_singular ? warp_y : clamped_y) & {5{~singular_fallback}};
     final_vector <= context_vector[final_index];
   end
 
@@ -797,6 +810,33 @@
                          && $signed(warp_y) >= -5'sd8 && $signed(warp_y) <= 5'sd8))
     else $error("mvr_sequencer: a warp of %0d, %0d is out of -8..8", $signed(warp_x), $signed(warp_y));
 
+  // From release 1.4: the result of a block takes one value of
+  // SINGULAR_EITHER for all of its fields. The bit and both passes' flags
+  // are kept from the edge that assembles the result; offset, confidence and
+  // singular must all follow that one value, whatever the bit does after it.
+  // SINGULAR counts the singular bit of the result as it leaves.
+  logic result_either;
+  logic result_first_singular;
+  logic result_second_singular;
+
+  always_ff @(posedge clk) begin
+    if (second_result) begin
+      result_either <= cfg_singular_either;
+      result_first_singular <= context_singular[final_index];
+      result_second_singular <= second_singular;
+    end
+  end
+
+  fallback_one_value: assert property (@(posedge clk) disable iff (!rst_n)
+      final_valid |->
+        (final_singular == (result_first_singular | (result_either & result_second_singular)))
+        && (!(result_first_singular | result_second_singular) || (final_confidence == 4'd0))
+        && (!(result_first_singular | (result_either & result_second_singular))
+            || (final_offset_x == 5'd0 && final_offset_y == 5'd0)))
+    else $error("mvr_sequencer: a result mixes SINGULAR_EITHER values: either %0d, passes %0d%0d, singular %0d, confidence %0d, offset %0d, %0d",
+                result_either, result_first_singular, result_second_singular, final_singular, final_confidence,
+                $signed(final_offset_x), $signed(final_offset_y));
+
   singular_warp_zero: assert property (@(posedge clk) disable iff (!rst_n)
       (second_result && context_singular[final_index]) |-> (warp_x == 5'd0 && warp_y == 5'd0))
     else $error("mvr_sequencer: a singular first pass left a warp of %0d, %0d", $signed(warp_x), $signed(warp_y));
