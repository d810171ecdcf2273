--- a/rtl/mvr_sequencer.sv
+++ b/rtl/mvr_sequencer.sv
@@ -511,11 +511,15 @@
     .gated_clk  (final_clk)
   );
 
+  // From release 1.1 a block whose second pass alone is singular keeps its
+  // first pass's offset, the warp, with confidence 0 and singular clear. A
+  // first pass that is singular stored a warp of 0, so such a block still
+  // leaves with offset 0.
   always_ff @(posedge final_clk) begin
-    final_singular <= block_singular;
+    final_singular <= context_singular[final_index];
     final_confidence <= block_singular ? 4'd0 : confidence;
-    final_offset_x <= block_singular ? 5'd0 : clamped_x;
-    final_offset_y <= block_singular ? 5'd0 : clamped_y;
+    final_offset_x <= block_singular ? warp_x : clamped_x;
+    final_offset_y <= block_singular ? warp_y : clamped_y;
     final_vector <= context_vector[final_index];
   end
 
@@ -771,6 +775,12 @@
       cmd_valid |-> (command_history == '0))
     else $error("mvr_sequencer: two commands within %0d cycles", PASS_CYCLES);
 
+  // A context entry whose first pass was singular holds a warp of 0, which
+  // the result assembly passes on as the offset
+  singular_warp_zero: assert property (@(posedge clk) disable iff (!rst_n)
+      (second_result && context_singular[final_index]) |-> (warp_x == 5'd0 && warp_y == 5'd0))
+    else $error("mvr_sequencer: a singular first pass left a warp of %0d, %0d", $signed(warp_x), $signed(warp_y));
+
   vout_hold: assert property (@(posedge clk) disable iff (!rst_n)
       (vout_valid && !vout_ready) |=> (vout_valid && $stable(vout_data)))
     else $error("mvr_sequencer: vout_valid or vout_data changed before the transfer");
