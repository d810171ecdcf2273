--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -126,6 +126,9 @@
   logic [15:0] threshold_main;
   logic [15:0] threshold_other;
   bit other_valid;
+  // CONTROL.SINGULAR_EITHER under which each expectation holds
+  bit either_main;
+  bit either_other;
 
   // Sentinels show a file that was missing or short
   task automatic read_value(input string path, output logic [15:0] value);
@@ -192,21 +195,40 @@
     end
   endtask
 
-  // Threshold epochs, one per value that the ring register took
+  // Configuration epochs, one per setting that the ring registers took:
+  // CONTROL bit 0 above THRESHOLD
   realtime epoch_time [$];
-  logic [15:0] epoch_value [$];
+  logic [16:0] epoch_value [$];
   int epoch_now;
   realtime landing_ns;
   int results_main_only;
   int results_other_only;
 
-  function automatic bit expectation_for(input logic [15:0] value, input int entry, output logic [31:0] word);
+  // THRESHOLD is taken at a block's start and SINGULAR_EITHER where its
+  // result is assembled. With results taken as they come, a result leaves
+  // within assembly_ns of its assembly, so a run that changes CONTROL alone
+  // bounds the epoch from the result's own time. A CONTROL write reaches the
+  // core within either_landing_ns.
+  bit assembly_bound;
+  realtime assembly_ns;
+  realtime either_landing_ns;
+  bit report_either;
+
+  function automatic string setting_name(input logic [16:0] value);
+    string name;
+    name = $sformatf("threshold %04h", value[15:0]);
+    if (value[16])
+      name = {name, ", SINGULAR_EITHER"};
+    return name;
+  endfunction
+
+  function automatic bit expectation_for(input logic [16:0] value, input int entry, output logic [31:0] word);
     word = 32'h0;
-    if (value == threshold_main) begin
+    if (value == {either_main, threshold_main}) begin
       word = expect_main[entry];
       return 1;
     end
-    if (other_valid && value == threshold_other) begin
+    if (other_valid && value == {either_other, threshold_other}) begin
       word = expect_other[entry];
       return 1;
     end
@@ -228,8 +250,10 @@
     high = 0;
     matched = -1;
     candidates = "";
+    if (assembly_bound && start_high - assembly_ns > start_low)
+      start_low = start_high - assembly_ns;
     for (int e = 0; e < epoch_time.size(); e++) begin
-      if (epoch_time[e] + landing_ns <= start_low)
+      if (epoch_time[e] + (assembly_bound ? either_landing_ns : landing_ns) <= start_low)
         low = e;
       if (epoch_time[e] <= start_high)
         high = e;
@@ -238,11 +262,11 @@
       low = epoch_now;
     for (int e = low; e <= high && matched < 0; e++) begin
       if (!expectation_for(epoch_value[e], entry, word))
-        candidates = {candidates, $sformatf(" (none for threshold %04h)", epoch_value[e])};
+        candidates = {candidates, $sformatf(" (none for %s)", setting_name(epoch_value[e]))};
       else if (word === got)
         matched = e;
       else
-        candidates = {candidates, $sformatf(" %08h (threshold %04h)", word, epoch_value[e])};
+        candidates = {candidates, $sformatf(" %08h (%s)", word, setting_name(epoch_value[e]))};
     end
     if (matched < 0) begin
       fail($sformatf("result %0d (entry %0d) is %08h, expected%s", index, entry, got,
@@ -255,6 +279,9 @@
         results_main_only++;
       else
         results_other_only++;
+      if (report_either)
+        $display("%0t result %0d (entry %0d) is %08h, the result with SINGULAR_EITHER %0d",
+                 $realtime, index, entry, got, got === expect_main[entry] ? either_main : either_other);
     end
   endtask
 
@@ -280,6 +307,9 @@
     history_singular_session.push_back(session_singular);
   endtask
 
+  // A run that knows the SINGULAR count exactly sets singular_expected
+  int singular_expected;
+
   // Whether the core counters restart with rst_n is left open, so both
   // counts are accepted. A read may be torn between two snapshots.
   task automatic check_status(input logic [2:0] address, input logic [15:0] value, input realtime at);
@@ -290,6 +320,11 @@
     bit low_match;
     string seen;
     status_reads++;
+    if (address == 3'd3 && singular_expected >= 0) begin
+      if (value != 16'(singular_expected))
+        fail($sformatf("register 3 reads %0d, expected %0d", value, singular_expected));
+      return;
+    end
     first = 0;
     for (int i = 0; i < history_time.size(); i++) begin
       if (history_time[i] <= at - status_window_ns)
@@ -610,6 +645,7 @@
   logic [7:0] ring_high;
   bit ring_serve;
   logic [15:0] model_threshold;
+  logic model_either;
   bit ring_expect_valid;
   logic [7:0] ring_expect_data;
   int ring_expect_kind;
@@ -618,7 +654,7 @@
   realtime status_time;
   int ring_frames_out;
 
-  task automatic add_epoch(input logic [15:0] value);
+  task automatic add_epoch(input logic [16:0] value);
     epoch_time.push_back($realtime);
     epoch_value.push_back(value);
   endtask
@@ -626,7 +662,8 @@
   always @(negedge ring_rst_n) begin
     ring_reset_hit = 1;
     model_threshold = 16'h0000;
-    add_epoch(16'h0000);
+    model_either = 1'b0;
+    add_epoch(17'h00000);
   end
 
   always @(posedge ring_rst_n)
@@ -640,6 +677,8 @@
       3'd0: value = 16'h4D56;
       3'd1: value = model_threshold;
       3'd2, 3'd3: value = 16'h0000;
+      3'd4: value = 16'h0104;
+      3'd5: value = {15'd0, model_either};
       default: value = 16'h0000;
     endcase
     if (address == 3'd2 || address == 3'd3) begin
@@ -683,7 +722,11 @@
         default: begin
           if (ring_serve && ring_header[7] && ring_header[6:4] == 3'd1) begin
             model_threshold = {ring_high, ring_in_data};
-            add_epoch(model_threshold);
+            add_epoch({model_either, model_threshold});
+          end
+          if (ring_serve && ring_header[7] && ring_header[6:4] == 3'd5) begin
+            model_either = ring_in_data[0];
+            add_epoch({model_either, model_threshold});
           end
           if (ring_serve && !ring_header[7])
             serve_read(2);
@@ -1153,11 +1196,12 @@
     ring_busy = 0;
     ring_read(3'd1, 4'd0);
 
-    // Read-only and unused registers ignore writes
+    // Read-only and unused registers ignore writes. CONTROL keeps bit 0
+    // clear, because this set has no results for the bit set.
     ring_write(3'd0, 16'h1234, 4'd0);
     ring_read(3'd0, 4'd0);
     for (int address = 4; address < 8; address++) begin
-      ring_write(3'(address), 16'hFFFF, 4'd0);
+      ring_write(3'(address), address == 5 ? 16'hFFFE : 16'hFFFF, 4'd0);
       ring_read(3'(address), 4'd0);
     end
 
@@ -1282,6 +1326,247 @@
     final_status();
   endtask
 
+  // Release 1.4: REVISION and CONTROL. The either set gives each block's
+  // result with SINGULAR_EITHER clear (main) and set (other).
+  task automatic load_either();
+    load_inputs("either");
+    read_value({`MVR_CASES, "either/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "either/vout.hex"}, 0);
+    threshold_other = threshold_main;
+    either_other = 1'b1;
+    read_expectations({`MVR_CASES, "either/vout_either.hex"}, 1);
+    other_valid = 1;
+  endtask
+
+  task automatic control_write(input bit value);
+    ring_write(3'd5, {15'($urandom), value}, 4'd0);
+    ring_read(3'd5, 4'd0);
+  endtask
+
+  function automatic int singular_words(input bit either, input int first, input int count);
+    int total;
+    total = 0;
+    for (int i = first; i < first + count; i++)
+      total += either ? expect_other[i % entries][31] : expect_main[i % entries][31];
+    return total;
+  endfunction
+
+  // SINGULAR read once the counters have settled, against a count from the expectations
+  task automatic singular_check(input int expected);
+    bit polling;
+    polling = poll_on;
+    poll_on = 0;
+    ring_cycles(int'(status_window_ns / ring_period) + 4);
+    singular_expected = expected;
+    ring_read(3'd3, 4'd0);
+    ring_cycles(3);
+    singular_expected = -1;
+    poll_on = polling;
+  endtask
+
+  task automatic allow(input int count);
+    for (int s = 0; s < 3; s++)
+      allow_items[s] = count;
+  endtask
+
+  // Register reads and writes, with no traffic
+  task automatic run_registers();
+    logic [15:0] control_values [7];
+    logic [15:0] unused_values [3];
+    control_values = '{16'h0001, 16'h0000, 16'hFFFF, 16'hFFFE, 16'h8001, 16'h0002, 16'h0001};
+    unused_values = '{16'hFFFF, 16'h0001, 16'h5A5A};
+    load_either();
+    configure(threshold_main);
+    set_items(0);
+
+    // REVISION is read only
+    ring_read(3'd4, 4'd0);
+    ring_write(3'd4, 16'hFFFF, 4'd0);
+    ring_read(3'd4, 4'd0);
+    ring_write(3'd4, 16'h0000, 4'd0);
+    ring_read(3'd4, 4'd0);
+
+    // CONTROL keeps bit 0 alone
+    ring_read(3'd5, 4'd0);
+    foreach (control_values[i]) begin
+      ring_write(3'd5, control_values[i], 4'd0);
+      ring_read(3'd5, 4'd0);
+    end
+
+    // Registers 6 and 7 read 0, and writes elsewhere leave CONTROL alone
+    for (int address = 6; address < 8; address++) begin
+      foreach (unused_values[i]) begin
+        ring_write(3'(address), unused_values[i], 4'd0);
+        ring_read(3'(address), 4'd0);
+        ring_read(3'd5, 4'd0);
+      end
+    end
+    ring_write(3'd5, 16'h0001, 4'd0);
+    for (int address = 0; address < 8; address++) begin
+      if (address != 5 && address != 1)
+        ring_write(3'(address), 16'h0000, 4'd0);
+    end
+    ring_write(3'd1, threshold_main, 4'd0);
+    for (int address = 0; address < 8; address++)
+      ring_read(3'(address), 4'd0);
+
+    // A write for another node leaves CONTROL alone
+    ring_write(3'd5, 16'h0000, 4'd3);
+    ring_read(3'd5, 4'd0);
+
+    // Ring reset with the bit set
+    ring_acquire();
+    @(negedge ring_clk);
+    #(ring_period / 4.0);
+    ring_reset();
+    ring_cycles(4);
+    ring_busy = 0;
+    for (int address = 0; address < 8; address++)
+      ring_read(3'(address), 4'd0);
+    final_status();
+  endtask
+
+  // Both values of the bit, each on the whole set, with SINGULAR counted exactly
+  task automatic run_either();
+    load_either();
+    pt_mode = 2;
+    poll_gap = 16;
+    configure(threshold_main);
+    control_write(1'b0);
+    set_items(2 * SET_ENTRIES);
+    allow(SET_ENTRIES);
+    stream_gaps(10);
+    vout_ready_percent = 80;
+    poll_on = 1;
+    traffic_on = 1;
+    wait_results(SET_ENTRIES, 6000, "with SINGULAR_EITHER clear");
+    singular_check(singular_words(0, 0, SET_ENTRIES));
+
+    control_write(1'b1);
+    ring_cycles(20);
+    allow(2 * SET_ENTRIES);
+    finish_traffic(10000);
+    singular_check(singular_words(0, 0, SET_ENTRIES) + singular_words(1, SET_ENTRIES, SET_ENTRIES));
+    final_status();
+    if (results_main_only != results_other_only || results_main_only == 0)
+      fail($sformatf("%0d results with the bit clear and %0d with it set, expected as many of each",
+                     results_main_only, results_other_only));
+  endtask
+
+  // The bit changed between blocks, one block in the core at a time
+  task automatic run_either_change();
+    bit value;
+    int singular;
+    load_either();
+    pt_mode = 2;
+    poll_gap = 24;
+    configure(threshold_main);
+    set_items(2 * SET_ENTRIES);
+    allow(0);
+    poll_on = 1;
+    traffic_on = 1;
+    singular = 0;
+    for (int i = 0; i < item_limit; i++) begin
+      value = (i / SET_ENTRIES) ^ (i % 2);
+      control_write(value);
+      ring_cycles(20);
+      allow(i + 1);
+      wait_results(i + 1, 2000, $sformatf("block %0d", i));
+      singular += value ? expect_other[i % entries][31] : expect_main[i % entries][31];
+    end
+    finish_traffic(2000);
+    singular_check(singular);
+    final_status();
+  endtask
+
+  // The bit changed while blocks are in flight, at full load. Each result
+  // must be one of its block's two results in every field. A change meets
+  // the assembly of a block in about one write of 60, so the run is long.
+  task automatic run_either_flight();
+    load_either();
+    pt_mode = 2;
+    poll_gap = 16;
+    configure(threshold_main);
+    set_items(24 * SET_ENTRIES);
+    watchdog_cycles = 40 * item_limit;
+    assembly_bound = 1;
+    report_either = 1;
+    poll_on = 1;
+    traffic_on = 1;
+    wait_results(8, 2000, "before the first change");
+    for (int i = 0; out_count < item_limit - 24; i++) begin
+      control_write(i % 2 == 0);
+      ring_cycles($urandom % 12);
+    end
+    control_write(1'b1);
+    finish_traffic(10000);
+    final_status();
+    if (results_main_only == 0 || results_other_only == 0)
+      fail($sformatf("%0d results with the bit clear and %0d with it set", results_main_only, results_other_only));
+  endtask
+
+  // Core resets and a ring reset with the bit set
+  task automatic run_either_resets();
+    int count;
+    load_either();
+    pt_mode = 2;
+    poll_gap = 16;
+    configure(threshold_main);
+    control_write(1'b1);
+    ring_cycles(20);
+    set_items(6 * SET_ENTRIES);
+    allow(4 * SET_ENTRIES);
+    stream_gaps(10);
+    vout_ready_percent = 90;
+    poll_on = 1;
+    traffic_on = 1;
+
+    // Core resets at each cycle of the frame, counted from a result; the
+    // results after each must follow the bit again
+    wait_results(10, 3000, "before the first core reset");
+    for (int offset = 0; offset < 32; offset += 3) begin
+      count = out_count;
+      while (out_count == count)
+        @(negedge clk);
+      clk_cycles(offset);
+      core_reset(4);
+      wait_results(6, 3000, $sformatf("after the core reset at frame cycle %0d", offset));
+    end
+
+    // Core resets at each offset of a transfer that changes the bit
+    for (int offset = 0; offset < 24; offset++) begin
+      control_write(offset % 2 == 0);
+      clk_cycles(offset);
+      core_reset(4);
+      wait_results(4, 3000, $sformatf("after the core reset at offset %0d", offset));
+    end
+    control_write(1'b1);
+    ring_cycles(20);
+    core_reset(4, 3 * SET_ENTRIES);
+    allow(2 * SET_ENTRIES);
+    wait_results(2 * SET_ENTRIES, 12000, "before the ring reset");
+    clk_cycles(200);
+
+    // Ring reset with the bit set and no block in flight. CONTROL reads 0,
+    // and once THRESHOLD is written again the results follow the bit clear.
+    poll_on = 0;
+    ring_acquire();
+    @(negedge ring_clk);
+    #(ring_period / 4.0);
+    ring_reset();
+    ring_cycles(4);
+    ring_busy = 0;
+    ring_read(3'd5, 4'd0);
+    configure(threshold_main);
+    ring_read(3'd5, 4'd0);
+    allow(item_limit);
+    poll_on = 1;
+    finish_traffic(10000);
+    final_status();
+    if (results_main_only == 0 || results_other_only == 0)
+      fail($sformatf("%0d results with the bit clear and %0d with it set", results_main_only, results_other_only));
+  endtask
+
   // Power-up and dispatch
   initial begin : main
     real period_arg;
@@ -1303,6 +1588,7 @@
     ring_high = 8'h00;
     ring_serve = 0;
     model_threshold = 16'h0000;
+    model_either = 1'b0;
     ring_expect_valid = 0;
     ring_expect_data = 8'h00;
     ring_expect_kind = 0;
@@ -1324,6 +1610,11 @@
     threshold_main = 16'h0000;
     threshold_other = 16'h0000;
     other_valid = 0;
+    either_main = 1'b0;
+    either_other = 1'b0;
+    assembly_bound = 0;
+    report_either = 0;
+    singular_expected = -1;
     entries = SET_ENTRIES;
     set_base = 0;
     set_count = SET_ENTRIES;
@@ -1363,7 +1654,7 @@
     epoch_value.delete();
     history_time.delete();
     record_counters(0);
-    add_epoch(16'h0000);
+    add_epoch(17'h00000);
 
     $timeformat(-9, 1, " ns", 0);
     clk_period = 7.407;
@@ -1372,6 +1663,8 @@
     ring_period = 37.037;
     ring_phase = 5.291;
     landing_ns = 20.0 * ring_period;
+    assembly_ns = 16.0 * clk_period;
+    either_landing_ns = 12.0 * ring_period;
     status_window_ns = 20.0 * ring_period + 64.0 * clk_period;
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
@@ -1450,14 +1743,20 @@
       "thr_change": run_thr_change();
       "resets": run_resets();
       "full": run_full();
+      "registers": run_registers();
+      "either": run_either();
+      "either_change": run_either_change();
+      "either_flight": run_either_flight();
+      "either_resets": run_either_resets();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
     $display("run %s: %0d results (%0d singular), %0d pass-through beats, %0d ring frames, %0d status reads",
              test_name, total_vectors, total_singular, pt_beats_out, ring_frames_out, status_reads);
     if (other_valid)
-      $display("run %s: %0d results told the threshold %04h and %0d the threshold %04h",
-               test_name, results_main_only, threshold_main, results_other_only, threshold_other);
+      $display("run %s: %0d results told the %s and %0d the %s", test_name,
+               results_main_only, setting_name({either_main, threshold_main}),
+               results_other_only, setting_name({either_other, threshold_other}));
     conclude();
   end
 
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -553,6 +553,7 @@
   logic [15:0] model_value;
   logic [7:0]  model_high;
   logic [15:0] model_threshold = '0;
+  logic        model_control = 1'b0;
   logic [15:0] status_read;
   int          status_reads = 0;
   int          ring_beats = 0;
@@ -564,6 +565,8 @@
     case (address)
       3'd0: return 16'h4D56;
       3'd1: return model_threshold;
+      3'd4: return 16'h0104;
+      3'd5: return {15'd0, model_control};
       default: return 16'h0000;
     endcase
   endfunction
@@ -578,6 +581,7 @@
       model_beat = 0;
       model_served = 1'b0;
       model_threshold = '0;
+      model_control = 1'b0;
       previous_status_pair = '0;
       threshold_seen[16'h0000] = 1'b1;
       expected_out_valid = 1'b0;
@@ -641,6 +645,9 @@
               model_threshold = {model_high, ring_in_data};
               threshold_seen[model_threshold] = 1'b1;
             end
+            if (model_served && model_write && model_address == 3'd5) begin
+              model_control = ring_in_data[0];
+            end
             model_beat = 0;
           end
         endcase
