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
 
@@ -771,6 +775,32 @@
       cmd_valid |-> (command_history == '0))
     else $error("mvr_sequencer: two commands within %0d cycles", PASS_CYCLES);
 
+  // The result assembly passes a context entry's warp on as the offset. The
+  // entry must have been written by its block's first pass since the reset,
+  // its warp lies in -8..8, and it is 0 after a singular first pass.
+  logic [CONTEXTS-1:0] context_written;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      context_written <= '0;
+    end else if (first_result) begin
+      context_written[first_index] <= 1'b1;
+    end
+  end
+
+  context_written_first: assert property (@(posedge clk) disable iff (!rst_n)
+      second_result |-> context_written[final_index])
+    else $error("mvr_sequencer: a second result reads context entry %0d, which no first pass wrote since the reset", final_index);
+
+  warp_in_range: assert property (@(posedge clk) disable iff (!rst_n)
+      second_result |-> ($signed(warp_x) >= -5'sd8 && $signed(warp_x) <= 5'sd8
+                         && $signed(warp_y) >= -5'sd8 && $signed(warp_y) <= 5'sd8))
+    else $error("mvr_sequencer: a warp of %0d, %0d is out of -8..8", $signed(warp_x), $signed(warp_y));
+
+  singular_warp_zero: assert property (@(posedge clk) disable iff (!rst_n)
+      (second_result && context_singular[final_index]) |-> (warp_x == 5'd0 && warp_y == 5'd0))
+    else $error("mvr_sequencer: a singular first pass left a warp of %0d, %0d", $signed(warp_x), $signed(warp_y));
+
   vout_hold: assert property (@(posedge clk) disable iff (!rst_n)
       (vout_valid && !vout_ready) |=> (vout_valid && $stable(vout_data)))
     else $error("mvr_sequencer: vout_valid or vout_data changed before the transfer");
