#!/usr/bin/env python3
# Generates the refiner's test case sets in tests/cases from the reference model

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import mvr_model as mvr  # noqa: E402

SET_SIZE = 64
SEED = 20240611


def clip_pixel(value):
    return max(0, min(255, int(round(value))))


# Test pictures

class Texture:
    """Sum of low-frequency sinusoids whose contrast drifts slowly across the picture."""

    def __init__(self, rng, waves=4, contrast=(0.15, 1.0), mean=128.0, swing=110.0):
        self.mean = mean
        self.waves = []
        total = 0.0
        for _ in range(waves):
            period = rng.uniform(8.0, 24.0)
            angle = rng.uniform(0.0, math.pi)
            amplitude = rng.uniform(0.4, 1.0)
            total += amplitude
            self.waves.append((amplitude,
                               2 * math.pi * math.cos(angle) / period,
                               2 * math.pi * math.sin(angle) / period,
                               rng.uniform(0.0, 2 * math.pi)))
        self.scale = swing / total
        self.contrast = contrast
        self.drift = (rng.uniform(0.02, 0.05), rng.uniform(0.02, 0.05),
                      rng.uniform(0.0, 2 * math.pi))

    def gain(self, x, y):
        low, high = self.contrast
        u, v, phase = self.drift
        return low + (high - low) * (0.5 + 0.5 * math.sin(u * x + v * y + phase))

    def value(self, x, y, gain=None):
        if gain is None:
            gain = self.gain(x, y)
        total = sum(a * math.sin(u * x + v * y + p) for a, u, v, p in self.waves)
        return self.mean + gain * self.scale * total


def sample_item(function, x0, y0, shift_x, shift_y, rng=None, noise=0.0):
    """Window around (x0, y0) at integer positions, current block moved by (shift_x, shift_y)."""

    def pixel(x, y):
        value = function(x, y)
        if noise and rng is not None:
            value += rng.gauss(0.0, noise)
        return clip_pixel(value)

    win = [[pixel(x0 + c - mvr.BLOCK_COLUMN, y0 + r - mvr.BLOCK_ROW)
            for c in range(mvr.WINDOW_COLUMNS)] for r in range(mvr.WINDOW_ROWS)]
    cur = [[pixel(x0 + x + shift_x, y0 + y + shift_y)
            for x in range(mvr.BLOCK)] for y in range(mvr.BLOCK)]
    return win, cur


def texture_item(picture, x0, y0, shift_x, shift_y, rng, noise):
    gain = picture.gain(x0, y0)
    return sample_item(lambda x, y: picture.value(x, y, gain),
                       x0, y0, shift_x, shift_y, rng, noise)


def window_of_block(block, fill):
    """Window with the block at its nominal place and fill() elsewhere."""
    win = [[fill(c, r) for c in range(mvr.WINDOW_COLUMNS)] for r in range(mvr.WINDOW_ROWS)]
    for y in range(mvr.BLOCK):
        for x in range(mvr.BLOCK):
            win[y + mvr.BLOCK_ROW][x + mvr.BLOCK_COLUMN] = block[y][x]
    return win


def tile(pattern):
    return window_of_block(
        [[pattern(x, y) for x in range(mvr.BLOCK)] for y in range(mvr.BLOCK)],
        lambda c, r: pattern(c - mvr.BLOCK_COLUMN, r - mvr.BLOCK_ROW))


def block_of(pattern):
    return [[pattern(x, y) for x in range(mvr.BLOCK)] for y in range(mvr.BLOCK)]


# Items and sets

class Item:
    def __init__(self, kind, mv_x, mv_y, win, cur, shift=None):
        self.kind = kind
        self.mv_x = mv_x
        self.mv_y = mv_y
        self.win = win
        self.cur = cur
        self.shift = shift
        self.detail = mvr.refine_detail(mv_x, mv_y, win, cur, 0)

    def min_det(self):
        return min(self.detail["pass1"]["det"], self.detail["pass2"]["det"])

    def result(self, threshold, singular_either=False):
        return mvr.refine_detail(self.mv_x, self.mv_y, self.win, self.cur, threshold, singular_either)


def search(rng, make, accept, tries=20000):
    for _ in range(tries):
        item = make(rng)
        if item is not None and accept(item):
            return item
    raise RuntimeError("no candidate found")


def solved(detail):
    return not (detail["pass1"]["singular"] or detail["pass2"]["singular"])


def random_vector(rng):
    kind = rng.random()
    if kind < 0.15:
        return 0, 0
    if kind < 0.45:
        return rng.randint(-4, 4), rng.randint(-4, 4)
    return rng.randint(-300, 300), rng.randint(-150, 150)


def texture_set(rng, picture):
    items = []
    for k in range(SET_SIZE):
        x0 = 40 + 8 * (k % 8)
        y0 = 40 + 8 * (k // 8)
        if k % 8 == 7:
            shift_x = rng.choice((-1, 1)) * rng.uniform(1.1, 1.5)
            shift_y = rng.choice((-1, 1)) * rng.uniform(1.1, 1.5)
        else:
            shift_x = rng.uniform(-1.0, 1.0)
            shift_y = rng.uniform(-1.0, 1.0)
        mv_x, mv_y = random_vector(rng)
        win, cur = texture_item(picture, x0, y0, shift_x, shift_y, rng, 0.8)
        items.append(Item("texture", mv_x, mv_y, win, cur, (shift_x, shift_y)))
    items[21] = pass_two_singular_item(rng, 0)
    return items


def still_set(rng, picture):
    moving = {15: (1.3, -0.6), 31: (-1.3, 0.4), 47: (0.5, 1.3), 63: (-0.4, -1.3)}
    items = []
    for k in range(SET_SIZE):
        x0 = 40 + 8 * (k % 8)
        y0 = 40 + 8 * (k // 8)
        gain = picture.gain(x0, y0)
        if k in moving:
            win, cur = sample_item(lambda x, y: picture.value(x, y, gain), x0, y0, *moving[k])
            items.append(Item("moving", 0, 0, win, cur, moving[k]))
            continue
        win, cur = sample_item(lambda x, y: picture.value(x, y, gain), x0, y0, 0, 0)
        kind = "still"
        # Every fourth block carries light sensor noise so that the residual is not always zero.
        if k % 4 == 3:
            cur = [[clip_pixel(p + rng.choice((-1, 0, 0, 1))) for p in row] for row in cur]
            kind = "still, noise"
        items.append(Item(kind, 0, 0, win, cur, (0.0, 0.0)))
    items[40] = pass_two_singular_item(rng, 0)
    return items


def shifted_texture(picture, rng, shift_x, shift_y, noise=0.5):
    x0 = rng.uniform(0, 500)
    y0 = rng.uniform(0, 500)
    gain = rng.uniform(0.5, 1.0)
    return sample_item(lambda x, y: picture.value(x, y, gain),
                       x0, y0, shift_x, shift_y, rng, noise)


def step(value):
    return 255 if value >= 0 else 0


def soft_edge(distance, width=0.8):
    return 127.5 + 127.5 * math.tanh(distance / width)


def special_items(rng, picture):
    items = []

    # Flat blocks
    for level in (0, 128, 255):
        win, cur = sample_item(lambda x, y, v=level: v, 0, 0, 0, 0)
        items.append(Item("flat %d" % level, 3, -2, win, cur))
    win, cur = shifted_texture(picture, rng, 0.4, -0.3)
    cur = [[77] * 8 for _ in range(8)]
    items.append(Item("flat 77, textured window", -5, 7, win, cur))

    # Horizontal and vertical edges
    for name, function in (
            ("horizontal step edge", lambda x, y: step(y - 3.5)),
            ("horizontal soft edge", lambda x, y: soft_edge(y - 4.2)),
            ("horizontal soft edge, falling", lambda x, y: 255 - soft_edge(y - 2.7, 1.5)),
            ("horizontal ramp", lambda x, y: 20 + 30 * y)):
        win, cur = sample_item(function, 0, 0, 0.0, 0.6)
        items.append(Item(name, -1, 1, win, cur))
    for name, function in (
            ("vertical step edge", lambda x, y: step(x - 3.5)),
            ("vertical soft edge", lambda x, y: soft_edge(x - 4.2)),
            ("vertical soft edge, falling", lambda x, y: 255 - soft_edge(x - 2.7, 1.5)),
            ("vertical ramp", lambda x, y: 240 - 30 * x)):
        win, cur = sample_item(function, 0, 0, -0.6, 0.0)
        items.append(Item(name, 2, 0, win, cur))

    # Diagonal edges
    for name, function, shift in (
            ("diagonal step edge", lambda x, y: step(x + y - 7), (0.5, 0.5)),
            ("anti-diagonal step edge", lambda x, y: step(x - y), (-0.5, 0.25)),
            ("diagonal soft edge", lambda x, y: soft_edge((x + y - 7) / 1.414), (0.3, -0.4)),
            ("steep diagonal soft edge", lambda x, y: soft_edge((2 * x - y - 4) / 2.236, 1.2), (-0.7, 0.2)),
            ("diagonal ramp", lambda x, y: 10 + 16 * (x + y), (0.0, 0.0)),
            ("2:1 ramp, clipped corner", lambda x, y: 5 + 24 * x + 12 * y, (0.5, 0.0))):
        win, cur = sample_item(function, 0, 0, shift[0], shift[1])
        items.append(Item(name, -7, 4, win, cur))

    # Checkerboards
    for name, pattern, window in (
            ("checkerboard 1 px", lambda x, y: 255 * ((x + y) & 1), "same"),
            ("checkerboard 1 px, inverted window", lambda x, y: 255 * ((x + y) & 1), "inverted"),
            ("checkerboard 2 px", lambda x, y: 255 * (((x >> 1) + (y >> 1)) & 1), "same"),
            ("checkerboard 2 px, window moved", lambda x, y: 255 * (((x >> 1) + (y >> 1)) & 1), "moved")):
        cur = block_of(pattern)
        if window == "same":
            win = tile(pattern)
        elif window == "inverted":
            win = tile(lambda x, y, p=pattern: 255 - p(x, y))
        else:
            win = tile(lambda x, y, p=pattern: p(x + 1, y))
        items.append(Item(name, 1, 1, win, cur))

    # Extreme gradients with 0/255 pixels
    bars = [0, 1, 1, 0, 0, 1, 1, 0]
    grid = lambda x, y: 255 * (bars[x % 8] ^ bars[y % 8])
    stripes = lambda x, y: 255 * bars[x % 8]
    cur = block_of(grid)
    items.append(Item("0/255 grid, inverted window", 0, 0, tile(lambda x, y: 255 - grid(x, y)), cur))
    items.append(Item("0/255 grid, black window", 0, 0, tile(lambda x, y: 0), cur))
    items.append(Item("0/255 grid, white window", 0, 0, tile(lambda x, y: 255), cur))
    items.append(Item("0/255 grid, window moved", 0, 0, tile(lambda x, y: grid(x + 1, y + 1)), cur))
    signs = block_of(lambda x, y: 255 * (mvr.gradients(cur)[0][y][x] > 0))
    items.append(Item("0/255 grid, window on x gradient", 0, 0, window_of_block(signs, lambda c, r: 0), cur))
    items.append(Item("0/255 stripes, inverted window", 0, 0,
                      tile(lambda x, y: 255 - stripes(x, y)), block_of(stripes)))
    items.append(Item("0/255 steep ramps", 0, 0, tile(lambda x, y: 255 * (x >= 4)),
                      block_of(lambda x, y: min(255, 51 * x + 36 * y))))
    items.append(Item("0/255 random", 0, 0,
                      tile(lambda x, y: 255 * rng.randint(0, 1)),
                      block_of(lambda x, y: 255 * rng.randint(0, 1))))
    return items


def limit_items(rng, picture):
    """Textured blocks with vectors at the limits of ref_x and ref_y."""

    def with_offset(want_x, want_y, shift_x, shift_y):
        def make(generator):
            win, cur = shifted_texture(picture, generator, shift_x, shift_y)
            return Item("", 0, 0, win, cur, (shift_x, shift_y))

        def accept(item):
            d = item.detail
            return (solved(d) and (want_x is None or d["offset_x"] == want_x)
                    and (want_y is None or d["offset_y"] == want_y))
        return search(rng, make, accept)

    cases = (
        ("mv_x max", 32767, 3, 4, 0, 0.5, 0.0),
        ("mv_x min", -32768, -3, -4, 0, -0.5, 0.0),
        ("mv_x -32767", -32767, 0, 8, 1, 1.3, 0.1),
        ("mv_y max", 5, 32767, 0, 3, 0.0, 0.4),
        ("mv_y min", -5, -32768, 0, -3, 0.0, -0.4),
        ("mv_y -32767", 0, -32767, -1, 8, -0.1, 1.3),
        ("both max", 32767, 32767, 8, 8, 1.3, 1.3),
        ("both min", -32768, -32768, -8, -8, -1.3, -1.3),
        ("ref_x saturates by offset", 1023, 0, 8, 0, 1.3, 0.0),
        ("ref_x at 8191", 1023, 0, 7, None, 0.875, 0.0),
        ("ref_x at -8192", -1023, 0, -8, None, -1.3, 0.0),
        ("ref_x below -8192", -1024, 0, -4, None, -0.5, 0.0),
        ("ref_x inside from -1024", -1024, 0, 4, None, 0.5, 0.0),
        ("ref_x inside from 1024", 1024, 0, -8, None, -1.3, 0.0),
        ("ref_y saturates by offset", 0, 511, None, 8, 0.0, 1.3),
        ("ref_y at 4095", 0, 511, None, 7, 0.0, 0.875),
        ("ref_y at -4096", 0, -511, None, -8, 0.0, -1.3),
        ("ref_y below -4096", 0, -512, None, -3, 0.0, -0.4),
        ("ref_y inside from 512", 0, 512, None, -8, 0.0, -1.3),
        ("corner just inside", -1023, 511, -8, 7, -1.3, 0.875),
    )
    items = []
    for name, mv_x, mv_y, want_x, want_y, shift_x, shift_y in cases:
        found = with_offset(want_x, want_y, shift_x, shift_y)
        items.append(Item(name, mv_x, mv_y, found.win, found.cur, found.shift))
    win, cur = sample_item(lambda x, y: 90, 0, 0, 0, 0)
    items.append(Item("flat at both max", 32767, 32767, win, cur))
    items.append(Item("flat at 1023, -511", 1023, -511, win, cur))
    return items


def low_contrast_item(rng, picture, low=0.01, high=0.08, kind="low contrast"):
    gain = rng.uniform(low, high)
    x0 = rng.uniform(0, 500)
    y0 = rng.uniform(0, 500)
    shift_x = rng.uniform(-1.0, 1.0)
    shift_y = rng.uniform(-1.0, 1.0)
    win, cur = sample_item(lambda x, y: picture.value(x, y, gain), x0, y0,
                           shift_x, shift_y, rng, rng.choice((0.0, 0.3)))
    return Item(kind, rng.randint(-20, 20), rng.randint(-20, 20), win, cur, (shift_x, shift_y))


def pass_two_singular_item(rng, threshold):
    """Near rank-one ramp whose second pass lands on a larger exponent and a determinant at or below the threshold."""

    def make(generator):
        slope_x = generator.uniform(-30, 30)
        slope_y = slope_x * generator.choice((0.5, 1.0, 2.0, -0.5, -1.0)) + generator.uniform(-0.4, 0.4)
        base = 128 - 3.5 * (slope_x + slope_y)
        cur = block_of(lambda x, y: clip_pixel(base + slope_x * x + slope_y * y))
        level = generator.randint(0, 255)
        win = tile(lambda x, y: clip_pixel(level + generator.gauss(0, 60)))
        return Item("pass 2 singular", generator.randint(-9, 9), generator.randint(-9, 9), win, cur)

    def accept(item):
        det1 = item.detail["pass1"]["det"]
        det2 = item.detail["pass2"]["det"]
        return det1 > max(threshold, 0) and det2 <= threshold
    return search(rng, make, accept, 200000)


def special_set(rng, picture):
    items = special_items(rng, picture) + limit_items(rng, picture)

    # Low-contrast blocks with determinants in the threshold's range
    contrast = []
    while len(contrast) < 8:
        item = low_contrast_item(rng, picture)
        if 0x0400 < item.min_det() < 0x4000 and solved(item.detail):
            contrast.append(item)
    contrast.sort(key=Item.min_det)
    threshold = contrast[3].min_det()
    items += contrast

    items.append(pass_two_singular_item(rng, 0))
    items.append(pass_two_singular_item(rng, threshold))
    items[-1].kind = "pass 2 singular at the threshold"

    while len(items) < SET_SIZE:
        item = Item("texture", *random_vector(rng), *shifted_texture(picture, rng, rng.uniform(-1.4, 1.4),
                                                                     rng.uniform(-1.4, 1.4)))
        items.append(item)
    if len(items) != SET_SIZE:
        raise RuntimeError("special set has %d items" % len(items))
    return items, threshold


def threshold_change_set(rng, picture):
    pool = []
    while len(pool) < 600:
        item = low_contrast_item(rng, picture, 0.005, 0.12)
        if item.min_det() > 0:
            pool.append(item)
    pool.sort(key=Item.min_det)

    # Both thresholds are the determinant of a block, so that equality is covered
    low = next(i for i in pool if 0x0600 <= i.min_det() <= 0x1000)
    high = next(i for i in pool if 0x8000 <= i.min_det() <= 0xFFFF)
    threshold = low.min_det()
    alt_threshold = high.min_det()
    between = [i for i in pool if threshold < i.min_det() <= alt_threshold]
    below = [i for i in pool if i.min_det() <= threshold]
    above = [i for i in pool if i.min_det() > alt_threshold]
    chosen = [low, high]
    chosen += rng.sample([i for i in below if i is not low], min(6, len(below) - 1))
    chosen += rng.sample(above, min(3, len(above)))
    for _ in range(6):
        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
        chosen.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))
    chosen.append(pass_two_singular_item(rng, threshold))
    chosen.append(pass_two_singular_item(rng, alt_threshold))
    chosen[-1].kind = "pass 2 singular at the alternative threshold"
    rest = [i for i in between if i is not high]
    chosen += rng.sample(rest, SET_SIZE - len(chosen))
    rng.shuffle(chosen)
    return chosen, threshold, alt_threshold


# Solver corners. A block is kept when its output word changes as soon as one
# bit of the solver's arithmetic is dropped, which the model shows with a
# faulty copy of one of its steps standing in.

SUMS = ("Sxx", "Syy", "Sxy", "Sxt", "Syt")


def normalize_dropping(name, bit, negative):
    """normalize() with one bit cleared in the magnitude of one sum, which only sets the exponent.
    The scaled values wrap to their register widths, as they would in the solver."""

    def normalize(sums):
        magnitude = 0
        for key in SUMS:
            value = abs(sums[key])
            if key == name and (sums[key] < 0) == negative:
                value &= ~(1 << bit)
            magnitude |= value
        e = max(0, magnitude.bit_length() - 15)
        a = (sums["Sxx"] >> e) & 0x7FFF
        c = (sums["Syy"] >> e) & 0x7FFF
        b = mvr.to_signed(sums["Sxy"] >> e, 16)
        p = mvr.to_signed(sums["Sxt"] >> e, 16)
        q = mvr.to_signed(sums["Syt"] >> e, 16)
        return e, a * c - b * b, c * p - b * q, a * q - b * p
    return normalize


def reciprocal_dropping(bit):
    """reciprocal() with one divisor bit below the leading one cleared in the normalizing shift."""

    def reciprocal(det):
        k = det.bit_length() - 1
        shifted = det & ~(1 << bit) if bit < k else det
        dh = (shifted << (29 - k)) >> 14
        r0 = mvr.RECIPROCAL_SEED[(dh >> 9) & 63]
        t = (dh * r0) >> 14
        r1 = (r0 * ((1 << 17) - t)) >> 16
        return k, r1
    return reciprocal


def changed_by(item, step, stand_in):
    saved = getattr(mvr, step)
    setattr(mvr, step, stand_in)
    try:
        result = item.result(0)
    finally:
        setattr(mvr, step, saved)
    # A pass turned singular counts as a change even where the kept first-pass
    # offset happens to give the same word, so the search keeps its blocks.
    return (result["word"] != item.detail["word"]
            or any(result[p]["singular"] != item.detail[p]["singular"] for p in ("pass1", "pass2")))


def unwarped_sums(cur, win):
    """products_and_sums() at offset (0, 0), written out for the climb below."""
    sxx = sxy = syy = sxt = syt = 0
    for y in range(8):
        row = cur[y]
        above = cur[y - 1] if y else cur[0]
        below = cur[y + 1] if y < 7 else cur[7]
        scale_y = 2 if y in (0, 7) else 1
        reference = win[y + mvr.BLOCK_ROW]
        for x in range(8):
            if x == 0:
                gx = 2 * (row[1] - row[0])
            elif x == 7:
                gx = 2 * (row[7] - row[6])
            else:
                gx = row[x + 1] - row[x - 1]
            gy = scale_y * (below[x] - above[x])
            it = reference[x + mvr.BLOCK_COLUMN] - row[x]
            sxx += gx * gx
            sxy += gx * gy
            syy += gy * gy
            sxt += gx * it
            syt += gy * it
    return {"Sxx": sxx, "Sxy": sxy, "Syy": syy, "Sxt": sxt, "Syt": syt}


def top_bit_penalty(sums, name, bit, negative):
    """How far the sums are from `name` alone setting bit `bit`, the top bit of m, with the given sign."""
    low, high = 1 << bit, 1 << (bit + 1)
    value = -sums[name] if negative else sums[name]
    penalty = max(0, low - value) + max(0, value - high + 1)
    for key in SUMS:
        if key != name:
            penalty += max(0, abs(sums[key]) - low + 1)
    return penalty


def top_bit_item(rng, name, bit, negative, steps=6000):
    """Block and window climbed pixel by pixel until one sum alone sets the exponent."""
    spread = max(4, int(70 * 2 ** ((bit - 19) / 2)))
    bars = [0, 1, 1, 0, 0, 1, 1, 0]
    if name in ("Sxx", "Syy"):
        # bars along the sum's own axis, weaker ones across it to keep the system regular
        along = min(spread, 100)
        cur = [[128 + along * (2 * bars[x] - 1) + along // 4 * (2 * bars[y] - 1) for x in range(8)]
               for y in range(8)]
        if name == "Syy":
            cur = [list(row) for row in zip(*cur)]
    else:
        cur = [[128 + rng.randint(-spread, spread) for x in range(8)] for y in range(8)]
    cur = [[clip_pixel(p) for p in row] for row in cur]
    win = [[rng.randint(0, 255) for c in range(mvr.WINDOW_COLUMNS)] for r in range(mvr.WINDOW_ROWS)]
    penalty = top_bit_penalty(unwarped_sums(cur, win), name, bit, negative)
    for _ in range(steps):
        if penalty == 0:
            break
        y, x = rng.randrange(8), rng.randrange(8)
        grid, row, column = (cur, y, x) if rng.random() < 0.5 else \
            (win, y + mvr.BLOCK_ROW, x + mvr.BLOCK_COLUMN)
        old = grid[row][column]
        grid[row][column] = clip_pixel(old + rng.randint(-spread, spread))
        moved = top_bit_penalty(unwarped_sums(cur, win), name, bit, negative)
        if moved <= penalty:
            penalty = moved
        else:
            grid[row][column] = old
    if penalty:
        return None
    sign = "-" if negative else ""
    return Item("%s%s alone at bit %d" % (sign, name, bit), *random_vector(rng), win, cur)


def precision_set(rng, picture):
    items = []

    # Mantissa bits of small and middle determinants
    for bit in range(16):
        def make(generator, bit=bit):
            return low_contrast_item(generator, picture, 0.005, 0.12 if bit < 10 else 0.5)

        def accept(item, bit=bit):
            return solved(item.detail) and changed_by(item, "reciprocal", reciprocal_dropping(bit))
        found = search(rng, make, accept)
        found.kind = "det %d, mantissa bit %d" % (found.min_det(), bit)
        items.append(found)

    # One sum alone setting the exponent, at every bit it can reach
    reach = {"Sxx": range(15, 23), "Syy": range(15, 23), "Sxt": range(15, 21), "Syt": range(15, 21)}
    for name, bits in reach.items():
        for negative in ((False,) if name in ("Sxx", "Syy") else (True, False)):
            for bit in bits:
                def make(generator, name=name, bit=bit, negative=negative):
                    return top_bit_item(generator, name, bit, negative)

                def accept(item, name=name, bit=bit, negative=negative):
                    return solved(item.detail) and changed_by(
                        item, "normalize", normalize_dropping(name, bit, negative))
                items.append(search(rng, make, accept, 200))

    items.append(pass_two_singular_item(rng, 0))
    while len(items) < SET_SIZE:
        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
        items.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))
    if len(items) != SET_SIZE:
        raise RuntimeError("precision set has %d items" % len(items))

    # Smallest determinant that solves, drawn last in a filler's place so the other blocks keep their draws
    items[57] = unit_determinant_item(rng, "det 1 in both passes")
    return items


# First pass's offset kept. The block is an integer ramp with a few pixels
# nudged, so that its system is close to rank one and the first pass clamps
# its offset. The window holds the block raised or lowered in level, inside a
# frame at the far end of the pixel range. Only the second pass, warped by the
# first pass's offset, reads the frame, so its time sums can reach the next
# exponent and its determinant drops by about four below the first's.

def axis_factors(k):
    """How the gradients along one axis of a row or column move with its pixel k."""
    factors = []
    for j in range(mvr.BLOCK):
        if j == 0:
            factor = 2 * ((k == 1) - (k == 0))
        elif j == mvr.BLOCK - 1:
            factor = 2 * ((k == j) - (k == j - 1))
        else:
            factor = (k == j + 1) - (k == j - 1)
        if factor:
            factors.append((j, factor))
    return factors


def nudge_effects():
    """For each pixel, the gradients that a change of one in it moves, and by how much."""
    effects = {}
    for y in range(mvr.BLOCK):
        for x in range(mvr.BLOCK):
            moved = {}
            for j, factor in axis_factors(x):
                moved.setdefault((y, j), [0, 0])[0] += factor
            for j, factor in axis_factors(y):
                moved.setdefault((j, x), [0, 0])[1] += factor
            effects[(y, x)] = [(at, fx, fy) for at, (fx, fy) in moved.items()]
    return effects


NUDGE_EFFECTS = nudge_effects()


class GradientWalk:
    """A block whose gradient sums follow single-pixel nudges without recomputing every gradient."""

    def __init__(self, cur):
        self.cur = cur
        self.ix, self.iy = mvr.gradients(cur)
        pairs = [(gx, gy) for row_x, row_y in zip(self.ix, self.iy) for gx, gy in zip(row_x, row_y)]
        self.sxx = sum(gx * gx for gx, _ in pairs)
        self.sxy = sum(gx * gy for gx, gy in pairs)
        self.syy = sum(gy * gy for _, gy in pairs)

    def nudge(self, y, x, step):
        self.cur[y][x] += step
        for (row, column), fx, fy in NUDGE_EFFECTS[(y, x)]:
            gx, gy = self.ix[row][column], self.iy[row][column]
            new_x, new_y = gx + fx * step, gy + fy * step
            self.sxx += new_x * new_x - gx * gx
            self.syy += new_y * new_y - gy * gy
            self.sxy += new_x * new_y - gx * gy
            self.ix[row][column], self.iy[row][column] = new_x, new_y

    def determinant(self, e):
        return (self.sxx >> e) * (self.syy >> e) - (self.sxy >> e) ** 2

    def top(self):
        return max(self.sxx, self.syy, abs(self.sxy))


def framed_ramp(generator, slope_limit, nudges):
    slope_x = generator.randint(1, slope_limit) * generator.choice((-1, 1))
    slope_y = generator.choice((slope_x, -slope_x, 2 * slope_x, -2 * slope_x, 0))
    if generator.random() < 0.5:
        slope_x, slope_y = slope_y, slope_x
    sign = generator.choice((-1, 1))
    base = 128 - 60 * sign
    cur = [[clip_pixel(base + slope_x * (x - 3) + slope_y * (y - 3)) for x in range(mvr.BLOCK)]
           for y in range(mvr.BLOCK)]
    for _ in range(nudges):
        y, x = generator.randrange(mvr.BLOCK), generator.randrange(mvr.BLOCK)
        cur[y][x] += generator.choice((-1, 1))
    return cur, sign


def framed_window(generator, cur, sign):
    level = generator.uniform(60, 127)
    noise = generator.choice((0, 0.5, 1, 2))
    frame = 255 if sign > 0 else 0
    return window_of_block(
        [[clip_pixel(p + sign * level + generator.gauss(0, noise)) for p in row] for row in cur],
        lambda c, r: frame)


def fallback_item(rng, threshold, kind, mv_x, mv_y, accept=lambda result: True):
    def make(generator):
        cur, sign = framed_ramp(generator, 4, generator.randint(1, 3))
        return Item(kind, mv_x, mv_y, framed_window(generator, cur, sign), cur)

    def accepted(item):
        result = item.result(threshold)
        return result["fallback"] and accept(result)
    return search(rng, make, accepted)


def first_offset(want_x=None, want_y=None):
    return lambda result: ((want_x is None or result["pass1"]["ox"] == want_x)
                           and (want_y is None or result["pass1"]["oy"] == want_y))


def one_axis_limit(axis, limit):
    other = "oy" if axis == "ox" else "ox"
    return lambda result: result["pass1"][axis] == limit and abs(result["pass1"][other]) < 8


def extended(block):
    """Window fill that repeats the block's edge pixels outwards."""
    return lambda c, r: block[min(max(r - mvr.BLOCK_ROW, 0), mvr.BLOCK - 1)][
        min(max(c - mvr.BLOCK_COLUMN, 0), mvr.BLOCK - 1)]


def edge_item(rng, threshold, det2, kind, jump, starts=200, steps=20000, first_above=None):
    """Block whose second pass has the given determinant. With jump, the first pass stays at
    exponent 0 above the threshold and the second reaches exponent 1; without, both passes
    have exponent 0 and the same determinant. The first pass's determinant lies above
    first_above, which is the threshold unless given."""
    exponent = 1 if jump else 0
    if first_above is None:
        first_above = threshold
    for _ in range(starts):
        cur, sign = framed_ramp(rng, 2, 0)
        walk = GradientWalk(cur)
        # Single-pixel nudges, each undone where it leaves a band around the wanted value
        for _ in range(steps):
            y, x, step = rng.randrange(mvr.BLOCK), rng.randrange(mvr.BLOCK), rng.choice((-1, 1))
            if not 0 <= walk.cur[y][x] + step <= 255:
                continue
            before = abs(walk.determinant(exponent) - det2)
            walk.nudge(y, x, step)
            if walk.top() >= 1 << 15 or abs(walk.determinant(exponent) - det2) > max(before, 2000):
                walk.nudge(y, x, -step)
                continue
            if walk.determinant(exponent) == det2 and walk.determinant(0) > first_above:
                break
        else:
            continue
        block = [list(row) for row in walk.cur]
        for _ in range(50):
            if jump:
                win = framed_window(rng, block, sign)
            else:
                win = window_of_block([[clip_pixel(p + rng.choice((-1, 0, 1))) for p in row] for row in block],
                                      extended(block))
            item = Item(kind, *random_vector(rng), win, block)
            result = item.result(threshold)
            if result["pass2"]["det"] == det2 and result["pass1"]["det"] > first_above:
                return item
    raise RuntimeError("no block with a second-pass determinant of %d" % det2)


# First pass's offset kept inside one pel. The block is a steeper ramp with a
# few inner pixels nudged, and the window holds it raised or lowered by a few
# levels only. A window raised by one level adds the sums of the gradients to
# the time sums, so the level that puts the first offset just inside the pel
# follows from the block's own sums. The block then moves to the end of the
# pixel range away from its frame, and the second pass, warped by most of a
# pel, reads the frame along two edges.

def raised_sums(cur):
    """products_and_sums() of a block against itself raised by one level, at offset (0, 0)."""
    ix, iy = mvr.gradients(cur)
    pairs = [(gx, gy) for row_x, row_y in zip(ix, iy) for gx, gy in zip(row_x, row_y)]
    return {"Sxx": sum(gx * gx for gx, _ in pairs),
            "Sxy": sum(gx * gy for gx, gy in pairs),
            "Syy": sum(gy * gy for _, gy in pairs),
            "Sxt": sum(gx for gx, _ in pairs),
            "Syt": sum(gy for _, gy in pairs)}


def inside_fallback_item(rng, threshold, mv_x, mv_y, sign_x, sign_y, tries=100000):
    """Fallback whose first offset lies inside -8..8 on both axes, with the given signs."""
    for _ in range(tries):
        slope = rng.randint(4, 11)
        slope_x, slope_y = rng.choice(((slope, slope), (slope, slope // 2), (slope // 2, slope),
                                       (slope, 0), (0, slope)))
        slope_x *= rng.choice((-1, 1))
        slope_y *= rng.choice((-1, 1))
        cur = [[slope_x * (x - 3) + slope_y * (y - 3) for x in range(mvr.BLOCK)] for y in range(mvr.BLOCK)]
        for _ in range(rng.randint(1, 4)):
            y, x = rng.randrange(1, mvr.BLOCK - 1), rng.randrange(1, mvr.BLOCK - 1)
            cur[y][x] += rng.choice((-1, 1))

        # The second pass, one exponent up, sees about a quarter of the determinant
        sums = raised_sums(cur)
        det = sums["Sxx"] * sums["Syy"] - sums["Sxy"] ** 2
        if max(sums["Sxx"], sums["Syy"]) >= 1 << 15 or not threshold < det <= 4 * threshold:
            continue

        # Level with the largest first offset inside the pel
        best = None
        for level in range(-40, 41):
            ox, oy, first_det, _ = mvr.solve(dict(sums, Sxt=level * sums["Sxt"], Syt=level * sums["Syt"]))
            if (first_det > threshold and ox * sign_x > 0 and oy * sign_y > 0 and max(abs(ox), abs(oy)) < 8
                    and (best is None or max(abs(ox), abs(oy)) > best[0])):
                best = max(abs(ox), abs(oy)), level, ox, oy
        if best is None:
            continue
        _, level, ox, oy = best

        # Block and window at the end of the range away from the frame
        for frame in (0, 255):
            if frame:
                move = -min(map(min, cur)) - min(0, level)
            else:
                move = 255 - max(map(max, cur)) - max(0, level)
            block = [[p + move for p in row] for row in cur]
            if not all(0 <= p <= 255 and 0 <= p + level <= 255 for row in block for p in row):
                continue
            win = window_of_block([[p + level for p in row] for row in block], lambda c, r: frame)
            item = Item("first offset %d, %d" % (ox, oy), mv_x, mv_y, win, block)
            result = item.result(threshold)
            if result["fallback"] and (result["pass1"]["ox"], result["pass1"]["oy"]) == (ox, oy):
                return item
    raise RuntimeError("no fallback with a first offset inside -8..8")


# Normalized determinant of 1. A ramp's sums are multiples of 256, so at
# exponent e its scaled sums a, b and c have ac equal to b^2. Small steps of the
# scaled sums that make ac - b^2 equal to 1 are solved for, and the ramp is then
# walked pixel by pixel until each sum lies among the 2^e values that scale to
# its target. The determinant cannot be 1 at exponent 0.

def scaled_distance(value, target, e):
    low = target << e
    return max(0, low - value, value - (low + (1 << e) - 1))


def unit_determinant_item(rng, kind, starts=1000, steps=20000):
    """Block whose determinant is 1 after normalization, in both passes."""
    for _ in range(starts):
        slope_x = rng.randint(9, 16) * rng.choice((-1, 1))
        slope_y = rng.randint(9, 16) * rng.choice((-1, 1))
        sxx, syy, sxy = 256 * slope_x ** 2, 256 * slope_y ** 2, 256 * slope_x * slope_y
        e = max(sxx, syy, abs(sxy)).bit_length() - 15
        if e < 1:
            continue
        a, c, b = sxx >> e, syy >> e, sxy >> e
        moves = [(da, db, (1 + (b + db) ** 2) // (a + da) - c)
                 for da in range(-30, 31) for db in range(-30, 31)
                 if (1 + (b + db) ** 2) % (a + da) == 0]
        moves = [move for move in moves if abs(move[2]) <= 30]
        if not moves:
            continue
        da, db, dc = rng.choice(moves)
        targets = (a + da, c + dc, b + db)

        walk = GradientWalk([[128 + slope_x * (x - 3) + slope_y * (y - 3) for x in range(mvr.BLOCK)]
                             for y in range(mvr.BLOCK)])

        def distance():
            return sum(scaled_distance(value, target, e)
                       for value, target in zip((walk.sxx, walk.syy, walk.sxy), targets))

        # Single-pixel nudges, each undone where it moves the sums away
        now = distance()
        for _ in range(steps):
            if now == 0:
                break
            y, x, step = rng.randrange(mvr.BLOCK), rng.randrange(mvr.BLOCK), rng.choice((-1, 1))
            if not 0 <= walk.cur[y][x] + step <= 255:
                continue
            walk.nudge(y, x, step)
            if distance() > now:
                walk.nudge(y, x, -step)
            else:
                now = distance()
        if now:
            continue

        block = [list(row) for row in walk.cur]
        for _ in range(50):
            win = window_of_block([[clip_pixel(p + rng.choice((-1, 0, 1))) for p in row] for row in block],
                                  extended(block))
            item = Item(kind, *random_vector(rng), win, block)
            if item.detail["pass1"]["det"] == item.detail["pass2"]["det"] == 1:
                return item
    raise RuntimeError("no block with a normalized determinant of 1")


def fallback_set(rng, picture, threshold):
    items = []

    # First pass's offset at its limits
    for want_x, want_y in ((8, 8), (-8, -8), (8, -8), (-8, 8)):
        items.append(fallback_item(rng, threshold, "first offset %d, %d" % (want_x, want_y),
                                   *random_vector(rng), first_offset(want_x, want_y)))
    for axis, limit in (("ox", 8), ("ox", -8), ("oy", 8), ("oy", -8)):
        items.append(fallback_item(rng, threshold, "first offset %s %d alone" % (axis[1], limit),
                                   *random_vector(rng), one_axis_limit(axis, limit)))

    # ref_x and ref_y at and beyond their limits
    for name, mv_x, mv_y, want_x, want_y in (
            ("ref_x saturates by first offset", 1023, 0, 8, None),
            ("ref_x at 8191", 1023, 0, 7, None),
            ("ref_x below -8192", -1024, 0, -8, None),
            ("ref_x at -8192", -1023, 0, -8, None),
            ("ref_x inside from 1024", 1024, 0, -8, None),
            ("ref_y saturates by first offset", 0, 511, None, 8),
            ("ref_y at 4095", 0, 511, None, 7),
            ("ref_y below -4096", 0, -512, None, -8),
            ("ref_y at -4096", 0, -511, None, -8),
            ("ref_y inside from 512", 0, 512, None, -8),
            ("both max", 32767, 32767, 8, 8),
            ("both min", -32768, -32768, -8, -8),
            ("ref_x max, ref_y min", 1023, -512, 8, -8),
            ("ref_x min, ref_y max", -1024, 511, -8, 8)):
        items.append(fallback_item(rng, threshold, name, mv_x, mv_y, first_offset(want_x, want_y)))

    # Second pass's determinant at the threshold and one above it
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold, "second det at the threshold", True))
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold + 1, "both dets one above the threshold", False))

    while len(items) < 52:
        items.append(fallback_item(rng, threshold, "first offset kept", *random_vector(rng)))
    while len(items) < SET_SIZE:
        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
        items.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))

    # First pass's offset inside one pel, one block per quadrant. They take the
    # last four fillers' places and are drawn last, so the other blocks keep their draws.
    for k, (sign_x, sign_y) in enumerate(((1, 1), (-1, -1), (1, -1), (-1, 1)), 48):
        items[k] = inside_fallback_item(rng, threshold, *random_vector(rng), sign_x, sign_y)
    return items


# Threshold at the top of the register's range. Determinants reach 2^30, so
# blocks on both sides of 65535 are found among the same kinds as above, and
# 65536, whose low 16 bits are zero, sits just above it.

THRESHOLD_MAX = 0xFFFF


def threshold_max_set(rng, picture):
    threshold = THRESHOLD_MAX
    items = []

    # First pass's offset kept, at its limits and at the limits of ref_x and ref_y
    for want_x, want_y in ((8, 8), (-8, -8), (8, -8), (-8, 8)):
        items.append(fallback_item(rng, threshold, "first offset %d, %d" % (want_x, want_y),
                                   *random_vector(rng), first_offset(want_x, want_y)))
    for name, mv_x, mv_y, want_x, want_y in (
            ("ref_x saturates by first offset", 1023, 0, 8, None),
            ("ref_y at -4096", 0, -511, None, -8),
            ("both max", 32767, 32767, 8, 8),
            ("both min", -32768, -32768, -8, -8)):
        items.append(fallback_item(rng, threshold, name, mv_x, mv_y, first_offset(want_x, want_y)))

    # First pass's offset kept inside one pel, one block per quadrant
    for sign_x, sign_y in ((1, 1), (-1, -1), (1, -1), (-1, 1)):
        items.append(inside_fallback_item(rng, threshold, *random_vector(rng), sign_x, sign_y))

    # Determinants at 65535 and 65536, in the second pass alone and in both
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold, "second det 65535", True))
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold + 1, "second det 65536", True))
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold + 1, "both dets 65536", False))
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold, "both dets 65535", False,
                               first_above=threshold - 1))

    items.append(pass_two_singular_item(rng, threshold))
    while len(items) < 28:
        items.append(fallback_item(rng, threshold, "first offset kept", *random_vector(rng)))

    # Low-contrast blocks on either side of the threshold
    below = []
    while len(below) < 16:
        item = low_contrast_item(rng, picture, kind="low contrast, det at most 65535")
        if 0 < item.detail["pass1"]["det"] <= threshold:
            below.append(item)
    above = []
    while len(above) < 8:
        item = low_contrast_item(rng, picture, 0.05, 0.3, kind="low contrast, dets above 65535")
        if threshold < item.min_det() <= 4 * threshold:
            above.append(item)
    items += sorted(below, key=Item.min_det) + sorted(above, key=Item.min_det)

    while len(items) < SET_SIZE:
        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
        items.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))
    return items, threshold


# CONTROL.SINGULAR_EITHER. Blocks whose second pass alone is singular under
# the fallback set's threshold give a different word for each value of the
# bit, so most of the set is made of them, with the offset limits, the limits
# of ref_x and ref_y and second-pass determinants at the threshold. Blocks
# singular in the first pass, and so in both, and solved blocks give the same
# word for both values.

def first_singular_item(rng, picture, threshold, kind, mv_x=None, mv_y=None):
    def make(generator):
        item = low_contrast_item(generator, picture, 0.005, 0.05, kind)
        if mv_x is not None:
            item = Item(kind, mv_x, mv_y, item.win, item.cur, item.shift)
        return item
    return search(rng, make, lambda item: 0 < item.detail["pass1"]["det"] <= threshold)


def either_set(rng, picture, threshold):
    items = []

    # Second pass alone singular: first offset at its limits and inside one pel
    for want_x, want_y in ((8, 8), (-8, -8), (8, -8), (-8, 8)):
        items.append(fallback_item(rng, threshold, "first offset %d, %d" % (want_x, want_y),
                                   *random_vector(rng), first_offset(want_x, want_y)))
    for axis, limit in (("ox", 8), ("oy", -8)):
        items.append(fallback_item(rng, threshold, "first offset %s %d alone" % (axis[1], limit),
                                   *random_vector(rng), one_axis_limit(axis, limit)))
    for sign_x, sign_y in ((1, 1), (-1, -1), (1, -1), (-1, 1)):
        items.append(inside_fallback_item(rng, threshold, *random_vector(rng), sign_x, sign_y))

    # Second pass alone singular at the limits of ref_x and ref_y, where 8*mv
    # saturates or not
    for name, mv_x, mv_y, want_x, want_y in (
            ("ref_x saturates by first offset", 1023, 0, 8, None),
            ("ref_x at -8192", -1023, 0, -8, None),
            ("ref_y saturates by first offset", 0, 511, None, 8),
            ("ref_y at -4096", 0, -511, None, -8),
            ("both max", 32767, 32767, 8, 8),
            ("both min", -32768, -32768, -8, -8)):
        items.append(fallback_item(rng, threshold, name, mv_x, mv_y, first_offset(want_x, want_y)))

    # Second pass's determinant at the threshold, and a ramp over noise
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold, "second det at the threshold", True))
    items.append(pass_two_singular_item(rng, threshold))
    items[-1].kind = "pass 2 singular at the threshold"
    while len(items) < 40:
        items.append(fallback_item(rng, threshold, "first offset kept", *random_vector(rng)))

    # Singular in the first pass, and so in both
    for level, mv_x, mv_y in ((0, 3, -2), (200, 32767, -32768)):
        win, cur = sample_item(lambda x, y, v=level: v, 0, 0, 0, 0)
        items.append(Item("flat %d" % level, mv_x, mv_y, win, cur))
    items.append(edge_item(rng, threshold, threshold, "both dets at the threshold", False,
                           first_above=threshold - 1))
    items.append(first_singular_item(rng, picture, threshold, "low contrast at 1023, 511", 1023, 511))
    items.append(first_singular_item(rng, picture, threshold, "low contrast at -1024, -512", -1024, -512))
    while len(items) < 48:
        items.append(first_singular_item(rng, picture, threshold, "low contrast, det1 at most the threshold"))

    # Solved in both passes
    for _ in range(2):
        items.append(edge_item(rng, threshold, threshold + 1, "both dets one above the threshold", False))
    while len(items) < SET_SIZE:
        shift = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
        items.append(Item("texture", *random_vector(rng), *shifted_texture(picture, rng, *shift), shift))
    return items


# Output

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def raw_offsets(sums):
    e, det, nu, nv = mvr.normalize(sums)
    if det <= 0:
        return 0, 0
    k, r1 = mvr.reciprocal(det)
    shift = k + 11
    return ((-(nu * r1) + (1 << (shift - 1))) >> shift,
            (-(nv * r1) + (1 << (shift - 1))) >> shift)


def describe(items, threshold, singular_either=False):
    results = [item.result(threshold, singular_either) for item in items]
    singular = [k for k, r in enumerate(results) if r["singular"]]
    live = [r for r in results if not r["singular"]]
    confidences = sorted({r["confidence"] for r in live})
    offsets_x = [r["offset_x"] for r in live]
    offsets_y = [r["offset_y"] for r in live]
    saturated = [k for k, (item, r) in enumerate(zip(items, results))
                 if r["ref_x"] != 8 * item.mv_x + r["offset_x"]
                 or r["ref_y"] != 8 * item.mv_y + r["offset_y"]]
    clamped = [k for k, r in enumerate(results)
               if not r["singular"] and 8 in (abs(r["offset_x"]), abs(r["offset_y"]))]
    first_clamped = [k for k, r in enumerate(results)
                     if max(map(abs, raw_offsets(r["pass1"]["sums"]))) > 8]
    second_clamped = [k for k, r in enumerate(results)
                      if not r["pass1"]["singular"]
                      and max(map(abs, raw_offsets(r["pass2"]["sums"]))) > 16]
    second_only = [k for k, r in enumerate(results) if r["fallback"]]
    errors = [max(abs(r["offset_x"] - round(8 * item.shift[0])),
                  abs(r["offset_y"] - round(8 * item.shift[1])))
              for item, r in zip(items, results)
              if not r["singular"] and item.shift is not None
              and max(abs(item.shift[0]), abs(item.shift[1])) <= 0.95]
    return {
        "results": results,
        "singular": singular,
        "second_only": second_only,
        "confidences": confidences,
        "offset_x": (min(offsets_x), max(offsets_x)) if live else (0, 0),
        "offset_y": (min(offsets_y), max(offsets_y)) if live else (0, 0),
        "saturated": saturated,
        "clamped": clamped,
        "first_clamped": first_clamped,
        "second_clamped": second_clamped,
        "error": max(errors) if errors else None,
        "within": sum(1 for e in errors if e <= 1),
        "measured": len(errors),
    }


def summary_lines(summary, threshold):
    def listed(values):
        return " ".join(map(str, values)) if values else "none"

    return [
        "Threshold %d: %d singular (%s)." % (threshold, len(summary["singular"]),
                                              listed(summary["singular"])),
        "Second pass alone singular, first pass's offset kept: %s." % listed(summary["second_only"]),
        "Offsets x %d..%d, y %d..%d; clamped to one pel in the output: %s." % (
            *summary["offset_x"], *summary["offset_y"], listed(summary["clamped"])),
        "First pass clamped to 8: %s. Second pass clamped to 16: %s." % (
            listed(summary["first_clamped"]), listed(summary["second_clamped"])),
        "ref_x or ref_y saturated: %s." % listed(summary["saturated"]),
        "Confidences: %s." % (" ".join(map(str, summary["confidences"])) or "none"),
    ]


def write_set(folder, name, items, threshold, note, alt_threshold=None, zero=False, either=False):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    summary = describe(items, threshold)
    write_lines(os.path.join(path, "vin.hex"),
                ["%08x" % mvr.format_vin(i.mv_x, i.mv_y) for i in items])
    write_lines(os.path.join(path, "win.hex"),
                [row for i in items for row in mvr.format_window(i.win)])
    write_lines(os.path.join(path, "cur.hex"),
                [row for i in items for row in mvr.format_block(i.cur)])
    write_lines(os.path.join(path, "vout.hex"), ["%08x" % r["word"] for r in summary["results"]])
    write_lines(os.path.join(path, "threshold.hex"), ["%04x" % threshold])
    write_lines(os.path.join(path, "count.hex"), ["%08x" % len(items)])
    alt = None
    if alt_threshold is not None:
        alt = describe(items, alt_threshold)
        write_lines(os.path.join(path, "alt_threshold.hex"), ["%04x" % alt_threshold])
        write_lines(os.path.join(path, "vout_alt.hex"), ["%08x" % r["word"] for r in alt["results"]])
    if zero:
        at_zero = describe(items, 0)
        write_lines(os.path.join(path, "vout_zero.hex"), ["%08x" % r["word"] for r in at_zero["results"]])
    if either:
        at_either = describe(items, threshold, True)
        write_lines(os.path.join(path, "vout_either.hex"), ["%08x" % r["word"] for r in at_either["results"]])

    lines = ["Generated by scripts/gen_cases.py from the reference model; do not edit.", "",
             note, ""]
    lines += summary_lines(summary, threshold)
    if alt is not None:
        lines += ["", "vout_alt.hex holds the results under alt_threshold.hex."]
        lines += summary_lines(alt, alt_threshold)
    if zero:
        lines += ["", "vout_zero.hex holds the results at threshold 0."]
        lines += summary_lines(at_zero, 0)
    if either:
        lines += ["", "vout_either.hex holds the results with CONTROL.SINGULAR_EITHER set, where a",
                  "block singular in either pass leaves singular with offset 0."]
        lines += summary_lines(at_either, threshold)
    lines += ["",
              "det1 and det2 are the normalized determinants of the two passes at threshold 0,",
              "off_x and off_y the output offsets in 1/8 pel, cf the confidence. The result",
              "is sing for a singular first pass, first where the first pass's offset is",
              "kept, and both where the offsets of both passes add up.", "",
              "%-3s %-44s %7s %7s %10s %10s %5s %5s %3s %-6s %8s" %
              ("k", "block", "mv_x", "mv_y", "det1", "det2", "off_x", "off_y", "cf", "result", "vout")]

    def rule(result):
        return "sing" if result["singular"] else "first" if result["fallback"] else "both"

    for k, (item, r) in enumerate(zip(items, summary["results"])):
        d = item.detail
        flag = rule(r)
        if alt is not None:
            flag += "/" + rule(alt["results"][k])
        if either:
            flag += "/" + rule(at_either["results"][k])
        lines.append("%-3d %-44s %7d %7d %10d %10d %5d %5d %3d %-6s %08x" % (
            k, item.kind[:44], item.mv_x, item.mv_y, d["pass1"]["det"], d["pass2"]["det"],
            r["offset_x"], r["offset_y"], r["confidence"], flag, r["word"]))
    write_lines(os.path.join(path, "README.txt"), lines)
    return summary, alt


def report(name, summary, threshold, alt=None, alt_threshold=None):
    print("%-12s threshold %5d  singular %2d (first offset kept %d)  offset x %d..%d y %d..%d  "
          "clamped %2d  saturated %2d  confidence %s" % (
              name, threshold, len(summary["singular"]), len(summary["second_only"]),
              *summary["offset_x"], *summary["offset_y"],
              len(summary["clamped"]), len(summary["saturated"]),
              ",".join(str(c) for c in summary["confidences"]) or "-"))
    if summary["measured"]:
        print("%-12s shifts within 1/8 pel: %d of %d, worst %d" % (
            "", summary["within"], summary["measured"], summary["error"]))
    if summary["singular"] and len(summary["singular"]) < SET_SIZE:
        print("%-12s singular items: %s" % ("", " ".join(map(str, summary["singular"]))))
    if alt is not None:
        print("%-12s alt threshold %d  singular %d (first offset kept %d)" % (
            "", alt_threshold, len(alt["singular"]), len(alt["second_only"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    picture = Texture(random.Random(args.seed))
    folder = args.out
    os.makedirs(folder, exist_ok=True)

    items = texture_set(random.Random(args.seed + 1), picture)
    summary, _ = write_set(folder, "texture", items, 0,
                           "Smooth textured picture, sub-pixel motion within about 1.5 pel, full load.")
    report("texture", summary, 0)

    items = still_set(random.Random(args.seed + 2), picture)
    summary, _ = write_set(folder, "still", items, 0,
                           "The same picture without motion, for the quarter-load run.")
    report("still", summary, 0)

    items, threshold = special_set(random.Random(args.seed + 3), picture)
    special_threshold = threshold
    summary, _ = write_set(folder, "special", items, 0,
                           "Flat, edge, checkerboard and extreme blocks and vectors at the "
                           "limits of ref_x and ref_y.")
    report("special", summary, 0)
    summary, _ = write_set(folder, "special_thr", items, threshold,
                           "The blocks and vectors of the special set under a nonzero threshold.")
    report("special_thr", summary, threshold)
    flipped = [k for k, i in enumerate(items)
               if not i.detail["singular"] and k in summary["singular"]]
    print("%-12s flipped to singular: %s" % ("", " ".join(map(str, flipped))))

    items, threshold, alt_threshold = threshold_change_set(random.Random(args.seed + 4), picture)
    summary, alt = write_set(folder, "thr_change", items, threshold,
                             "Low-contrast textured blocks whose determinants lie around two thresholds.",
                             alt_threshold, zero=True)
    report("thr_change", summary, threshold, alt, alt_threshold)

    items = precision_set(random.Random(args.seed + 5), picture)
    summary, _ = write_set(folder, "precision", items, 0,
                           "Solver corners: blocks whose word changes when one mantissa bit of the "
                           "determinant or one bit of the sum that alone sets the exponent is dropped.")
    report("precision", summary, 0)

    threshold = special_threshold
    items = fallback_set(random.Random(args.seed + 6), picture, threshold)
    summary, _ = write_set(folder, "fallback", items, threshold,
                           "Blocks that keep the first pass's offset under the special set's threshold, "
                           "at the offset limits and the limits of ref_x and ref_y, and second-pass "
                           "determinants at the threshold and one above it.")
    report("fallback", summary, threshold)

    items, threshold = threshold_max_set(random.Random(args.seed + 7), picture)
    summary, alt = write_set(folder, "thr_max", items, threshold,
                             "Blocks on both sides of the largest threshold, 65535, among them "
                             "fallbacks and determinants of 65535 and 65536 in one or both passes.",
                             0)
    report("thr_max", summary, threshold, alt, 0)

    threshold = special_threshold
    items = either_set(random.Random(args.seed + 8), picture, threshold)
    summary, _ = write_set(folder, "either", items, threshold,
                           "Blocks singular in the second pass alone, in both passes and in neither, "
                           "under the special set's threshold, for both values of "
                           "CONTROL.SINGULAR_EITHER.", either=True)
    report("either", summary, threshold)
    either = describe(items, threshold, True)
    print("%-12s with SINGULAR_EITHER singular %d, words changed by the bit: %d" % (
        "", len(either["singular"]),
        sum(1 for r, e in zip(summary["results"], either["results"]) if r["word"] != e["word"])))

    write_lines(os.path.join(folder, "README.txt"), [
        "Generated by scripts/gen_cases.py from the reference model; do not edit.",
        "",
        "Each folder holds one set of %d vectors, described in its own README.txt." % SET_SIZE,
        "Item k of a set is line k of vin.hex, lines 14k to 14k+13 of win.hex, lines",
        "8k to 8k+7 of cur.hex and line k of vout.hex. Pixel 0 of a row is in the low byte.",
        "",
        "A first pass that is singular makes the second pass warp by (0, 0), which",
        "repeats the first pass, so a block that is singular in the first pass only",
        "cannot occur. Every set holds a block that is singular in the second pass only,",
        "which keeps its first pass's offset with confidence 0 and singular clear.",
        "",
        "The either set holds such blocks, blocks singular in both passes and solved",
        "ones, under the special set's threshold. Its vout.hex holds the results with",
        "CONTROL.SINGULAR_EITHER clear and vout_either.hex those with the bit set, which",
        "the model gives with refine(..., singular_either=True). The set is drawn last,",
        "from a seed of its own, so the other sets come out unchanged.",
    ])


if __name__ == "__main__":
    main()
