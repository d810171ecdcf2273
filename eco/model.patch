--- a/model/mvr_model.py
+++ b/model/mvr_model.py
@@ -139,9 +139,14 @@
     ox2, oy2, det2, exp2 = solve(sums2, True)
     singular2 = det2 <= limit
 
-    singular = singular1 or singular2
+    # A second pass alone singular falls back to the first pass's offset
+    singular = singular1
+    fallback = singular2 and not singular1
     if singular:
         offset_x = offset_y = confidence = 0
+    elif fallback:
+        offset_x, offset_y = ox1, oy1
+        confidence = 0
     else:
         offset_x = clamp(ox1 + ox2, -8, 8)
         offset_y = clamp(oy1 + oy2, -8, 8)
@@ -155,6 +160,7 @@
                   "exp": exp2, "singular": singular2,
                   "warp_x": warp_x, "warp_y": warp_y},
         "singular": singular,
+        "fallback": fallback,
         "offset_x": offset_x,
         "offset_y": offset_y,
         "confidence": confidence,
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -2,6 +2,7 @@
 
 import math
 import os
+import random
 import sys
 
 import pytest
@@ -28,6 +29,19 @@
     return [[level] * 16 for _ in range(14)], [[level] * 8 for _ in range(8)]
 
 
+def ramp_over_noise(slope_y, seed):
+    """Rank-one ramp with one pixel raised, over a window of uniform noise."""
+    cur = [[100 + 5 * x + slope_y * y + ((x, y) == (3, 4)) for x in range(8)] for y in range(8)]
+    rng = random.Random(seed)
+    win = [[rng.randint(0, 255) for _ in range(16)] for _ in range(14)]
+    return win, cur
+
+
+def stand_in_solver(first, second):
+    """solve() replaced by fixed (ox, oy, det, exp) results for the two passes."""
+    return lambda sums, second_pass=False: second if second_pass else first
+
+
 # Tables and formats
 
 def test_reciprocal_seed():
@@ -175,9 +189,93 @@
     assert (result["ref_x"], result["ref_y"]) == (-8184, -4088)
 
 
+# Result rule, with the solver's results given
+
+THRESHOLD = 700
+FLAT_WIN, FLAT_CUR = flat(50)
+
+
+def rule_result(monkeypatch, first, second, mv=(0, 0)):
+    monkeypatch.setattr(mvr, "solve", stand_in_solver(first, second))
+    return mvr.refine_detail(*mv, FLAT_WIN, FLAT_CUR, THRESHOLD)
+
+
+@pytest.mark.parametrize("second", [(0, 0, THRESHOLD, 0), (5, -3, 90000, 40)])
+def test_rule_first_pass_singular(monkeypatch, second):
+    detail = rule_result(monkeypatch, (6, -2, THRESHOLD, 20), second, (3, -2))
+    assert (detail["singular"], detail["fallback"]) == (True, False)
+    assert mvr.parse_vout(detail["word"]) == {"ref_x": 24, "ref_y": -16, "confidence": 0, "singular": True}
+
+
+@pytest.mark.parametrize("first", [(8, 8), (-8, -8), (8, -8), (-8, 8), (3, -5), (0, 0)])
+def test_rule_first_offset_kept(monkeypatch, first):
+    detail = rule_result(monkeypatch, (*first, THRESHOLD + 1, 30), (-7, 4, THRESHOLD, 44), (3, -2))
+    assert (detail["singular"], detail["fallback"]) == (False, True)
+    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (*first, 0)
+    assert mvr.parse_vout(detail["word"]) == {"ref_x": 24 + first[0], "ref_y": -16 + first[1],
+                                               "confidence": 0, "singular": False}
+
+
+def test_rule_both_solved(monkeypatch):
+    detail = rule_result(monkeypatch, (3, -5, THRESHOLD + 1, 30), (-1, 2, THRESHOLD + 1, 37), (3, -2))
+    assert (detail["singular"], detail["fallback"]) == (False, False)
+    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (2, -3, 10)
+
+    detail = rule_result(monkeypatch, (8, -8, THRESHOLD + 1, 30), (7, -16, THRESHOLD + 1, 50))
+    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (8, -8, 15)
+
+
+def test_rule_second_pass_at_threshold(monkeypatch):
+    first = (5, -6, 40000, 30)
+    kept = rule_result(monkeypatch, first, (2, 1, THRESHOLD, 33))
+    summed = rule_result(monkeypatch, first, (2, 1, THRESHOLD + 1, 33))
+    assert (kept["fallback"], kept["offset_x"], kept["offset_y"], kept["confidence"]) == (True, 5, -6, 0)
+    assert (summed["fallback"], summed["offset_x"], summed["offset_y"], summed["confidence"]) == (False, 7, -5, 8)
+
+
+@pytest.mark.parametrize("mv, first, ref", [
+    ((1023, 511), (8, 8), (8191, 4095)),
+    ((1023, 511), (7, 7), (8191, 4095)),
+    ((-1024, -512), (-8, -8), (-8192, -4096)),
+    ((-1023, -511), (-8, -8), (-8192, -4096)),
+    ((1024, 512), (-8, -8), (8184, 4088)),
+    ((32767, -32768), (8, -8), (8191, -4096)),
+])
+def test_rule_first_offset_saturates_ref(monkeypatch, mv, first, ref):
+    detail = rule_result(monkeypatch, (*first, THRESHOLD + 1, 30), (1, 1, 0, 0), mv)
+    assert detail["fallback"]
+    assert (detail["ref_x"], detail["ref_y"]) == ref
+    assert not mvr.parse_vout(detail["word"])["singular"]
+
+
+# First pass's offset kept on real pixels. The second pass, warped by the
+# first pass's clamped offset, reads more of the noise and lands on a larger
+# exponent, where the nearly rank-one system gives a determinant of 0.
+
+@pytest.mark.parametrize("slope_y, seed, first", [(-10, 10, (8, 8)), (-10, 107, (-8, -8)),
+                                                  (-10, 24, (-8, 8)), (10, 395, (8, -8))])
+def test_first_offset_kept_on_pixels(slope_y, seed, first):
+    win, cur = ramp_over_noise(slope_y, seed)
+    detail = mvr.refine_detail(2, -1, win, cur, 0)
+    assert detail["pass1"]["det"] > 0 and detail["pass2"]["det"] == 0
+    assert (detail["pass1"]["ox"], detail["pass1"]["oy"]) == first
+    assert detail["fallback"]
+    assert mvr.parse_vout(detail["word"]) == {"ref_x": 16 + first[0], "ref_y": -8 + first[1],
+                                               "confidence": 0, "singular": False}
+
+
+def test_first_offset_saturates_ref_on_pixels():
+    win, cur = ramp_over_noise(-10, 10)
+    assert mvr.parse_vout(mvr.refine(1023, 511, win, cur, 0)) == {
+        "ref_x": 8191, "ref_y": 4095, "confidence": 0, "singular": False}
+    win, cur = ramp_over_noise(-10, 107)
+    assert mvr.parse_vout(mvr.refine(-1024, -512, win, cur, 0)) == {
+        "ref_x": -8192, "ref_y": -4096, "confidence": 0, "singular": False}
+
+
 # Committed case sets
 
-SETS = ["texture", "still", "special", "special_thr", "thr_change", "precision"]
+SETS = ["texture", "still", "special", "special_thr", "thr_change", "precision", "fallback"]
 
 
 @pytest.mark.parametrize("name", SETS)
@@ -192,6 +290,24 @@
             assert mvr.refine(*vector, win, cur, case[threshold]) == case[expected][k], (name, k)
 
 
+def test_fallback_set_reaches_each_row():
+    case = mvr.load_set(os.path.join(CASES, "fallback"))
+    threshold = case["threshold"]
+    details = [mvr.refine_detail(*vector, win, cur, threshold)
+               for vector, win, cur in zip(case["vectors"], case["windows"], case["blocks"])]
+    kept = [d for d in details if d["fallback"]]
+    firsts = {(d["pass1"]["ox"], d["pass1"]["oy"]) for d in kept}
+    for axis in (0, 1):
+        for limit in (-8, 8):
+            assert any(first[axis] == limit for first in firsts), (axis, limit)
+    assert any(d["pass2"]["det"] == threshold for d in kept)
+    assert any(d["pass2"]["det"] == threshold + 1 and not d["singular"] and not d["fallback"] for d in details)
+    saturated = [d for d, (mv_x, mv_y) in zip(details, case["vectors"]) if d["fallback"]
+                 and (d["ref_x"] != 8 * mv_x + d["offset_x"] or d["ref_y"] != 8 * mv_y + d["offset_y"])]
+    assert {d["ref_x"] for d in saturated} >= {8191, -8192}
+    assert {d["ref_y"] for d in saturated} >= {4095, -4096}
+
+
 def test_case_sets_are_current(tmp_path):
     import filecmp
     import subprocess
