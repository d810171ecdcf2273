--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -1,6 +1,10 @@
 // Self-checking top-level testbench of the refiner
 `timescale 1ns/1ps
 
+`ifndef MVR_CASES
+`define MVR_CASES "tests/cases/"
+`endif
+
 module mvr_tb;
 
   localparam int WIN = 0;
@@ -155,7 +159,7 @@
 
   task automatic load_inputs(input string set, input bit append = 0);
     string folder;
-    folder = {"tests/cases/", set, "/"};
+    folder = {`MVR_CASES, set, "/"};
     set_base = append ? entries : 0;
     count_file[0] = 0;
     $readmemh({folder, "count.hex"}, count_file);
@@ -181,9 +185,9 @@
   // The pass-through bus carries rows of the textured picture in every run
   task automatic load_picture();
     picture_mem[SET_ENTRIES*WINDOW_ROWS-1] = {4{32'hDEAD_0BAD}};
-    $readmemh("tests/cases/texture/win.hex", picture_mem);
+    $readmemh({`MVR_CASES, "texture/win.hex"}, picture_mem);
     if (picture_mem[SET_ENTRIES*WINDOW_ROWS-1] === {4{32'hDEAD_0BAD}}) begin
-      fail("cannot read tests/cases/texture/win.hex");
+      fail({"cannot read ", `MVR_CASES, "texture/win.hex"});
       conclude();
     end
   endtask
@@ -888,8 +892,8 @@
     longint span;
     real per_vector;
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     idle_data_held = 1;
     pt_mode = 1;
     poll_gap = 12;
@@ -910,8 +914,8 @@
   task automatic run_quarter();
     longint base;
     load_inputs("still");
-    read_value("tests/cases/still/threshold.hex", threshold_main);
-    read_expectations("tests/cases/still/vout.hex", 0);
+    read_value({`MVR_CASES, "still/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "still/vout.hex"}, 0);
     idle_data_held = 1;
     pt_mode = 1;
     poll_gap = 12;
@@ -928,8 +932,8 @@
 
   task automatic run_idle();
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     idle_data_held = 1;
     pt_mode = 0;
     poll_gap = 0;
@@ -946,14 +950,14 @@
                              input string second_set = "");
     logic [15:0] second_threshold;
     load_inputs(set);
-    read_value({"tests/cases/", set, "/threshold.hex"}, threshold_main);
-    read_expectations({"tests/cases/", set, "/vout.hex"}, 0);
+    read_value({`MVR_CASES, set, "/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, set, "/vout.hex"}, 0);
     if (second_set != "") begin
       load_inputs(second_set, 1);
-      read_value({"tests/cases/", second_set, "/threshold.hex"}, second_threshold);
+      read_value({`MVR_CASES, second_set, "/threshold.hex"}, second_threshold);
       if (second_threshold != threshold_main)
         fail($sformatf("sets %s and %s have different thresholds", set, second_set));
-      read_expectations({"tests/cases/", second_set, "/vout.hex"}, 0);
+      read_expectations({`MVR_CASES, second_set, "/vout.hex"}, 0);
     end
     pt_mode = 2;
     poll_gap = 20;
@@ -974,8 +978,8 @@
   task automatic run_buffer_ahead();
     longint start;
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     pt_mode = 2;
     configure(threshold_main);
     set_items(192);
@@ -1002,8 +1006,8 @@
   task automatic run_gaps();
     longint base;
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     pt_mode = 2;
     configure(threshold_main);
     set_items(128);
@@ -1031,8 +1035,8 @@
     longint start;
     int count;
     load_inputs("thr_change");
-    read_value("tests/cases/thr_change/alt_threshold.hex", threshold_main);
-    read_expectations("tests/cases/thr_change/vout_alt.hex", 0);
+    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 0);
     pt_mode = 2;
     poll_gap = 16;
     configure(threshold_main);
@@ -1093,10 +1097,10 @@
   // reset value 0, so the results tell which threshold each block used.
   task automatic run_ring_reset();
     load_inputs("thr_change");
-    read_value("tests/cases/thr_change/alt_threshold.hex", threshold_main);
-    read_expectations("tests/cases/thr_change/vout_alt.hex", 0);
+    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 0);
     threshold_other = 16'h0000;
-    read_expectations("tests/cases/thr_change/vout_zero.hex", 1);
+    read_expectations({`MVR_CASES, "thr_change/vout_zero.hex"}, 1);
     other_valid = 1;
     pt_mode = 2;
     configure(threshold_main);
@@ -1176,10 +1180,10 @@
   // Threshold change during traffic
   task automatic run_thr_change();
     load_inputs("thr_change");
-    read_value("tests/cases/thr_change/threshold.hex", threshold_main);
-    read_expectations("tests/cases/thr_change/vout.hex", 0);
-    read_value("tests/cases/thr_change/alt_threshold.hex", threshold_other);
-    read_expectations("tests/cases/thr_change/vout_alt.hex", 1);
+    read_value({`MVR_CASES, "thr_change/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "thr_change/vout.hex"}, 0);
+    read_value({`MVR_CASES, "thr_change/alt_threshold.hex"}, threshold_other);
+    read_expectations({`MVR_CASES, "thr_change/vout_alt.hex"}, 1);
     other_valid = 1;
     pt_mode = 2;
     poll_gap = 16;
@@ -1207,8 +1211,8 @@
   // Resets at their minimum length, alone and together, traffic restarting after each
   task automatic run_resets();
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     pt_mode = 2;
     configure(threshold_main);
     set_items(80);
@@ -1251,8 +1255,8 @@
   // Full vector FIFOs: 256 vectors waiting, then 256 results waiting
   task automatic run_full();
     load_inputs("texture");
-    read_value("tests/cases/texture/threshold.hex", threshold_main);
-    read_expectations("tests/cases/texture/vout.hex", 0);
+    read_value({`MVR_CASES, "texture/threshold.hex"}, threshold_main);
+    read_expectations({`MVR_CASES, "texture/vout.hex"}, 0);
     pt_mode = 2;
     poll_gap = 30;
     configure(threshold_main);
@@ -1438,7 +1442,7 @@
       "quarter": run_quarter();
       "idle": run_idle();
       "special": run_special("special", 128, 20, 50, "precision");
-      "special_thr": run_special("special_thr", 96, 10, 80);
+      "special_thr": run_special("special_thr", 128, 10, 80, "fallback");
       "buffer_ahead": run_buffer_ahead();
       "gaps": run_gaps();
       "core_reset": run_core_reset();
@@ -1449,8 +1453,8 @@
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
-    $display("run %s: %0d results, %0d pass-through beats, %0d ring frames, %0d status reads",
-             test_name, total_vectors, pt_beats_out, ring_frames_out, status_reads);
+    $display("run %s: %0d results (%0d singular), %0d pass-through beats, %0d ring frames, %0d status reads",
+             test_name, total_vectors, total_singular, pt_beats_out, ring_frames_out, status_reads);
     if (other_valid)
       $display("run %s: %0d results told the threshold %04h and %0d the threshold %04h",
                test_name, results_main_only, threshold_main, results_other_only, threshold_other);
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -169,16 +169,26 @@
     input logic [31:0] det2, input logic [5:0] x2, input logic [5:0] y2, input logic [5:0] exponent);
     int  limit;
     bit  singular;
+    bit  kept;
     int  offset_x;
     int  offset_y;
     int  confidence;
     int  reference_x;
     int  reference_y;
     limit = threshold;
-    singular = ($signed(det1) <= limit) || ($signed(det2) <= limit);
-    offset_x = singular ? 0 : clamp($signed(x1) + $signed(x2), -8, 8);
-    offset_y = singular ? 0 : clamp($signed(y1) + $signed(y2), -8, 8);
-    confidence = singular ? 0 : clamp((int'(exponent) - 16) >>> 1, 0, 15);
+    singular = $signed(det1) <= limit;
+    kept = !singular && ($signed(det2) <= limit);
+    if (singular) begin
+      offset_x = 0;
+      offset_y = 0;
+    end else if (kept) begin
+      offset_x = $signed(x1);
+      offset_y = $signed(y1);
+    end else begin
+      offset_x = clamp($signed(x1) + $signed(x2), -8, 8);
+      offset_y = clamp($signed(y1) + $signed(y2), -8, 8);
+    end
+    confidence = (singular || kept) ? 0 : clamp((int'(exponent) - 16) >>> 1, 0, 15);
     reference_x = clamp(8 * $signed(vector[15:0]) + offset_x, -8192, 8191);
     reference_y = clamp(8 * $signed(vector[31:16]) + offset_y, -4096, 4095);
     return {singular, 4'(confidence), 13'(reference_y), 14'(reference_x)};
@@ -222,6 +232,7 @@
   int          started_total = 0;
   int          transfers = 0;
   int          singular_transfers = 0;
+  int          kept_blocks = 0;
   int          transfers_at_reset = 0;
   int          singular_at_reset = 0;
   int          outstanding = 0;
@@ -399,6 +410,10 @@
           expected_vout.push_back(result_word(block.vector, block.threshold, block.det, block.offset_x,
                                               block.offset_y, result.det, result.offset_x,
                                               result.offset_y, result.exponent));
+          if ($signed(block.det) > $signed({16'd0, block.threshold})
+              && $signed(result.det) <= $signed({16'd0, block.threshold})) begin
+            kept_blocks++;
+          end
           blocks.delete(second_count);
           second_count++;
         end
@@ -945,8 +960,8 @@
       fail($sformatf("SINGULAR %0d, counter %0d", value, stat_singular));
     end
 
-    $display("blocks %0d, refined vectors %0d (%0d singular), bus beats %0d, ring beats %0d, status reads %0d",
-             started_total, transfers, singular_transfers, pt_beats, ring_beats, status_reads);
+    $display("blocks %0d, refined vectors %0d (%0d singular), %0d keeping the first offset, bus beats %0d, ring beats %0d, status reads %0d",
+             started_total, transfers, singular_transfers, kept_blocks, pt_beats, ring_beats, status_reads);
     if (errors != 0) begin
       $fatal(1, "FAIL: %0d errors", errors);
     end
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -123,6 +123,10 @@
     raise RuntimeError("no candidate found")
 
 
+def solved(detail):
+    return not (detail["pass1"]["singular"] or detail["pass2"]["singular"])
+
+
 def random_vector(rng):
     kind = rng.random()
     if kind < 0.15:
@@ -272,7 +276,7 @@
 
         def accept(item):
             d = item.detail
-            return (not d["singular"] and (want_x is None or d["offset_x"] == want_x)
+            return (solved(d) and (want_x is None or d["offset_x"] == want_x)
                     and (want_y is None or d["offset_y"] == want_y))
         return search(rng, make, accept)
 
@@ -345,7 +349,7 @@
     contrast = []
     while len(contrast) < 8:
         item = low_contrast_item(rng, picture)
-        if 0x0400 < item.min_det() < 0x4000 and not item.detail["singular"]:
+        if 0x0400 < item.min_det() < 0x4000 and solved(item.detail):
             contrast.append(item)
     contrast.sort(key=Item.min_det)
     threshold = contrast[3].min_det()
@@ -441,10 +445,13 @@
     saved = getattr(mvr, step)
     setattr(mvr, step, stand_in)
     try:
-        word = item.result(0)["word"]
+        result = item.result(0)
     finally:
         setattr(mvr, step, saved)
-    return word != item.detail["word"]
+    # A pass turned singular counts as a change even where the kept first-pass
+    # offset happens to give the same word, so the search keeps its blocks.
+    return (result["word"] != item.detail["word"]
+            or any(result[p]["singular"] != item.detail[p]["singular"] for p in ("pass1", "pass2")))
 
 
 def unwarped_sums(cur, win):
@@ -528,7 +535,7 @@
             return low_contrast_item(generator, picture, 0.005, 0.12 if bit < 10 else 0.5)
 
         def accept(item, bit=bit):
-            return not item.detail["singular"] and changed_by(item, "reciprocal", reciprocal_dropping(bit))
+            return solved(item.detail) and changed_by(item, "reciprocal", reciprocal_dropping(bit))
         found = search(rng, make, accept)
         found.kind = "det %d, mantissa bit %d" % (found.min_det(), bit)
         items.append(found)
@@ -542,7 +549,7 @@
                     return top_bit_item(generator, name, bit, negative)
 
                 def accept(item, name=name, bit=bit, negative=negative):
-                    return not item.detail["singular"] and changed_by(
+                    return solved(item.detail) and changed_by(
                         item, "normalize", normalize_dropping(name, bit, negative))
                 items.append(search(rng, make, accept, 200))
 
@@ -555,6 +562,203 @@
     return items
 
 
+# First pass's offset kept. The block is an integer ramp with a few pixels
+# nudged, so that its system is close to rank one and the first pass clamps
+# its offset. The window holds the block raised or lowered in level, inside a
+# frame at the far end of the pixel range. Only the second pass, warped by the
+# first pass's offset, reads the frame, so its time sums can reach the next
+# exponent and its determinant drops by about four below the first's.
+
+def axis_factors(k):
+    """How the gradients along one axis of a row or column move with its pixel k."""
+    factors = []
+    for j in range(mvr.BLOCK):
+        if j == 0:
+            factor = 2 * ((k == 1) - (k == 0))
+        elif j == mvr.BLOCK - 1:
+            factor = 2 * ((k == j) - (k == j - 1))
+        else:
+            factor = (k == j + 1) - (k == j - 1)
+        if factor:
+            factors.append((j, factor))
+    return factors
+
+
+def nudge_effects():
+    """For each pixel, the gradients that a change of one in it moves, and by how much."""
+    effects = {}
+    for y in range(mvr.BLOCK):
+        for x in range(mvr.BLOCK):
+            moved = {}
+            for j, factor in axis_factors(x):
+                moved.setdefault((y, j), [0, 0])[0] += factor
+            for j, factor in axis_factors(y):
+                moved.setdefault((j, x), [0, 0])[1] += factor
+            effects[(y, x)] = [(at, fx, fy) for at, (fx, fy) in moved.items()]
+    return effects
+
+
+NUDGE_EFFECTS = nudge_effects()
+
+
+class GradientWalk:
+    """A block whose gradient sums follow single-pixel nudges without recomputing every gradient."""
+
+    def __init__(self, cur):
+        self.cur = cur
+        self.ix, self.iy = mvr.gradients(cur)
+        pairs = [(gx, gy) for row_x, row_y in zip(self.ix, self.iy) for gx, gy in zip(row_x, row_y)]
+        self.sxx = sum(gx * gx for gx, _ in pairs)
+        self.sxy = sum(gx * gy for gx, gy in pairs)
+        self.syy = sum(gy * gy for _, gy in pairs)
+
+    def nudge(self, y, x, step):
+        self.cur[y][x] += step
+        for (row, column), fx, fy in NUDGE_EFFECTS[(y, x)]:
+            gx, gy = self.ix[row][column], self.iy[row][column]
+            new_x, new_y = gx + fx * step, gy + fy * step
+            self.sxx += new_x * new_x - gx * gx
+            self.syy += new_y * new_y - gy * gy
+            self.sxy += new_x * new_y - gx * gy
+            self.ix[row][column], self.iy[row][column] = new_x, new_y
+
+    def determinant(self, e):
+        return (self.sxx >> e) * (self.syy >> e) - (self.sxy >> e) ** 2
+
+    def top(self):
+        return max(self.sxx, self.syy, abs(self.sxy))
+
+
+def framed_ramp(generator, slope_limit, nudges):
+    slope_x = generator.randint(1, slope_limit) * generator.choice((-1, 1))
+    slope_y = generator.choice((slope_x, -slope_x, 2 * slope_x, -2 * slope_x, 0))
+    if generator.random() < 0.5:
+        slope_x, slope_y = slope_y, slope_x
+    sign = generator.choice((-1, 1))
+    base = 128 - 60 * sign
+    cur = [[clip_pixel(base + slope_x * (x - 3) + slope_y * (y - 3)) for x in range(mvr.BLOCK)]
+           for y in range(mvr.BLOCK)]
+    for _ in range(nudges):
+        y, x = generator.randrange(mvr.BLOCK), generator.randrange(mvr.BLOCK)
+        cur[y][x] += generator.choice((-1, 1))
+    return cur, sign
+
+
+def framed_window(generator, cur, sign):
+    level = generator.uniform(60, 127)
+    noise = generator.choice((0, 0.5, 1, 2))
+    frame = 255 if sign > 0 else 0
+    return window_of_block(
+        [[clip_pixel(p + sign * level + generator.gauss(0, noise)) for p in row] for row in cur],
+        lambda c, r: frame)
+
+
+def fallback_item(rng, threshold, kind, mv_x, mv_y, accept=lambda result: True):
+    def make(generator):
+        cur, sign = framed_ramp(generator, 4, generator.randint(1, 3))
+        return Item(kind, mv_x, mv_y, framed_window(generator, cur, sign), cur)
+
+    def accepted(item):
+        result = item.result(threshold)
+        return result["fallback"] and accept(result)
+    return search(rng, make, accepted)
+
+
+def first_offset(want_x=None, want_y=None):
+    return lambda result: ((want_x is None or result["pass1"]["ox"] == want_x)
+                           and (want_y is None or result["pass1"]["oy"] == want_y))
+
+
+def one_axis_limit(axis, limit):
+    other = "oy" if axis == "ox" else "ox"
+    return lambda result: result["pass1"][axis] == limit and abs(result["pass1"][other]) < 8
+
+
+def extended(block):
+    """Window fill that repeats the block's edge pixels outwards."""
+    return lambda c, r: block[min(max(r - mvr.BLOCK_ROW, 0), mvr.BLOCK - 1)][
+        min(max(c - mvr.BLOCK_COLUMN, 0), mvr.BLOCK - 1)]
+
+
+def edge_item(rng, threshold, det2, kind, jump, starts=200, steps=20000):
+    """Block whose second pass has the given determinant. With jump, the first pass stays at
+    exponent 0 above the threshold and the second reaches exponent 1; without, both passes
+    have exponent 0 and the same determinant."""
+    exponent = 1 if jump else 0
+    for _ in range(starts):
+        cur, sign = framed_ramp(rng, 2, 0)
+        walk = GradientWalk(cur)
+        # Single-pixel nudges, each undone where it leaves a band around the wanted value
+        for _ in range(steps):
+            y, x, step = rng.randrange(mvr.BLOCK), rng.randrange(mvr.BLOCK), rng.choice((-1, 1))
+            if not 0 <= walk.cur[y][x] + step <= 255:
+                continue
+            before = abs(walk.determinant(exponent) - det2)
+            walk.nudge(y, x, step)
+            if walk.top() >= 1 << 15 or abs(walk.determinant(exponent) - det2) > max(before, 2000):
+                walk.nudge(y, x, -step)
+                continue
+            if walk.determinant(exponent) == det2 and walk.determinant(0) > threshold:
+                break
+        else:
+            continue
+        block = [list(row) for row in walk.cur]
+        for _ in range(50):
+            if jump:
+                win = framed_window(rng, block, sign)
+            else:
+                win = window_of_block([[clip_pixel(p + rng.choice((-1, 0, 1))) for p in row] for row in block],
+                                      extended(block))
+            item = Item(kind, *random_vector(rng), win, block)
+            result = item.result(threshold)
+            if result["pass2"]["det"] == det2 and result["pass1"]["det"] > threshold:
+                return item
+    raise RuntimeError("no block with a second-pass determinant of %d" % det2)
+
+
+def fallback_set(rng, picture, threshold):
+    items = []
+
+    # First pass's offset at its limits
+    for want_x, want_y in ((8, 8), (-8, -8), (8, -8), (-8, 8)):
+        items.append(fallback_item(rng, threshold, "first offset %d, %d" % (want_x, want_y),
+                                   *random_vector(rng), first_offset(want_x, want_y)))
+    for axis, limit in (("ox", 8), ("ox", -8), ("oy", 8), ("oy", -8)):
+        items.append(fallback_item(rng, threshold, "first offset %s %d alone" % (axis[1], limit),
+                                   *random_vector(rng), one_axis_limit(axis, limit)))
+
+    # ref_x and ref_y at and beyond their limits
+    for name, mv_x, mv_y, want_x, want_y in (
+            ("ref_x saturates by first offset", 1023, 0, 8, None),
+            ("ref_x at 8191", 1023, 0, 7, None),
+            ("ref_x below -8192", -1024, 0, -8, None),
+            ("ref_x at -8192", -1023, 0, -8, None),
+            ("ref_x inside from 1024", 1024, 0, -8, None),
+            ("ref_y saturates by first offset", 0, 511, None, 8),
+            ("ref_y at 4095", 0, 511, None, 7),
+            ("ref_y below -4096", 0, -512, None, -8),
+            ("ref_y at -4096", 0, -511, None, -8),
+            ("ref_y inside from 512", 0, 512, None, -8),
+            ("both max", 32767, 32767, 8, 8),
+            ("both min", -32768, -32768, -8, -8),
+            ("ref_x max, ref_y min", 1023, -512, 8, -8),
+            ("ref_x min, ref_y max", -1024, 511, -8, 8)):
+        items.append(fallback_item(rng, threshold, name, mv_x, mv_y, first_offset(want_x, want_y)))
+
+    # Second pass's determinant at the threshold and one above it
+    for _ in range(2):
+        items.append(edge_item(rng, threshold, threshold, "second det at the threshold", True))
+    for _ in range(2):
+        items.append(edge_item(rng, threshold, threshold + 1, "both dets one above the threshold", False))
+
+    while len(items) < 52:
+        items.append(fallback_item(rng, threshold, "first offset kept", *random_vector(rng)))
+    while len(items) < SET_SIZE:
+        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
+        items.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))
+    return items
+
+
 # Output
 
 def write_lines(path, lines):
@@ -590,8 +794,7 @@
     second_clamped = [k for k, r in enumerate(results)
                       if not r["pass1"]["singular"]
                       and max(map(abs, raw_offsets(r["pass2"]["sums"]))) > 16]
-    second_only = [k for k, r in enumerate(results)
-                   if r["pass2"]["singular"] and not r["pass1"]["singular"]]
+    second_only = [k for k, r in enumerate(results) if r["fallback"]]
     errors = [max(abs(r["offset_x"] - round(8 * item.shift[0])),
                   abs(r["offset_y"] - round(8 * item.shift[1])))
               for item, r in zip(items, results)
@@ -621,7 +824,7 @@
     return [
         "Threshold %d: %d singular (%s)." % (threshold, len(summary["singular"]),
                                               listed(summary["singular"])),
-        "Singular in the second pass only: %s." % listed(summary["second_only"]),
+        "Second pass alone singular, first pass's offset kept: %s." % listed(summary["second_only"]),
         "Offsets x %d..%d, y %d..%d; clamped to one pel in the output: %s." % (
             *summary["offset_x"], *summary["offset_y"], listed(summary["clamped"])),
         "First pass clamped to 8: %s. Second pass clamped to 16: %s." % (
@@ -664,15 +867,21 @@
         lines += summary_lines(at_zero, 0)
     lines += ["",
               "det1 and det2 are the normalized determinants of the two passes at threshold 0,",
-              "off_x and off_y the output offsets in 1/8 pel, cf the confidence.", "",
-              "%-3s %-44s %7s %7s %10s %10s %5s %5s %3s %4s %8s" %
-              ("k", "block", "mv_x", "mv_y", "det1", "det2", "off_x", "off_y", "cf", "sing", "vout")]
+              "off_x and off_y the output offsets in 1/8 pel, cf the confidence. The result",
+              "is sing for a singular first pass, first where the first pass's offset is",
+              "kept, and both where the offsets of both passes add up.", "",
+              "%-3s %-44s %7s %7s %10s %10s %5s %5s %3s %-6s %8s" %
+              ("k", "block", "mv_x", "mv_y", "det1", "det2", "off_x", "off_y", "cf", "result", "vout")]
+
+    def rule(result):
+        return "sing" if result["singular"] else "first" if result["fallback"] else "both"
+
     for k, (item, r) in enumerate(zip(items, summary["results"])):
         d = item.detail
-        flag = "yes" if r["singular"] else "no"
+        flag = rule(r)
         if alt is not None:
-            flag += "/" + ("yes" if alt["results"][k]["singular"] else "no")
-        lines.append("%-3d %-44s %7d %7d %10d %10d %5d %5d %3d %4s %08x" % (
+            flag += "/" + rule(alt["results"][k])
+        lines.append("%-3d %-44s %7d %7d %10d %10d %5d %5d %3d %-6s %08x" % (
             k, item.kind[:44], item.mv_x, item.mv_y, d["pass1"]["det"], d["pass2"]["det"],
             r["offset_x"], r["offset_y"], r["confidence"], flag, r["word"]))
     write_lines(os.path.join(path, "README.txt"), lines)
@@ -680,7 +889,7 @@
 
 
 def report(name, summary, threshold, alt=None, alt_threshold=None):
-    print("%-12s threshold %5d  singular %2d (pass 2 only %d)  offset x %d..%d y %d..%d  "
+    print("%-12s threshold %5d  singular %2d (first offset kept %d)  offset x %d..%d y %d..%d  "
           "clamped %2d  saturated %2d  confidence %s" % (
               name, threshold, len(summary["singular"]), len(summary["second_only"]),
               *summary["offset_x"], *summary["offset_y"],
@@ -692,7 +901,8 @@
     if summary["singular"] and len(summary["singular"]) < SET_SIZE:
         print("%-12s singular items: %s" % ("", " ".join(map(str, summary["singular"]))))
     if alt is not None:
-        print("%-12s alt threshold %d  singular %d" % ("", alt_threshold, len(alt["singular"])))
+        print("%-12s alt threshold %d  singular %d (first offset kept %d)" % (
+            "", alt_threshold, len(alt["singular"]), len(alt["second_only"])))
 
 
 def main():
@@ -716,6 +926,7 @@
     report("still", summary, 0)
 
     items, threshold = special_set(random.Random(args.seed + 3), picture)
+    special_threshold = threshold
     summary, _ = write_set(folder, "special", items, 0,
                            "Flat, edge, checkerboard and extreme blocks and vectors at the "
                            "limits of ref_x and ref_y.")
@@ -739,6 +950,14 @@
                            "determinant or one bit of the sum that alone sets the exponent is dropped.")
     report("precision", summary, 0)
 
+    threshold = special_threshold
+    items = fallback_set(random.Random(args.seed + 6), picture, threshold)
+    summary, _ = write_set(folder, "fallback", items, threshold,
+                           "Blocks that keep the first pass's offset under the special set's threshold, "
+                           "at the offset limits and the limits of ref_x and ref_y, and second-pass "
+                           "determinants at the threshold and one above it.")
+    report("fallback", summary, threshold)
+
     write_lines(os.path.join(folder, "README.txt"), [
         "Generated by scripts/gen_cases.py from the reference model; do not edit.",
         "",
@@ -748,7 +967,8 @@
         "",
         "A first pass that is singular makes the second pass warp by (0, 0), which",
         "repeats the first pass, so a block that is singular in the first pass only",
-        "cannot occur. Every set holds a block that is singular in the second pass only.",
+        "cannot occur. Every set holds a block that is singular in the second pass only,",
+        "which keeps its first pass's offset with confidence 0 and singular clear.",
     ])
 
 
