#!/usr/bin/env python3
"""Global-route overflow of a layout by floorplan region.

Reads the router's congestion report and the DEF that it was made on, and
sums the overfull gcell edges and their excess tracks by region and by
direction. Exits 1 when a file is missing or a report entry cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import os  # noqa: E402
from check_floorplan import read_def, read_lef_macros, macro_box, read_tcl_settings, sram_lefs  # noqa: E402

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s+srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def regions_of(design, lef, halo):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + design["row_height"])
    macros = [macro_box(c, lef[c["master"]]) for c in design["components"].values()
              if lef[c["master"]]["class"] == "BLOCK"]
    centre = (core[0] + core[2]) / 2
    west = [box for box in macros if box[2] < centre]
    east = [box for box in macros if box[0] > centre]
    west_inner = max(box[2] for box in west) + halo
    east_inner = min(box[0] for box in east) - halo
    west_outer = min(box[0] for box in west) - halo
    east_outer = max(box[2] for box in east) + halo
    strip_low = min(box[1] for box in macros) - halo
    strip_high = max(box[3] for box in macros) + halo
    return core, macros, (west_outer, west_inner, east_inner, east_outer, strip_low, strip_high)


def walls_of(macros, halo):
    """Heights of the rows of macros, with their keep-outs, merged north to south."""
    walls = []
    for low, high in sorted(((box[1] - halo, box[3] + halo) for box in macros), reverse=True):
        if walls and high >= walls[-1][0]:
            walls[-1][0] = min(low, walls[-1][0])
        else:
            walls.append([low, high])
    return walls


def classify_rows(x, y, core, macros, bounds, walls):
    west_outer, west_inner, east_inner, east_outer, _, _ = bounds
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return "die margin"
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
        return "over a macro"
    if x <= west_outer or x >= east_outer:
        return "pass-through columns"
    wall = next((index for index, (low, high) in enumerate(walls) if low <= y <= high), None)
    if wall is not None:
        return "centre gap" if west_inner <= x <= east_inner else "keep-outs"
    band = sum(1 for low, _ in walls if y < low) + 1
    return f"band {band}"


def classify(x, y, core, macros, bounds):
    west_outer, west_inner, east_inner, east_outer, strip_low, strip_high = bounds
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return "die margin"
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
        return "over a macro"
    if west_inner <= x <= east_inner:
        return "centre column"
    if y >= strip_high:
        return "north of the strips"
    if y <= strip_low:
        return "south of the strips"
    if x <= west_outer or x >= east_outer:
        return "pass-through columns"
    return "channels and keep-outs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--settings", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "floorplan_settings.tcl",
                        help="floorplan settings of the configuration")
    args = parser.parse_args()

    for path in (args.report, args.def_file):
        if not Path(path).is_file():
            print(f"congestion_map: no file {path}")
            return 1
    text = Path(args.report).read_text()
    design = read_def(Path(args.def_file))
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    lef_paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", *sram_lefs(kit)]
    missing = [str(path) for path in lef_paths if not path.is_file()]
    if missing:
        print(f"congestion_map: no LEF {missing[0]} (PDK_ROOT)")
        return 1
    lef = read_lef_macros(lef_paths)
    core, macros, bounds = regions_of(design, lef, args.halo)
    if read_tcl_settings(args.settings).get("arrangement") == "rows":
        walls = walls_of(macros, args.halo)
        def classify_point(x, y):
            return classify_rows(x, y, core, macros, bounds, walls)
    else:
        def classify_point(x, y):
            return classify(x, y, core, macros, bounds)

    blocks = text.count("violation type:")
    entries = ENTRY.findall(text)
    if len(entries) != blocks:
        print(f"congestion_map: read {len(entries)} of {blocks} entries in {args.report}")
        return 1

    edges = defaultdict(int)
    excess = defaultdict(int)
    spots = defaultdict(int)
    for direction, capacity, usage, over, *box in entries:
        x0, y0, x1, y1 = map(float, box)
        region = classify_point((x0 + x1) / 2, (y0 + y1) / 2)
        edges[(region, direction)] += 1
        excess[(region, direction)] += int(over)
        spots[(round((x0 + x1) / 2 / 100) * 100, round((y0 + y1) / 2 / 100) * 100)] += int(over)

    print(f"{len(entries)} overfull gcell edges, {sum(excess.values())} tracks over, in {args.report}")
    print(f"{'region':<26}{'direction':<12}{'edges':>7}{'tracks':>8}")
    for key in sorted(edges, key=lambda k: -excess[k]):
        print(f"{key[0]:<26}{key[1]:<12}{edges[key]:>7}{excess[key]:>8}")
    print("worst 100 um squares (centre x, y: tracks over)")
    for (x, y), count in sorted(spots.items(), key=lambda item: -item[1])[:args.top]:
        print(f"  {x:6.0f} {y:6.0f}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
