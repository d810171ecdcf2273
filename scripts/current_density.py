#!/usr/bin/env python3
"""Current density of the supply grid against the kit's limits, from sign-off's static IR run."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
MACRO_LEFS = [f"{KIT}/sg13g2_sram/lef/{master}.lef" for master in
              ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]

# The process specification gives these limits for 11 years at 105 C and
# none for 125 C. It defines the cut limits per via cut, although the
# technology LEF's unit for a cut layer would be mA/um2.
LIMIT_CONDITION = "11 years at 105 C (the kit gives no figure for 125 C)"

TILE = 20000
CELL_TILE = 4000


class CheckError(Exception):
    pass


# Technology and macro LEF

def read_lef(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as file:
            lines = [line.split("#", 1)[0].strip() for line in file]
        block = []
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0].upper()
            where = f"{path}:{number}"
            if head == "END":
                if block and (len(words) == 1 or words[1] == block[-1][1]):
                    block.pop()
                continue
            context = block[-1][0] if block else None
            if context is None:
                if head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block.append((head, head))
                elif head in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                    name = words[1]
                    block.append((head, name))
                    if head == "LAYER":
                        layers[name] = {"type": None, "density": None, "width": None}
                        order.append(name)
                    elif head == "VIA":
                        vias[name] = []
                    elif head == "MACRO":
                        macros[name] = {"origin": (0.0, 0.0), "size": None, "pins": {}, "class": None}
                continue
            name = block[-1][1]
            if context == "LAYER":
                if head == "TYPE":
                    layers[name]["type"] = words[1]
                elif head == "WIDTH" and layers[name]["width"] is None:
                    layers[name]["width"] = parse_numbers(words[1:2], where)[0]
                elif head == "DCCURRENTDENSITY":
                    try:
                        layers[name]["density"] = float(words[2]) if words[1] == "AVERAGE" else None
                    except (IndexError, ValueError):
                        raise CheckError(f"{where}: cannot read {line}")
                    if words[1] != "AVERAGE" or words[3] != ";":
                        raise CheckError(f"{where}: only a single AVERAGE figure is read: {line}")
            elif context == "VIA" and head in ("LAYER", "RECT"):
                if head == "LAYER":
                    via_layer = words[1]
                else:
                    vias[name].append((via_layer, *parse_numbers(words[1:5], where)))
            elif context == "MACRO":
                macro = macros[name]
                if head == "CLASS":
                    macro["class"] = words[1]
                elif head == "ORIGIN":
                    macro["origin"] = tuple(parse_numbers(words[1:3], where))
                elif head == "SIZE":
                    macro["size"] = tuple(parse_numbers([words[1], words[3]], where))
                elif head in ("PIN", "OBS"):
                    block.append((head, words[1] if head == "PIN" else "OBS"))
                    if head == "PIN":
                        macro["pins"][words[1]] = {"use": None, "rects": []}
            elif context == "PIN":
                pin = macros[block[-2][1]]["pins"][name]
                if head == "USE":
                    pin["use"] = words[1]
                elif head == "PORT":
                    block.append(("PORT", None))
            elif context == "PORT":
                pin = macros[block[-3][1]]["pins"][block[-2][1]]
                if head == "LAYER":
                    pin["layer"] = words[1]
                elif head == "RECT":
                    pin["rects"].append((pin["layer"], *parse_numbers(words[1:5], where)))
                elif head in ("POLYGON", "VIA"):
                    if pin["use"] in ("POWER", "GROUND"):
                        raise CheckError(f"{where}: supply pin shape {head} is not read")
    return layers, order, vias, macros


def parse_numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f"{where}: expected numbers, found {' '.join(words)}")


# DEF: special wiring, vias and macro placements

DEF_TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def def_sections(path, names):
    sections = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in names:
                current = words[0]
                sections[current] = []
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None:
                sections[current].append(line)
            elif words[0] == "UNITS":
                sections["UNITS"] = int(words[3])
    return sections


def statements(lines):
    tokens = DEF_TOKEN.findall(" ".join(lines))
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_def_vias(lines, lef_vias, units):
    """Metal rectangles of each via about its origin, in database units."""
    vias = {name: [(layer, *(round(value * units) for value in box)) for layer, *box in rects]
            for name, rects in lef_vias.items()}
    for words in statements(lines):
        name = words[1]

        def values(keyword, count):
            start = words.index(keyword) + 1
            return [int(value) for value in words[start:start + count]]

        if "PATTERN" in words or "OFFSET" in words or "ORIGIN" in words:
            raise CheckError(f"DEF via {name}: + PATTERN, + OFFSET and + ORIGIN are not read")
        if "VIARULE" in words:
            bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            size = values("CUTSIZE", 2)
            spacing = values("CUTSPACING", 2)
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            vias[name] = [(layer, -width // 2 - x, -height // 2 - y, width // 2 + x, height // 2 + y)
                          for layer, x, y in ((bottom, *enclosure[:2]), (top, *enclosure[2:]))]
        elif "RECT" in words:
            text = " ".join(words)
            vias[name] = [(layer, *map(int, box)) for layer, *box in
                          re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        else:
            raise CheckError(f"DEF via {name}: cannot read {' '.join(words[2:12])}")
    return vias


def read_special_nets(lines, vias):
    """Rectangles of wires and placed vias of each supply net, in database units."""
    nets = {}
    for words in statements(lines):
        net = words[1]
        record = {"pins": set(), "wires": [], "vias": []}
        nets[net] = record
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if words[index + 1] == "*":
                record["pins"].add(words[index + 2])
            index = close + 1
        layer, width, last = None, 0, None
        while index < len(words):
            word = words[index]
            option = words[index + 1] if word == "+" and index + 1 < len(words) else None
            if word == "NEW" or option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1 if word == "NEW" else 2 + (option == "SHIELD")
                layer, width, last = words[index], int(words[index + 1]), None
                index += 2
            elif option in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL",
                            "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            elif option == "FIXEDBUMP":
                index += 2
            elif option == "RECT":
                rect_layer = words[index + 2]
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                record["wires"].append((rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            elif word == "MASK":
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and width > 0:
                    half = width // 2
                    record["wires"].append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                            max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = close + 1
            elif word in vias:
                count = (1, 1, 0, 0)
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count = tuple(int(words[index + offset]) for offset in (2, 4, 6, 7))
                    index += 7
                for column in range(count[0]):
                    for row in range(count[1]):
                        record["vias"].append((word, last[0] + column * count[2], last[1] + row * count[3]))
                index += 1
            else:
                raise CheckError(f"special net {net}: cannot read {word} {option or ''}")
    return nets


def read_macro_placements(lines, macros):
    placed = []
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match.group(2) in macros:
            placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                           match.group(5)))
    return placed


def place_rect(rect, macro, x, y, orient, units):
    """A macro's pin rectangle in the die, in database units."""
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px, py = px + origin_x, py + origin_y
        px, py = {"N": (px, py), "S": (width - px, height - py),
                  "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px),
                  "FW": (py, px), "FE": (height - py, width - px)}[orient]
        corners.append((x + round(px * units), y + round(py * units)))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# Spatial index of rectangles

class Index:
    def __init__(self, tile=TILE):
        self.tile = tile
        self.tiles = defaultdict(list)
        self.items = []

    def add(self, box, item):
        number = len(self.items)
        self.items.append((box, item))
        for tile_x in range(box[0] // self.tile, box[2] // self.tile + 1):
            for tile_y in range(box[1] // self.tile, box[3] // self.tile + 1):
                self.tiles[(tile_x, tile_y)].append(number)

    def containing(self, x, y, slack=1):
        found = []
        for number in self.tiles.get((x // self.tile, y // self.tile), ()):
            box, item = self.items[number]
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append((box, item))
        return found


# Segments

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(args):
    report_path = os.path.join(args.signoff, "report.json")
    for path in [args.def_file, report_path, TECH_LEF, CELL_LEF] + MACRO_LEFS:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    with open(report_path) as file:
        inputs = json.load(file).get("inputs", {})
    if file_hash(args.def_file) not in inputs.values():
        raise CheckError(f"{report_path} was made from another layout than {args.def_file}")
    current_files = sorted(path for path in os.listdir(os.path.join(args.signoff, "ir"))
                           if path.endswith(".current.csv"))
    if not current_files:
        raise CheckError(f"no NET.current.csv in {args.signoff}/ir")

    layers, order, lef_vias, macros = read_lef([TECH_LEF, CELL_LEF] + MACRO_LEFS)
    sections = def_sections(args.def_file, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    units = sections.get("UNITS")
    if not units or "SPECIALNETS" not in sections or "COMPONENTS" not in sections:
        raise CheckError(f"{args.def_file}: no UNITS, COMPONENTS or SPECIALNETS")
    vias = read_def_vias(sections.get("VIAS", []), lef_vias, units)
    nets = read_special_nets(sections["SPECIALNETS"], vias)
    placed = read_macro_placements(sections["COMPONENTS"], macros)
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]

    results = {}
    over = []
    for current_file in current_files:
        net = current_file[:-len(".current.csv")]
        if net not in nets:
            raise CheckError(f"{current_file}: no special net {net} in {args.def_file}")
        record = nets[net]

        # Wires and macro pins by layer, the cells' own supply pins apart
        wires = defaultdict(Index)
        cell_pins = defaultdict(lambda: Index(CELL_TILE))
        for rect in record["wires"]:
            wires[rect[0]].add(rect[1:], "wire")
        for name, x, y in record["vias"]:
            for layer, *box in vias[name]:
                wires[layer].add((x + box[0], y + box[1], x + box[2], y + box[3]), name)
        for instance, master, x, y, orient in placed:
            target = wires if macros[master]["class"] == "BLOCK" else cell_pins
            for pin_name, pin in macros[master]["pins"].items():
                if pin_name in record["pins"] and pin["use"] in ("POWER", "GROUND"):
                    for rect in pin["rects"]:
                        target[rect[0]].add(place_rect(rect[1:], macros[master], x, y, orient, units),
                                            f"{instance}/{pin_name}")
        with open(os.path.join(args.signoff, "ir", current_file)) as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise CheckError(f"{current_file}: unexpected header {header}")
            for row_number, row in enumerate(reader, 2):
                try:
                    layer_a, layer_b = row[0], row[3]
                    xa, ya, xb, yb = (round(float(row[column]) * units) for column in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise CheckError(f"{current_file}:{row_number}: cannot read {row}")
                where = f"{current_file}:{row_number}"
                if layer_a == layer_b:
                    found = [box for box, _ in wires[layer_a].containing(xa, ya)
                             if box[0] - 1 <= xb <= box[2] + 1 and box[1] - 1 <= yb <= box[3] + 1]
                    if not found:
                        # Between the supply pins of neighbouring cells. The
                        # shape it runs in is unknown, so it is judged at the
                        # layer's minimum width.
                        if not (cell_pins[layer_a].containing(xa, ya) and cell_pins[layer_a].containing(xb, yb)):
                            raise CheckError(f"{where}: no {net} shape on {layer_a} holds the segment "
                                             f"({xa / units}, {ya / units}) to ({xb / units}, {yb / units})")
                        if layers[layer_a]["width"] is None:
                            raise CheckError(f"the technology LEF gives no WIDTH for {layer_a}")
                        width = round(layers[layer_a]["width"] * units)
                    elif ya == yb and xa != xb:
                        width = min(box[3] - box[1] for box in found)
                    elif xa == xb and ya != yb:
                        width = min(box[2] - box[0] for box in found)
                    else:
                        width = min(min(box[2] - box[0], box[3] - box[1]) for box in found)
                    width_um = width / units
                    key = (net, layer_a)
                    entry = {"amperes": amperes, "measure": width_um, "density": amperes * 1e3 / width_um,
                             "x": (xa + xb) / 2 / units, "y": (ya + yb) / 2 / units, "cells": not found}
                else:
                    low, high = sorted((layer_a, layer_b), key=order.index)
                    between = order[order.index(low) + 1:order.index(high)]
                    if routing.index(high) - routing.index(low) != 1 or len(between) != 1:
                        raise CheckError(f"{where}: {low} and {high} are not neighbouring layers")
                    # The IR solver joins the layers with one resistor per
                    # via, or several for a large via, and its nodes need not
                    # sit on the cuts. Each resistor's current is charged to
                    # a single cut, which overstates the current per cut.
                    key = (net, between[0])
                    entry = {"amperes": amperes, "measure": 1, "density": amperes * 1e3,
                             "x": (xa + xb) / 2 / units, "y": (ya + yb) / 2 / units}
                judge(results, over, key, entry, layers, args.load_factor)

    write_summary(args, results, layers, order)
    return over


def judge(results, over, key, entry, layers, load_factor):
    net, layer = key
    limit = layers[layer]["density"]
    if limit is None:
        raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}, "
                         f"so its {net} current cannot be judged")
    entry["use"] = entry["density"] * load_factor / limit
    summary = results.setdefault(key, {"segments": 0, "cells": 0, "over": 0, "worst": None})
    summary["segments"] += 1
    summary["cells"] += entry.get("cells", False)
    if entry["use"] > 1.0:
        summary["over"] += 1
        over.append((key, entry))
    if summary["worst"] is None or entry["use"] > summary["worst"]["use"]:
        summary["worst"] = entry


def write_summary(args, results, layers, order):
    rows = []
    for (net, layer) in sorted(results, key=lambda key: (key[0], order.index(key[1]))):
        summary = results[(net, layer)]
        worst = summary["worst"]
        cut = layers[layer]["type"] == "CUT"
        rows.append({
            "net": net, "layer": layer, "kind": "via" if cut else "wire",
            "limit": layers[layer]["density"], "limit_unit": "mA per cut" if cut else "mA/um",
            "segments": summary["segments"], "between_cells": summary["cells"],
            "over_limit": summary["over"],
            "worst_current_ma": f"{worst['amperes'] * 1e3:.4f}",
            "worst_width_um": "" if cut else worst["measure"],
            "worst_cuts": worst["measure"] if cut else "",
            "worst_density": f"{worst['density']:.4f}",
            "worst_density_scaled": f"{worst['density'] * args.load_factor:.4f}",
            "worst_use_pct": f"{100 * worst['use']:.2f}",
            "x_um": f"{worst['x']:.3f}", "y_um": f"{worst['y']:.3f}"})
    fields = ["net", "layer", "kind", "limit", "limit_unit", "segments", "between_cells", "over_limit",
              "worst_current_ma", "worst_width_um", "worst_cuts", "worst_density",
              "worst_density_scaled", "worst_use_pct", "x_um", "y_um"]
    print(f"supply grid current density at {args.load_factor} times sign-off's full-load power, "
          f"against the kit's limits for {LIMIT_CONDITION}")
    print(f"{'net':4s} {'layer':10s} {'segments':>8s} {'limit':>16s} {'worst':>16s} {'use':>7s}  place")
    for row in rows:
        unit = row["limit_unit"]
        measure = "a single cut" if row["kind"] == "via" else f"{row['worst_width_um']:.2f} um"
        print(f"{row['net']:4s} {row['layer']:10s} {row['segments']:8d} {row['limit']:>6} {unit:9s} "
              f"{float(row['worst_density_scaled']):9.4f} {unit.split()[0]:6s} {row['worst_use_pct']:>6s}%  "
              f"({row['x_um']}, {row['y_um']}), {row['worst_current_ma']} mA at full load over {measure}")
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            file.write(f"# Made by scripts/current_density.py from {args.signoff}/ir and {args.def_file}, "
                       f"at {args.load_factor} times full-load current\n")
            writer = csv.DictWriter(file, fieldnames=fields, restval="")
            writer.writeheader()
            writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="the routed DEF that sign-off read")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, with report.json and ir/")
    parser.add_argument("--load-factor", type=float, required=True,
                        help="multiple of sign-off's full-load currents to judge")
    parser.add_argument("--csv", help="worst segment of each net and layer")
    args = parser.parse_args()
    if args.csv and os.path.exists(args.csv):
        os.remove(args.csv)
    try:
        over = check(args)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"current density: cannot check: {error}")
        return 2
    if over:
        for (net, layer), entry in sorted(over, key=lambda item: -item[1]["use"])[:10]:
            print(f"OVER {net} {layer} at ({entry['x']:.3f}, {entry['y']:.3f}): "
                  f"{100 * entry['use']:.1f}% of the limit")
        print(f"current density FAIL: {len(over)} segments over the limit")
        return 1
    print("current density PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
