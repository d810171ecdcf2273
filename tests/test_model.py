# Hand-worked checks of the reference model and of the committed case sets

import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import mvr_model as mvr  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def smooth(x, y):
    return 128 + 60 * math.sin(0.35 * x + 0.2 * y + 1) + 40 * math.cos(0.15 * x - 0.3 * y)


def shifted(function, shift_x, shift_y):
    win = [[round(function(c, r)) for c in range(16)] for r in range(14)]
    cur = [[round(function(x + 4 + shift_x, y + 3 + shift_y)) for x in range(8)] for y in range(8)]
    return win, cur


def flat(level):
    return [[level] * 16 for _ in range(14)], [[level] * 8 for _ in range(8)]


def ramp_over_noise(slope_y, seed):
    """Rank-one ramp with one pixel raised, over a window of uniform noise."""
    cur = [[100 + 5 * x + slope_y * y + ((x, y) == (3, 4)) for x in range(8)] for y in range(8)]
    rng = random.Random(seed)
    win = [[rng.randint(0, 255) for _ in range(16)] for _ in range(14)]
    return win, cur


def stand_in_solver(first, second):
    """solve() replaced by fixed (ox, oy, det, exp) results for the two passes."""
    return lambda sums, second_pass=False: second if second_pass else first


# Tables and formats

def test_reciprocal_seed():
    assert len(mvr.RECIPROCAL_SEED) == 64
    assert mvr.RECIPROCAL_SEED[0] == 32514
    assert mvr.RECIPROCAL_SEED[63] == 16448
    assert all(v < 1 << 16 for v in mvr.RECIPROCAL_SEED)


def test_reciprocal_accuracy():
    for det in range(1 << 15, 1 << 16, 7):
        k, r1 = mvr.reciprocal(det)
        exact = (1 << 30) / ((det << (29 - k)) >> 14)
        assert abs(r1 - exact) / exact < 2 ** -12


def test_vector_words():
    assert mvr.format_vin(-1, 2) == 0x0002FFFF
    assert mvr.parse_vin(0x8000_7FFF) == (32767, -32768)
    word = mvr.format_vout(-1, -4096, 9, False)
    assert word == (9 << 27) | (0x1000 << 14) | 0x3FFF
    assert mvr.parse_vout(word) == {"ref_x": -1, "ref_y": -4096, "confidence": 9, "singular": False}
    assert mvr.format_vout(0, 0, 0, True) == 0x80000000


def test_pixel_rows():
    row = list(range(16))
    assert mvr.format_row(row) == "0f0e0d0c0b0a09080706050403020100"
    assert mvr.parse_row(mvr.format_row(row), 16) == row


# Arithmetic steps

def test_gradients_of_a_ramp():
    cur = [[3 * x + 5 * y for x in range(8)] for y in range(8)]
    ix, iy = mvr.gradients(cur)
    assert all(v == 6 for row in ix for v in row)
    assert all(v == 10 for row in iy for v in row)


def test_warp_weights():
    win = [[10 * c + r for c in range(16)] for r in range(14)]
    assert mvr.warp(win, 0, 0)[0][0] == win[3][4]
    assert mvr.warp(win, -8, 8)[7][7] == win[7 + 4][7 + 3]
    assert mvr.warp(win, 4, 4)[0][0] == (16 * (43 + 53 + 44 + 54) + 32) >> 6
    assert mvr.warp(win, -1, 0)[0][0] == (8 * win[3][3] + 56 * win[3][4] + 32) >> 6


def test_solve_hand_worked():
    sums = {"Sxx": 1000, "Syy": 1000, "Sxy": 0, "Sxt": -500, "Syt": 250}
    assert mvr.solve(sums) == (8, -4, 1000000, 19)

    # e = 7 and k = 27
    sums = {"Sxx": 3 << 20, "Syy": 1 << 20, "Sxy": 1 << 19, "Sxt": -(1 << 20), "Syt": 0}
    assert mvr.solve(sums) == (6, -3, 184549376, 41)


def test_solve_clamps():
    sums = {"Sxx": 100, "Syy": 100, "Sxy": 0, "Sxt": -1500, "Syt": 2000}
    assert mvr.solve(sums, False)[:2] == (8, -8)
    assert mvr.solve(sums, True)[:2] == (16, -16)


def test_solve_singular():
    sums = {"Sxx": 0, "Syy": 5000, "Sxy": 0, "Sxt": 0, "Syt": -300}
    assert mvr.solve(sums) == (0, 0, 0, 0)

    # Rank one, where the floor of the shift by e = 4 moves the determinant off zero
    sums = {"Sxx": 4 * 70010, "Syy": 70010, "Sxy": 2 * 70010, "Sxt": 0, "Syt": 0}
    assert mvr.solve(sums) == (0, 0, 17502 * 4375 - 8751 * 8751, 0)
    sums = {"Sxx": 4 * 70005, "Syy": 70005, "Sxy": 2 * 70005, "Sxt": 0, "Syt": 0}
    assert mvr.solve(sums)[2] == 4375


# Whole blocks

def test_flat_block_is_singular():
    win, cur = flat(100)
    result = mvr.parse_vout(mvr.refine(3, -2, win, cur, 0))
    assert result == {"ref_x": 24, "ref_y": -16, "confidence": 0, "singular": True}


def test_horizontal_edge_is_singular():
    win = [[40 if r < 7 else 200 for _ in range(16)] for r in range(14)]
    cur = [[40 if y < 4 else 200 for _ in range(8)] for y in range(8)]
    detail = mvr.refine_detail(0, 0, win, cur, 0)
    assert detail["pass1"]["det"] == 0
    assert detail["singular"]
    assert mvr.parse_vout(detail["word"])["singular"]


@pytest.mark.parametrize("shift", [(0.3, -0.4), (-0.7, 0.5), (0.125, -0.875), (0.0, 0.6), (-0.45, -0.2)])
def test_subpixel_shift_recovered(shift):
    win, cur = shifted(smooth, *shift)
    detail = mvr.refine_detail(0, 0, win, cur, 0)
    assert not detail["singular"]
    assert abs(detail["offset_x"] - 8 * shift[0]) <= 1
    assert abs(detail["offset_y"] - 8 * shift[1]) <= 1
    assert detail["confidence"] > 0


def test_offset_clamped_to_one_pel():
    win, cur = shifted(smooth, 1.6, -1.6)
    detail = mvr.refine_detail(0, 0, win, cur, 0)
    assert (detail["offset_x"], detail["offset_y"]) == (8, -8)


def test_threshold_makes_singular():
    win, cur = shifted(smooth, 0.3, -0.4)
    det = mvr.refine_detail(0, 0, win, cur, 0)["pass1"]["det"]
    assert det > 0xFFFF
    scaled = [[128 + (p - 128) // 32 for p in row] for row in cur]
    scaled_win = [[128 + (p - 128) // 32 for p in row] for row in win]
    low = mvr.refine_detail(0, 0, scaled_win, scaled, 0)
    det = min(low["pass1"]["det"], low["pass2"]["det"])
    assert 0 < det <= 0xFFFF
    assert not low["singular"]
    assert mvr.refine_detail(0, 0, scaled_win, scaled, det)["singular"]
    assert not mvr.refine_detail(0, 0, scaled_win, scaled, det - 1)["singular"]


def test_ref_saturation_of_singular_blocks():
    win, cur = flat(7)
    assert mvr.parse_vout(mvr.refine(32767, 32767, win, cur, 0))["ref_x"] == 8191
    assert mvr.parse_vout(mvr.refine(32767, 32767, win, cur, 0))["ref_y"] == 4095
    assert mvr.parse_vout(mvr.refine(-32768, -32768, win, cur, 0))["ref_x"] == -8192
    assert mvr.parse_vout(mvr.refine(-32768, -32768, win, cur, 0))["ref_y"] == -4096
    assert mvr.parse_vout(mvr.refine(1023, 511, win, cur, 0))["ref_x"] == 8184
    assert mvr.parse_vout(mvr.refine(1023, 511, win, cur, 0))["ref_y"] == 4088


def test_ref_saturation_with_offsets():
    win, cur = shifted(smooth, 1.6, 1.6)
    result = mvr.parse_vout(mvr.refine(1023, 511, win, cur, 0))
    assert (result["ref_x"], result["ref_y"]) == (8191, 4095)
    result = mvr.parse_vout(mvr.refine(1022, 510, win, cur, 0))
    assert (result["ref_x"], result["ref_y"]) == (8184, 4088)

    win, cur = shifted(smooth, -1.6, -1.6)
    result = mvr.parse_vout(mvr.refine(-1023, -511, win, cur, 0))
    assert (result["ref_x"], result["ref_y"]) == (-8192, -4096)
    result = mvr.parse_vout(mvr.refine(-1024, -512, win, cur, 0))
    assert (result["ref_x"], result["ref_y"]) == (-8192, -4096)
    result = mvr.parse_vout(mvr.refine(-1022, -510, win, cur, 0))
    assert (result["ref_x"], result["ref_y"]) == (-8184, -4088)


# Result rule, with the solver's results given

THRESHOLD = 700
FLAT_WIN, FLAT_CUR = flat(50)


def rule_result(monkeypatch, first, second, mv=(0, 0)):
    monkeypatch.setattr(mvr, "solve", stand_in_solver(first, second))
    return mvr.refine_detail(*mv, FLAT_WIN, FLAT_CUR, THRESHOLD)


@pytest.mark.parametrize("second", [(0, 0, THRESHOLD, 0), (5, -3, 90000, 40)])
def test_rule_first_pass_singular(monkeypatch, second):
    detail = rule_result(monkeypatch, (6, -2, THRESHOLD, 20), second, (3, -2))
    assert (detail["singular"], detail["fallback"]) == (True, False)
    assert mvr.parse_vout(detail["word"]) == {"ref_x": 24, "ref_y": -16, "confidence": 0, "singular": True}


@pytest.mark.parametrize("first", [(8, 8), (-8, -8), (8, -8), (-8, 8), (3, -5), (0, 0)])
def test_rule_first_offset_kept(monkeypatch, first):
    detail = rule_result(monkeypatch, (*first, THRESHOLD + 1, 30), (-7, 4, THRESHOLD, 44), (3, -2))
    assert (detail["singular"], detail["fallback"]) == (False, True)
    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (*first, 0)
    assert mvr.parse_vout(detail["word"]) == {"ref_x": 24 + first[0], "ref_y": -16 + first[1],
                                               "confidence": 0, "singular": False}


def test_rule_both_solved(monkeypatch):
    detail = rule_result(monkeypatch, (3, -5, THRESHOLD + 1, 30), (-1, 2, THRESHOLD + 1, 37), (3, -2))
    assert (detail["singular"], detail["fallback"]) == (False, False)
    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (2, -3, 10)

    detail = rule_result(monkeypatch, (8, -8, THRESHOLD + 1, 30), (7, -16, THRESHOLD + 1, 50))
    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (8, -8, 15)


def test_rule_second_pass_at_threshold(monkeypatch):
    first = (5, -6, 40000, 30)
    kept = rule_result(monkeypatch, first, (2, 1, THRESHOLD, 33))
    summed = rule_result(monkeypatch, first, (2, 1, THRESHOLD + 1, 33))
    assert (kept["fallback"], kept["offset_x"], kept["offset_y"], kept["confidence"]) == (True, 5, -6, 0)
    assert (summed["fallback"], summed["offset_x"], summed["offset_y"], summed["confidence"]) == (False, 7, -5, 8)


@pytest.mark.parametrize("mv, first, ref", [
    ((1023, 511), (8, 8), (8191, 4095)),
    ((1023, 511), (7, 7), (8191, 4095)),
    ((-1024, -512), (-8, -8), (-8192, -4096)),
    ((-1023, -511), (-8, -8), (-8192, -4096)),
    ((1024, 512), (-8, -8), (8184, 4088)),
    ((32767, -32768), (8, -8), (8191, -4096)),
])
def test_rule_first_offset_saturates_ref(monkeypatch, mv, first, ref):
    detail = rule_result(monkeypatch, (*first, THRESHOLD + 1, 30), (1, 1, 0, 0), mv)
    assert detail["fallback"]
    assert (detail["ref_x"], detail["ref_y"]) == ref
    assert not mvr.parse_vout(detail["word"])["singular"]


# CONTROL.SINGULAR_EITHER, with the solver's results given. Set, a block
# singular in either pass leaves as in release 1.0; clear, as above.

SECOND_ALONE = ((6, -5, THRESHOLD + 1, 30), (-7, 4, THRESHOLD, 44))
FIRST_ALONE = ((6, -2, THRESHOLD, 20), (5, -3, 90000, 40))
BOTH = ((6, -2, THRESHOLD, 20), (0, 0, THRESHOLD, 0))
NEITHER = ((3, -5, THRESHOLD + 1, 30), (-1, 2, THRESHOLD + 1, 37))
SINGULAR_WORD = {"ref_x": 24, "ref_y": -16, "confidence": 0, "singular": True}


def either_result(monkeypatch, passes, either, mv=(3, -2)):
    monkeypatch.setattr(mvr, "solve", stand_in_solver(*passes))
    return mvr.refine_detail(*mv, FLAT_WIN, FLAT_CUR, THRESHOLD, singular_either=either)


@pytest.mark.parametrize("either, expected", [
    (False, {"ref_x": 30, "ref_y": -21, "confidence": 0, "singular": False}),
    (True, SINGULAR_WORD),
])
def test_either_second_pass_alone(monkeypatch, either, expected):
    detail = either_result(monkeypatch, SECOND_ALONE, either)
    assert (detail["singular"], detail["fallback"]) == (either, not either)
    assert mvr.parse_vout(detail["word"]) == expected


@pytest.mark.parametrize("either", [False, True])
@pytest.mark.parametrize("passes", [FIRST_ALONE, BOTH], ids=["first", "both"])
def test_either_first_pass(monkeypatch, passes, either):
    detail = either_result(monkeypatch, passes, either)
    assert (detail["singular"], detail["fallback"]) == (True, False)
    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (0, 0, 0)
    assert mvr.parse_vout(detail["word"]) == SINGULAR_WORD


@pytest.mark.parametrize("either", [False, True])
def test_either_solved(monkeypatch, either):
    detail = either_result(monkeypatch, NEITHER, either)
    assert (detail["singular"], detail["fallback"]) == (False, False)
    assert (detail["offset_x"], detail["offset_y"], detail["confidence"]) == (2, -3, 10)


# The first offset saturates ref_x and ref_y, where 8*mv alone does not
@pytest.mark.parametrize("either, ref", [(False, (8191, 4095)), (True, (8184, 4088))])
def test_either_saturation(monkeypatch, either, ref):
    passes = ((8, 8, THRESHOLD + 1, 30), (1, 1, THRESHOLD, 0))
    detail = either_result(monkeypatch, passes, either, (1023, 511))
    assert (detail["ref_x"], detail["ref_y"]) == ref
    assert mvr.parse_vout(detail["word"])["singular"] == either


def test_either_default_is_clear(monkeypatch):
    monkeypatch.setattr(mvr, "solve", stand_in_solver(*SECOND_ALONE))
    assert mvr.refine(3, -2, FLAT_WIN, FLAT_CUR, THRESHOLD) == \
        mvr.refine(3, -2, FLAT_WIN, FLAT_CUR, THRESHOLD, singular_either=False)
    assert not mvr.parse_vout(mvr.refine(3, -2, FLAT_WIN, FLAT_CUR, THRESHOLD))["singular"]


# First pass's offset kept on real pixels. The second pass, warped by the
# first pass's clamped offset, reads more of the noise and lands on a larger
# exponent, where the nearly rank-one system gives a determinant of 0.

@pytest.mark.parametrize("slope_y, seed, first", [(-10, 10, (8, 8)), (-10, 107, (-8, -8)),
                                                  (-10, 24, (-8, 8)), (10, 395, (8, -8))])
def test_first_offset_kept_on_pixels(slope_y, seed, first):
    win, cur = ramp_over_noise(slope_y, seed)
    detail = mvr.refine_detail(2, -1, win, cur, 0)
    assert detail["pass1"]["det"] > 0 and detail["pass2"]["det"] == 0
    assert (detail["pass1"]["ox"], detail["pass1"]["oy"]) == first
    assert detail["fallback"]
    assert mvr.parse_vout(detail["word"]) == {"ref_x": 16 + first[0], "ref_y": -8 + first[1],
                                               "confidence": 0, "singular": False}


@pytest.mark.parametrize("either", [False, True])
def test_either_on_pixels(either):
    win, cur = ramp_over_noise(-10, 10)
    detail = mvr.refine_detail(2, -1, win, cur, 0, singular_either=either)
    assert detail["pass1"]["det"] > 0 and detail["pass2"]["det"] == 0
    first = (8, 8) if not either else (0, 0)
    assert mvr.parse_vout(detail["word"]) == {"ref_x": 16 + first[0], "ref_y": -8 + first[1],
                                               "confidence": 0, "singular": either}

    win, cur = flat(100)
    detail = mvr.refine_detail(3, -2, win, cur, 0, singular_either=either)
    assert detail["pass1"]["singular"] and detail["pass2"]["singular"]
    assert mvr.parse_vout(detail["word"]) == SINGULAR_WORD


def test_first_offset_saturates_ref_on_pixels():
    win, cur = ramp_over_noise(-10, 10)
    assert mvr.parse_vout(mvr.refine(1023, 511, win, cur, 0)) == {
        "ref_x": 8191, "ref_y": 4095, "confidence": 0, "singular": False}
    win, cur = ramp_over_noise(-10, 107)
    assert mvr.parse_vout(mvr.refine(-1024, -512, win, cur, 0)) == {
        "ref_x": -8192, "ref_y": -4096, "confidence": 0, "singular": False}


# Committed case sets

SETS = ["texture", "still", "special", "special_thr", "thr_change", "precision", "fallback", "thr_max", "either"]


@pytest.mark.parametrize("name", SETS)
def test_case_set_matches_model(name):
    case = mvr.load_set(os.path.join(CASES, name))
    assert case["count"] == len(case["vectors"]) == len(case["windows"]) == len(case["blocks"]) == 64
    runs = [("threshold", "vout", False)]
    if "alt_threshold" in case:
        runs.append(("alt_threshold", "vout_alt", False))
    if "vout_either" in case:
        runs.append(("threshold", "vout_either", True))
    for threshold, expected, either in runs:
        for k, (vector, win, cur) in enumerate(zip(case["vectors"], case["windows"], case["blocks"])):
            assert mvr.refine(*vector, win, cur, case[threshold], either) == case[expected][k], (name, k)


def test_fallback_set_reaches_each_row():
    case = mvr.load_set(os.path.join(CASES, "fallback"))
    threshold = case["threshold"]
    details = [mvr.refine_detail(*vector, win, cur, threshold)
               for vector, win, cur in zip(case["vectors"], case["windows"], case["blocks"])]
    kept = [d for d in details if d["fallback"]]
    firsts = {(d["pass1"]["ox"], d["pass1"]["oy"]) for d in kept}
    for axis in (0, 1):
        for limit in (-8, 8):
            assert any(first[axis] == limit for first in firsts), (axis, limit)
    inside = {(d["pass1"]["ox"] > 0, d["pass1"]["oy"] > 0) for d in kept
              if 0 < abs(d["pass1"]["ox"]) < 8 and 0 < abs(d["pass1"]["oy"]) < 8}
    assert len(inside) == 4, inside
    assert any(d["pass2"]["det"] == threshold for d in kept)
    assert any(d["pass2"]["det"] == threshold + 1 and not d["singular"] and not d["fallback"] for d in details)
    saturated = [d for d, (mv_x, mv_y) in zip(details, case["vectors"]) if d["fallback"]
                 and (d["ref_x"] != 8 * mv_x + d["offset_x"] or d["ref_y"] != 8 * mv_y + d["offset_y"])]
    assert {d["ref_x"] for d in saturated} >= {8191, -8192}
    assert {d["ref_y"] for d in saturated} >= {4095, -4096}


def test_either_set_reaches_each_row():
    case = mvr.load_set(os.path.join(CASES, "either"))
    threshold = case["threshold"]
    assert threshold > 0 and "vout_either" in case
    rows = list(zip(case["vectors"], case["windows"], case["blocks"], case["vout"], case["vout_either"]))
    details = [mvr.refine_detail(*vector, win, cur, threshold) for vector, win, cur, _, _ in rows]
    kept = [k for k, d in enumerate(details) if d["fallback"]]
    both = [k for k, d in enumerate(details) if d["pass1"]["singular"] and d["pass2"]["singular"]]
    solved = [k for k, d in enumerate(details) if not d["pass1"]["singular"] and not d["pass2"]["singular"]]
    assert len(kept) >= 32 and len(both) >= 4 and len(solved) >= 8

    # Only the fallbacks change with the bit, and each of them in its singular bit
    changed = [k for k, row in enumerate(rows) if row[3] != row[4]]
    assert changed == kept
    assert all(rows[k][4] >> 31 and not rows[k][3] >> 31 for k in kept)
    assert any(details[k]["pass2"]["det"] == threshold for k in kept)
    assert any(details[k]["pass1"]["det"] == threshold for k in both)
    assert sum(word >> 31 for word in case["vout_either"]) == len(kept) + len(both)

    # First offsets at both limits of each axis, and ref saturated by the first offset alone
    firsts = {(details[k]["pass1"]["ox"], details[k]["pass1"]["oy"]) for k in kept}
    assert {(8, 8), (-8, -8), (8, -8), (-8, 8)} <= firsts
    saturated = [k for k in kept if mvr.parse_vout(rows[k][4])["ref_x"] != details[k]["ref_x"]
                 and details[k]["ref_x"] in (8191, -8192)]
    assert saturated


def test_thr_max_set_reaches_each_row():
    case = mvr.load_set(os.path.join(CASES, "thr_max"))
    assert case["threshold"] == 0xFFFF
    details = [mvr.refine_detail(*vector, win, cur, 0xFFFF)
               for vector, win, cur in zip(case["vectors"], case["windows"], case["blocks"])]
    singular = [d for d in details if d["singular"]]
    kept = [d for d in details if d["fallback"]]
    summed = [d for d in details if not d["singular"] and not d["fallback"]]
    assert singular and kept and summed
    assert all(0 < d["pass1"]["det"] <= 0xFFFF for d in singular)
    assert any(d["pass1"]["det"] == d["pass2"]["det"] == 0xFFFF for d in singular)
    assert any(d["pass1"]["det"] == d["pass2"]["det"] == 0x10000 for d in summed)
    assert any(d["pass2"]["det"] == 0xFFFF for d in kept)
    assert any(d["pass2"]["det"] == 0x10000 and d["pass1"]["det"] != 0x10000 for d in summed)
    firsts = {(d["pass1"]["ox"], d["pass1"]["oy"]) for d in kept}
    assert {(8, 8), (-8, -8), (8, -8), (-8, 8)} <= firsts
    assert any(0 < abs(ox) < 8 and 0 < abs(oy) < 8 for ox, oy in firsts)

    # At threshold 0 every block solves, so each written value shows in the results
    assert case["alt_threshold"] == 0
    assert not any(mvr.parse_vout(word)["singular"] for word in case["vout_alt"])


def test_precision_set_reaches_determinant_one():
    case = mvr.load_set(os.path.join(CASES, "precision"))
    assert case["threshold"] == 0
    details = [mvr.refine_detail(*vector, win, cur, 0)
               for vector, win, cur in zip(case["vectors"], case["windows"], case["blocks"])]
    assert any(d["pass2"]["det"] == 1 and not d["singular"] and not d["fallback"] for d in details)


def test_case_sets_are_current(tmp_path):
    import filecmp
    import subprocess

    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for folder, _, files in os.walk(tmp_path):
        for name in files:
            generated = os.path.join(folder, name)
            committed = os.path.join(CASES, os.path.relpath(generated, tmp_path))
            assert os.path.exists(committed), committed
            assert filecmp.cmp(generated, committed, shallow=False), committed
