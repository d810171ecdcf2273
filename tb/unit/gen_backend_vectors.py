#!/usr/bin/env python3
"""Vectors for the back-end unit testbench (accumulator and solver).

Writes solver.hex (sums with expected results) and passes_<lanes>.hex (lane
products of whole passes with expected sums and results) into the output
folder, with the expected values from the reference model. The testbench
(sources in tb/unit/backend.f, top backend_tb, parameter LANES) reads them
from the folder given as +vectors=FOLDER, by default build/unit/backend.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import mvr_model  # noqa: E402

SUM_XX_MAX = 16646400
SUM_XT_MAX = 8323200
PRODUCT_XX_MAX = 260100
PRODUCT_XT_MAX = 130050
SOLVER_SPACING = 8
FIBONACCI = [1, 1]
while FIBONACCI[-1] < 32768:
    FIBONACCI.append(FIBONACCI[-1] + FIBONACCI[-2])


def word(value, bits):
    return "%x" % (value & ((1 << bits) - 1))


def sums_dict(xx, xy, yy, xt, yt):
    return {"Sxx": xx, "Sxy": xy, "Syy": yy, "Sxt": xt, "Syt": yt}


# Sums for the solver alone

def uniform_sums(rng):
    return sums_dict(rng.randint(0, SUM_XX_MAX), rng.randint(-SUM_XX_MAX, SUM_XX_MAX),
                     rng.randint(0, SUM_XX_MAX), rng.randint(-SUM_XT_MAX, SUM_XT_MAX),
                     rng.randint(-SUM_XT_MAX, SUM_XT_MAX))


def scaled_sums(rng):
    """Sums below a random bit length, so that every exponent e is reached."""
    bits = rng.randint(0, 24)
    top = min((1 << bits) - 1, SUM_XX_MAX)
    half = min((1 << bits) - 1, SUM_XT_MAX)
    return sums_dict(rng.randint(0, top), rng.randint(-top, top), rng.randint(0, top),
                     rng.randint(-half, half), rng.randint(-half, half))


def consistent_sums(rng):
    """Sums of a well-posed system (Sxy^2 < Sxx*Syy), mostly with det > 0."""
    bits = rng.randint(4, 24)
    xx = rng.randint(0, min((1 << bits) - 1, SUM_XX_MAX))
    yy = rng.randint(0, min((1 << bits) - 1, SUM_XX_MAX))
    bound = int((xx * yy) ** 0.5)
    xy = rng.randint(-bound, bound)
    scale = rng.choice([1, 4, 64, 1024])
    xt = max(-SUM_XT_MAX, min(SUM_XT_MAX, rng.randint(-xx, xx) // scale))
    yt = max(-SUM_XT_MAX, min(SUM_XT_MAX, rng.randint(-yy, yy) // scale))
    return sums_dict(xx, xy, yy, xt, yt)


def corner_sums(rng):
    cases = [sums_dict(0, 0, 0, 0, 0)]
    for sign_xy in (1, -1):
        for sign_xt in (1, -1):
            for sign_yt in (1, -1):
                cases.append(sums_dict(SUM_XX_MAX, sign_xy * SUM_XX_MAX, SUM_XX_MAX,
                                       sign_xt * SUM_XT_MAX, sign_yt * SUM_XT_MAX))
                cases.append(sums_dict(SUM_XX_MAX, sign_xy * (SUM_XX_MAX // 2), SUM_XX_MAX,
                                       sign_xt * SUM_XT_MAX, sign_yt * SUM_XT_MAX))
                cases.append(sums_dict(SUM_XX_MAX, 0, SUM_XX_MAX,
                                       sign_xt * SUM_XT_MAX, sign_yt * SUM_XT_MAX))
    # singular: b^2 = a*c and a flat block
    for value in (1, 100, 32767, 32768, 65535, SUM_XX_MAX):
        cases.append(sums_dict(value, value, value, rng.randint(-SUM_XT_MAX, SUM_XT_MAX), 0))
        cases.append(sums_dict(value, -value, value, 0, rng.randint(-SUM_XT_MAX, SUM_XT_MAX)))
    cases.append(sums_dict(0, 0, 0, SUM_XT_MAX, -SUM_XT_MAX))
    # det of +1 and -1 at every exponent (consecutive Fibonacci numbers)
    for index in range(3, len(FIBONACCI) - 1):
        upper, middle, lower = FIBONACCI[index + 1], FIBONACCI[index], FIBONACCI[index - 1]
        if upper >= 32768:
            continue
        for exponent in range(0, 10):
            scale = 1 << exponent
            if upper * scale > SUM_XX_MAX:
                continue
            for sign in (1, -1):
                bound = min(upper * scale, SUM_XT_MAX)
                xt = rng.randint(-bound, bound) * sign
                yt = rng.randint(-bound, bound)
                cases.append(sums_dict(upper * scale, sign * middle * scale, lower * scale, xt, yt))
    # negative powers of two, whose magnitude has one bit more than the word below
    for bits in range(14, 24):
        power = 1 << bits
        if power <= SUM_XX_MAX:
            cases.append(sums_dict(power - 1, -power, rng.randint(0, power - 1),
                                   rng.randint(-1000, 1000), rng.randint(-1000, 1000)))
        if power <= SUM_XT_MAX:
            cases.append(sums_dict(power - 1, rng.randint(-1000, 1000), power // 2, -power, 0))
            cases.append(sums_dict(power // 2, 0, power - 1, rng.randint(-1000, 1000), -power))
    # det just above 0 with large numerators, so the offsets saturate
    for det in (1, 2, 3, 255, 256, 257):
        cases.append(sums_dict(det, 0, 1, 32767, -32768 + det))
        cases.append(sums_dict(1, 0, det, -32767, 32767))
    # most negative b, p and q after scaling
    for exponent in range(0, 10):
        low = -((1 << (15 + exponent)) - 1)
        if -low > SUM_XX_MAX:
            continue
        cases.append(sums_dict(-low, low, -low, max(low, -SUM_XT_MAX), max(low, -SUM_XT_MAX)))
        cases.append(sums_dict(rng.randint(0, -low), low, rng.randint(0, -low),
                               max(low, -SUM_XT_MAX), rng.randint(max(low, -SUM_XT_MAX), 0)))
    # every seed entry, determinant a*1 at k = 14 and a*c at larger k
    for index in range(64):
        for _ in range(2):
            mantissa = 32768 + 512 * index + rng.randint(0, 511)
            cases.append(sums_dict(mantissa >> 1, 0, 1, rng.randint(-32767, 32767),
                                   rng.randint(-32767, 32767)))
            target = min(mantissa << rng.randint(0, 14), 32767 * 32767)
            column = rng.randint(min(32767, target // 32767 + 1), 32767)
            row = target // column
            cases.append(sums_dict(row, 0, column, rng.randint(-32767, 32767),
                                   rng.randint(-32767, 32767)))
    # rounding that depends on every seed entry and on the Newton step
    for index in range(64):
        for seed_delta, product_delta in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            sums = sensitive_sums(rng, index, seed_delta, product_delta)
            if sums is not None:
                cases.append(sums)
    return cases


def perturbed_reciprocal(dh, seed_delta, product_delta):
    seed = mvr_model.RECIPROCAL_SEED[(dh >> 9) & 63] + seed_delta
    product = ((dh * seed) >> 14) + product_delta
    return (seed * ((1 << 17) - product)) >> 16


def rounded_offset(nu, reciprocal, k):
    shift = k + 11
    return (-(nu * reciprocal) + (1 << (shift - 1))) >> shift


def sensitive_sums(rng, index, seed_delta, product_delta):
    """Sums whose offset changes when the seed or the Newton product is off by one."""
    for attempt in range(4000):
        if attempt < 2000:
            column = 1
            row = 16384 + 256 * index + rng.randint(0, 255)
        else:
            column = rng.randint(2, 32767)
            row = rng.randint(1, 32767)
        det = row * column
        k = det.bit_length() - 1
        dh = (det << (29 - k)) >> 14
        if (dh >> 9) & 63 != index:
            continue
        exact = perturbed_reciprocal(dh, 0, 0)
        wrong = perturbed_reciprocal(dh, seed_delta, product_delta)
        if exact == wrong:
            continue
        for _ in range(200):
            p = rng.randint(-row, row)
            if rounded_offset(column * p, exact, k) != rounded_offset(column * p, wrong, k):
                return sums_dict(row, 0, column, p, rng.choice((-1, 0, 1)))
    return None


def pattern_block(rng, kind, rows, columns):
    if kind == "noise":
        return [[rng.randint(0, 255) for _ in range(columns)] for _ in range(rows)]
    if kind == "flat":
        level = rng.randint(0, 255)
        return [[level] * columns for _ in range(rows)]
    if kind == "checker":
        return [[255 * ((x + y) & 1) for x in range(columns)] for y in range(rows)]
    if kind == "edge":
        split = rng.randint(1, columns - 1)
        return [[255 if x + rng.choice((0, 1)) * y >= split else 0 for x in range(columns)]
                for y in range(rows)]
    slope_x = rng.uniform(-30, 30)
    slope_y = rng.uniform(-30, 30)
    base = rng.uniform(0, 255)
    return [[max(0, min(255, int(base + slope_x * x + slope_y * y + rng.gauss(0, 3))))
             for x in range(columns)] for y in range(rows)]


def picture_pass(rng):
    kind = rng.choice(["noise", "flat", "checker", "edge", "ramp", "ramp", "ramp"])
    window = pattern_block(rng, kind, mvr_model.WINDOW_ROWS, mvr_model.WINDOW_COLUMNS)
    if rng.random() < 0.7:
        column = mvr_model.BLOCK_COLUMN + rng.randint(-1, 1)
        current = [row[column:column + 8]
                   for row in window[mvr_model.BLOCK_ROW:mvr_model.BLOCK_ROW + 8]]
    else:
        current = pattern_block(rng, kind, 8, 8)
    offset_x = rng.randint(-8, 8)
    offset_y = rng.randint(-8, 8)
    gradient_x, gradient_y = mvr_model.gradients(current)
    warped = mvr_model.warp(window, offset_x, offset_y)
    pixels = []
    for y in range(8):
        row = []
        for x in range(8):
            gx = gradient_x[y][x]
            gy = gradient_y[y][x]
            it = warped[y][x] - current[y][x]
            row.append((gx * gx, gx * gy, gy * gy, gx * it, gy * it))
        pixels.append(row)
    expected = mvr_model.products_and_sums(current, window, offset_x, offset_y)
    return pixels, expected


def random_pass(rng):
    pixels = [[(rng.randint(0, PRODUCT_XX_MAX), rng.randint(-PRODUCT_XX_MAX, PRODUCT_XX_MAX),
                rng.randint(0, PRODUCT_XX_MAX), rng.randint(-PRODUCT_XT_MAX, PRODUCT_XT_MAX),
                rng.randint(-PRODUCT_XT_MAX, PRODUCT_XT_MAX)) for _ in range(8)] for _ in range(8)]
    return pixels, None


def extreme_passes():
    high = (PRODUCT_XX_MAX, PRODUCT_XX_MAX, PRODUCT_XX_MAX, PRODUCT_XT_MAX, PRODUCT_XT_MAX)
    low = (0, -PRODUCT_XX_MAX, 0, -PRODUCT_XT_MAX, -PRODUCT_XT_MAX)
    mixed = (PRODUCT_XX_MAX, -PRODUCT_XX_MAX, PRODUCT_XX_MAX, PRODUCT_XT_MAX, -PRODUCT_XT_MAX)
    zero = (0, 0, 0, 0, 0)
    passes = [[[high] * 8 for _ in range(8)], [[low] * 8 for _ in range(8)],
              [[mixed] * 8 for _ in range(8)], [[zero] * 8 for _ in range(8)]]
    passes.append([[high if (x + y) & 1 else low for x in range(8)] for y in range(8)])
    return passes


def pass_cycles(pixels, lanes):
    """Products in lane order: cycle y at 8 lanes, two cycles per row at 4."""
    cycles = []
    for y in range(8):
        for start in range(0, 8, lanes):
            cycles.append(pixels[y][start:start + lanes])
    return cycles


def pass_sums(pixels):
    totals = [0] * 5
    for row in pixels:
        for product in row:
            for index in range(5):
                totals[index] += product[index]
    return sums_dict(*totals)


def result_words(sums, second):
    offset_x, offset_y, det, exponent = mvr_model.solve(sums, second)
    return [word(offset_x, 6), word(offset_y, 6), word(det, 32), word(exponent, 6)]


def sum_words(sums):
    if not (0 <= sums["Sxx"] <= SUM_XX_MAX and 0 <= sums["Syy"] <= SUM_XX_MAX
            and abs(sums["Sxy"]) <= SUM_XX_MAX and abs(sums["Sxt"]) <= SUM_XT_MAX
            and abs(sums["Syt"]) <= SUM_XT_MAX):
        raise SystemExit("sums outside the specified ranges: %s" % sums)
    return [word(sums["Sxx"], 24), word(sums["Sxy"], 25), word(sums["Syy"], 24),
            word(sums["Sxt"], 24), word(sums["Syt"], 24)]


def write_solver(path, rng, count):
    cases = corner_sums(rng)
    makers = [uniform_sums, scaled_sums, consistent_sums, consistent_sums]
    while len(cases) < count:
        cases.append(rng.choice(makers)(rng))
    with open(path, "w") as handle:
        for sums in cases:
            second = rng.randint(0, 1)
            spacing = SOLVER_SPACING if rng.random() < 0.6 else rng.randint(SOLVER_SPACING, 24)
            fields = [word(second, 1), word(spacing, 8)] + sum_words(sums) + result_words(sums, second)
            handle.write(" ".join(fields) + "\n")
    return len(cases)


def write_passes(path, rng, count, lanes):
    passes = [(pixels, None) for pixels in extreme_passes()]
    while len(passes) < count:
        passes.append(picture_pass(rng) if rng.random() < 0.6 else random_pass(rng))
    with open(path, "w") as handle:
        for pixels, expected in passes:
            sums = pass_sums(pixels)
            if expected is not None and expected != sums:
                raise SystemExit("lane products disagree with the model's sums")
            second = rng.randint(0, 1)
            gap = 0 if rng.random() < 0.5 else rng.randint(1, 40)
            fields = [word(second, 1), word(gap, 8)] + sum_words(sums) + result_words(sums, second)
            handle.write(" ".join(fields) + "\n")
            for cycle in pass_cycles(pixels, lanes):
                products = []
                for xx, xy, yy, xt, yt in cycle:
                    products += [word(xx, 18), word(xy, 19), word(yy, 18), word(xt, 18), word(yt, 18)]
                handle.write(" ".join(products) + "\n")
    return len(passes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit/backend")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver-cases", type=int, default=4000)
    parser.add_argument("--passes", type=int, default=400)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    solver_count = write_solver(os.path.join(arguments.out, "solver.hex"), rng, arguments.solver_cases)
    for lanes in (4, 8):
        pass_count = write_passes(os.path.join(arguments.out, "passes_%d.hex" % lanes),
                                  random.Random(arguments.seed * 16 + lanes), arguments.passes, lanes)
    print("%d solver cases, %d passes at 4 and 8 lanes in %s" % (solver_count, pass_count, arguments.out))


if __name__ == "__main__":
    main()
