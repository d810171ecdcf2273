#!/usr/bin/env python3
"""Stimulus and expected products for the front-end unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.mvr_model import format_row, gradients, warp  # noqa: E402


def pixel_source(rng, kind):
    if kind == "uniform":
        return lambda y, x: rng.randrange(256)
    if kind == "extreme":
        return lambda y, x: rng.choice((0, 255))
    if kind == "flat":
        level = rng.randrange(256)
        return lambda y, x: level
    # smooth ramp with noise
    slope_x = rng.uniform(-12.0, 12.0)
    slope_y = rng.uniform(-12.0, 12.0)
    base = rng.uniform(40.0, 215.0)
    return lambda y, x: max(0, min(255, int(base + slope_x * x + slope_y * y + rng.gauss(0.0, 3.0))))


def make_item(rng):
    kind = rng.choice(("uniform", "extreme", "ramp", "ramp", "flat"))
    source = pixel_source(rng, kind)
    window = [[source(r, c) for c in range(16)] for r in range(14)]
    if rng.random() < 0.7:
        # the current block follows the window with a little noise
        current = [[max(0, min(255, window[y + 3][x + 4] + rng.randrange(-6, 7))) for x in range(8)] for y in range(8)]
    else:
        current = [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
    extremes = (-8, -7, -1, 0, 1, 7, 8)
    offset_x = rng.choice(extremes) if rng.random() < 0.3 else rng.randrange(-8, 9)
    offset_y = rng.choice(extremes) if rng.random() < 0.3 else rng.randrange(-8, 9)
    return window, current, offset_x, offset_y


def products(window, current, offset_x, offset_y):
    ix, iy = gradients(current)
    warped = warp(window, offset_x, offset_y)
    words = []
    for y in range(8):
        for x in range(8):
            gx = ix[y][x]
            gy = iy[y][x]
            it = warped[y][x] - current[y][x]
            word = (gx * gx) & 0x3FFFF
            word = (word << 19) | ((gx * gy) & 0x7FFFF)
            word = (word << 18) | ((gy * gy) & 0x3FFFF)
            word = (word << 18) | ((gx * it) & 0x3FFFF)
            word = (word << 18) | ((gy * it) & 0x3FFFF)
            words.append("%023x" % word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--items", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "windows.hex"), "w") as windows, \
            open(os.path.join(args.out, "blocks.hex"), "w") as blocks, \
            open(os.path.join(args.out, "offsets.hex"), "w") as offsets, \
            open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for _ in range(args.items):
            window, current, offset_x, offset_y = make_item(rng)
            for row in window:
                windows.write(format_row(row) + "\n")
            for row in current:
                blocks.write(format_row(row) + "\n")
            offsets.write("%03x\n" % (((offset_x & 31) << 5) | (offset_y & 31)))
            for line in products(window, current, 0, 0) + products(window, current, offset_x, offset_y):
                expected.write(line + "\n")


if __name__ == "__main__":
    main()
