#!/usr/bin/env python3
"""Spacing that the nets of a non-default rule keep in a routed DEF, measured from their wires."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

TILE = 10000


class CheckError(Exception):
    pass


def default_lefs():
    # The views that the layout read, as flow/setup.tcl picks them
    lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    for master in SRAM_MASTERS:
        platform_lef = f"{PLATFORM}/lef/{master}.lef"
        lefs.append(platform_lef if os.path.isfile(platform_lef) else f"{KIT}/sg13g2_sram/lef/{master}.lef")
    return lefs


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f"{where}: expected numbers, found {' '.join(words)}")


# LEF: routing layers, vias and the cells' pins and obstructions

def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        with open(path) as file:
            lines = [line.split("#", 1)[0].replace(";", " ; ").split() for line in file]
        block = []
        spacing_table = None
        for number, words in enumerate(lines, 1):
            if not words:
                continue
            head = words[0].upper()
            where = f"{path}:{number}"
            if head == "END":
                if block and (len(words) == 1 or words[1] == block[-1][1]):
                    block.pop()
                continue
            context = block[-1][0] if block else None
            name = block[-1][1] if block else None
            if context is None:
                if head in ("PROPERTYDEFINITIONS", "UNITS"):
                    block.append((head, head))
                elif head in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                    block.append((head, words[1]))
                    if head == "LAYER":
                        layers[words[1]] = {"type": None, "width": None, "spacing": None}
                    elif head == "VIA":
                        vias[words[1]] = []
                    elif head == "MACRO":
                        macros[words[1]] = {"origin": (0.0, 0.0), "size": None, "pins": {}, "obs": []}
            elif context == "LAYER":
                layer = layers[name]
                if head == "TYPE":
                    layer["type"] = words[1].upper()
                elif head == "WIDTH" and layer["width"] is None:
                    layer["width"] = numbers(words[1:2], where)[0]
                elif head == "SPACING" and len(words) == 3 and layer["spacing"] is None:
                    layer["spacing"] = numbers(words[1:2], where)[0]
                elif head == "SPACINGTABLE":
                    spacing_table = name
                elif head == "WIDTH" and spacing_table == name and layer["spacing"] is None:
                    # First row of the parallel run table: the spacing of minimum-width wires
                    layer["spacing"] = numbers(words[2:3], where)[0]
            elif context == "VIA":
                if head == "LAYER":
                    via_layer = words[1]
                elif head == "RECT":
                    vias[name].append((via_layer, *numbers(words[1:5], where)))
                elif head == "POLYGON":
                    raise CheckError(f"{where}: via {name} has a polygon, which is not read")
            elif context == "MACRO":
                macro = macros[name]
                if head == "ORIGIN":
                    macro["origin"] = tuple(numbers(words[1:3], where))
                elif head == "SIZE":
                    macro["size"] = tuple(numbers([words[1], words[3]], where))
                elif head == "PIN":
                    block.append(("PIN", words[1]))
                    macro["pins"][words[1]] = {"use": None, "rects": []}
                elif head == "OBS":
                    block.append(("OBS", "OBS"))
            elif context == "PIN":
                pin = macros[block[-2][1]]["pins"][name]
                if head == "USE":
                    pin["use"] = words[1].upper()
                elif head == "PORT":
                    block.append(("PORT", None))
            elif context in ("PORT", "OBS"):
                macro_name = block[-3][1] if context == "PORT" else block[-2][1]
                target = (macros[macro_name]["pins"][block[-2][1]]["rects"] if context == "PORT"
                          else macros[macro_name]["obs"])
                if head == "LAYER":
                    shape_layer = words[1]
                elif head == "RECT":
                    target.append((shape_layer, *numbers(words[1:5], where)))
                elif head in ("POLYGON", "VIA", "PATH"):
                    raise CheckError(f"{where}: {head} in macro {macro_name} is not read")
    return layers, vias, macros


# DEF

DEF_TOKEN = re.compile(r"\(|\)|;|[^\s();]+")

ORIENTATIONS = {
    # A point (x, y) of a shape turned about its origin
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_sections(path, names):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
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
    if current is not None:
        raise CheckError(f"{path}: section {current} has no END")
    return sections


def statements(lines):
    statement = []
    for line in lines:
        for token in DEF_TOKEN.findall(line):
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)
    if statement:
        raise CheckError(f"DEF statement without its closing ';': {' '.join(statement[:8])}")


def read_rules(lines):
    rules = {}
    for words in statements(lines):
        if words[0] != "-":
            continue
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                end = words.index("+", index) if "+" in words[index:] else len(words)
                values = dict(zip(words[index + 2:end:2], words[index + 3:end:2]))
                rule[words[index + 1]] = {key: int(values[key]) for key in ("WIDTH", "SPACING") if key in values}
    return rules


def read_def_vias(lines, lef_vias, units):
    """Metal rectangles of each via about its origin, in database units."""
    vias = {name: [(layer, *(round(value * units) for value in box)) for layer, *box in rects]
            for name, rects in lef_vias.items()}
    for words in statements(lines):
        name = words[1]

        def values(keyword, count):
            start = words.index(keyword) + 1
            return [int(value) for value in words[start:start + count]]

        if "PATTERN" in words:
            raise CheckError(f"DEF via {name}: + PATTERN is not read")
        if "VIARULE" in words:
            bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            size = values("CUTSIZE", 2)
            spacing = values("CUTSPACING", 2)
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin = values("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offset = values("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            vias[name] = []
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                vias[name].append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                                   x + width // 2 + enclose_x, y + height // 2 + enclose_y))
        elif "RECT" in words:
            text = " ".join(words)
            vias[name] = [(layer, *map(int, box)) for layer, *box in
                          re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        else:
            raise CheckError(f"DEF via {name}: cannot read {' '.join(words[2:12])}")
    return vias


def placed_via(vias, name, x, y, orientation, where):
    if name not in vias:
        raise CheckError(f"{where}: via {name} is defined in no LEF or DEF read")
    turn = ORIENTATIONS.get(orientation)
    if turn is None:
        raise CheckError(f"{where}: via orientation {orientation} is not read")
    shapes = []
    for layer, x0, y0, x1, y1 in vias[name]:
        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
        shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1,
               "NONDEFAULTRULE": 1, "XTALK": 1, "FREQUENCY": 1}


def read_net(words, vias, default_widths, rule_widths):
    """Connections, wire segments and other metal of one regular net, in database units.

    A segment is (layer, x0, y0, x1, y1, width) along its centre line; a shape is
    (layer, xmin, ymin, xmax, ymax)."""
    net = words[1]
    where = f"net {net}"
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close]))
        index = close + 1
    segments = []
    shapes = []
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        option = words[index + 1] if word == "+" and index + 1 < len(words) else None
        if word == "NEW" or option in ROUTE_KEYWORDS:
            index += 1 if word == "NEW" else 2
            layer = words[index]
            if layer not in default_widths:
                raise CheckError(f"{where}: routing layer {layer} is in no LEF read")
            index += 1
            width = rule_widths.get(layer, default_widths[layer])
            last = None
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    width = default_widths[layer]
                    index += 1
                else:
                    raise CheckError(f"{where}: {words[index]} is not read")
        elif option == "PROPERTY":
            index += 4
        elif option == "SHIELDNET":
            index += 3
        elif option in NET_OPTIONS:
            index += 2 + NET_OPTIONS[option]
        elif option is not None:
            raise CheckError(f"{where}: + {option} is not read")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) != 2:
                raise CheckError(f"{where}: point with an extension ({' '.join(values)}) is not read")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                if x != last[0] and y != last[1]:
                    raise CheckError(f"{where}: diagonal wire from {last} to {(x, y)}")
                segments.append((layer, last[0], last[1], x, y, width))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(words[index + offset]) for offset in (2, 3, 4, 5))
            shapes.append((layer, last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                           last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
            index += 7
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
        elif last is not None and (word in vias or re.match(r"^[A-Za-z]", word)):
            orientation = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                orientation = words[index + 1]
                index += 1
            shapes.extend(placed_via(vias, word, last[0], last[1], orientation, where))
            index += 1
        else:
            raise CheckError(f"{where}: cannot read {word}")
    return net, connections, segments, shapes


def segment_box(segment):
    layer, x0, y0, x1, y1, width = segment
    half = width // 2
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def read_special_shapes(lines, vias):
    """Wires and vias of the supply nets, in database units."""
    for words in statements(lines):
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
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
                yield net, (rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                index += 11
            elif option == "POLYGON":
                raise CheckError(f"special net {net}: + POLYGON is not read")
            elif word == "MASK":
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and width > 0:
                    # Supply wires end at their points, unlike signal wires
                    half = width // 2
                    grow_x = 0 if y == last[1] and x != last[0] else half
                    grow_y = 0 if x == last[0] and y != last[1] else half
                    yield net, (layer, min(x, last[0]) - grow_x, min(y, last[1]) - grow_y,
                                max(x, last[0]) + grow_x, max(y, last[1]) + grow_y)
                last = (x, y)
                index = close + 1
            elif word in vias:
                count = (1, 1, 0, 0)
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count = tuple(int(words[index + offset]) for offset in (2, 4, 6, 7))
                    index += 7
                for column in range(count[0]):
                    for row in range(count[1]):
                        for shape in placed_via(vias, word, last[0] + column * count[2],
                                                last[1] + row * count[3], "N", f"special net {net}"):
                            yield net, shape
                index += 1
            else:
                raise CheckError(f"special net {net}: cannot read {word} {option or ''}")


def read_io_pin_shapes(lines):
    """Shapes of the block's pins, with their nets, in database units."""
    for words in statements(lines):
        net = words[words.index("NET") + 1] if "NET" in words else None
        rects = []
        index = 2

        def flush(place):
            x, y, orientation = place
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise CheckError(f"pin {words[1]}: orientation {orientation} is not read")
            for layer, x0, y0, x1, y1 in rects:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                yield net, (layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
            rects.clear()

        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 1
                rects.append((layer, int(words[index + 1]), int(words[index + 2]),
                              int(words[index + 5]), int(words[index + 6])))
                index += 8
            elif words[index] == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"pin {words[1]}: + {words[index + 1]} is not read")
            elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                yield from flush(place)
                index += 7
            else:
                index += 1
        if rects:
            raise CheckError(f"pin {words[1]}: shapes without a placement")


def place_cell_rect(rect, macro, x, y, orientation, units):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px, py = px + origin_x, py + origin_y
        px, py = {"N": (px, py), "S": (width - px, height - py),
                  "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px),
                  "FW": (py, px), "FE": (height - py, width - px)}[orientation]
        corners.append((x + round(px * units), y + round(py * units)))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# Measurement

def tiles_of(box, grow=0):
    for tile_x in range((box[0] - grow) // TILE, (box[2] + grow) // TILE + 1):
        for tile_y in range((box[1] - grow) // TILE, (box[3] + grow) // TILE + 1):
            yield tile_x, tile_y


def union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def measure_segment(segment, box, neighbours, thresholds):
    """Smallest distance from a segment's metal to the neighbours' shapes, and
    for each threshold the length of its centre line that lies closer."""
    layer, x0, y0, x1, y1, width = segment
    horizontal = y0 == y1 and x0 != x1
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    closest = math.inf
    intervals = [[] for _ in thresholds]
    for shape in neighbours:
        gap_x = max(shape[0] - box[2], box[0] - shape[2], 0)
        gap_y = max(shape[1] - box[3], box[1] - shape[3], 0)
        closest = min(closest, math.hypot(gap_x, gap_y))
        across = gap_y if horizontal else gap_x
        along_low, along_high = (shape[0], shape[2]) if horizontal else (shape[1], shape[3])
        for number, threshold in enumerate(thresholds):
            if across >= threshold:
                continue
            reach = math.sqrt(threshold * threshold - across * across)
            start = max(low, along_low - reach)
            end = min(high, along_high + reach)
            if end > start:
                intervals[number].append((start, end))
    return closest, [union_length(found) for found in intervals]


def measure(args):
    lefs = args.lef or default_lefs()
    layers, lef_vias, macros = read_lef(lefs)
    routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
    for name, layer in routing.items():
        if layer["width"] is None or layer["spacing"] is None:
            raise CheckError(f"routing layer {name} has no width or spacing in {', '.join(lefs)}")

    sections = def_sections(args.def_file, ("NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS",
                                            "SPECIALNETS", "NETS", "BLOCKAGES"))
    units = sections.get("UNITS")
    for name in ("UNITS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
        if name not in sections:
            raise CheckError(f"{args.def_file}: no {name} section")
    rules = read_rules(sections["NONDEFAULTRULES"])
    if args.rule not in rules:
        raise CheckError(f"{args.def_file}: no non-default rule {args.rule} (found {', '.join(rules) or 'none'})")
    rule = rules[args.rule]
    vias = read_def_vias(sections.get("VIAS", []), lef_vias, units)
    default_widths = {name: round(layer["width"] * units) for name, layer in routing.items()}
    minimum_spacing = {name: round(layer["spacing"] * units) for name, layer in routing.items()}
    rule_widths = {name: values["WIDTH"] for name, values in rule.items() if "WIDTH" in values}
    rule_spacing = {name: values["SPACING"] for name, values in rule.items() if "SPACING" in values}

    # Nets of the rule, and the tiles that their wires reach
    marker = ["NONDEFAULTRULE", args.rule]
    net_statements = list(statements(sections["NETS"]))
    spaced = {}
    wanted = defaultdict(set)
    for words in net_statements:
        ruled = any(words[index:index + 2] == marker for index in range(len(words) - 1))
        if not ruled:
            continue
        net, _, segments, _ = read_net(words, vias, default_widths, rule_widths)
        for segment in segments:
            layer = segment[0]
            if layer not in rule_spacing:
                raise CheckError(f"net {net}: rule {args.rule} gives no spacing on {layer}")
            wanted[layer].update(tiles_of(segment_box(segment), rule_spacing[layer]))
        spaced[net] = segments
    if not spaced:
        raise CheckError(f"{args.def_file}: no net carries rule {args.rule}")
    if not any(spaced.values()):
        raise CheckError(f"{args.def_file}: the nets of rule {args.rule} have no routed wires")

    index = defaultdict(list)

    def add(owner, shape):
        layer = shape[0]
        if layer not in wanted:
            return
        item = (shape[1], shape[2], shape[3], shape[4], owner)
        for tile in tiles_of(item):
            if tile in wanted[layer]:
                index[(layer, *tile)].append(item)

    # Metal of every regular net, and the cell pins that each net reaches
    pin_nets = {}
    for words in net_statements:
        net, connections, segments, shapes = read_net(words, vias, default_widths,
                                                      rule_widths if net_has(words, marker) else {})
        for connection in connections:
            if len(connection) == 2:
                pin_nets[connection] = net
        for segment in segments:
            add(net, (segment[0], *segment_box(segment)))
        for shape in shapes:
            add(net, shape)
    for net, shape in read_special_shapes(sections["SPECIALNETS"], vias):
        add(net, shape)
    for net, shape in read_io_pin_shapes(sections["PINS"]):
        add(net, shape)
    for words in statements(sections.get("BLOCKAGES", [])):
        if words[1] == "LAYER":
            layer = words[2]
            for start in [number for number, word in enumerate(words) if word == "RECT"]:
                x0, y0, x1, y1 = (int(words[start + offset]) for offset in (2, 3, 6, 7))
                add(None, (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[1] != "PLACEMENT":
            raise CheckError(f"blockage {' '.join(words[:4])} is not read")

    # Cell pins and obstructions
    for words in statements(sections["COMPONENTS"]):
        instance, master = words[1], words[2]
        if master not in macros:
            raise CheckError(f"component {instance}: master {master} is in no LEF read")
        macro = macros[master]
        if macro["size"] is None:
            raise CheckError(f"macro {master} has no SIZE")
        place = None
        for number, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[number - 1] == "+":
                place = (int(words[number + 2]), int(words[number + 3]), words[number + 5])
        if place is None:
            continue
        x, y, orientation = place
        if orientation not in ORIENTATIONS:
            raise CheckError(f"component {instance}: orientation {orientation} is not read")
        reach = round(max(macro["size"]) * units)
        if not any(tile in tiles for tiles in wanted.values()
                   for tile in tiles_of((x, y, x + reach, y + reach))):
            continue
        for pin_name, pin in macro["pins"].items():
            owner = pin_nets.get((instance, pin_name))
            if owner is None and pin["use"] in ("POWER", "GROUND"):
                owner = pin["use"]
            for layer, *rect in pin["rects"]:
                add(owner, (layer, *place_cell_rect(rect, macro, x, y, orientation, units)))
        for layer, *rect in macro["obs"]:
            add(None, (layer, *place_cell_rect(rect, macro, x, y, orientation, units)))

    # Each segment against the other nets' metal on its layer
    per_layer = defaultdict(lambda: {"segments": 0, "length": 0, "below_rule": 0, "below_minimum": 0,
                                     "nets": set(), "nets_under": set()})
    per_net = {}
    for net, segments in spaced.items():
        record = {"length": 0, "below_rule": 0, "below_minimum": 0, "closest": math.inf, "layers_under": set()}
        per_net[net] = record
        for segment in segments:
            layer = segment[0]
            box = segment_box(segment)
            spacing = rule_spacing[layer]
            seen = set()
            neighbours = []
            for tile in tiles_of(box, spacing):
                for item in index.get((layer, *tile), ()):
                    if item[4] != net and id(item) not in seen:
                        seen.add(id(item))
                        neighbours.append(item)
            length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            closest, (below_rule, below_minimum) = measure_segment(
                segment, box, neighbours, (spacing, minimum_spacing[layer]))
            totals = per_layer[layer]
            totals["segments"] += 1
            totals["length"] += length
            totals["below_rule"] += below_rule
            totals["below_minimum"] += below_minimum
            totals["nets"].add(net)
            record["length"] += length
            record["below_rule"] += below_rule
            record["below_minimum"] += below_minimum
            record["closest"] = min(record["closest"], closest)
            if closest < spacing:
                totals["nets_under"].add(net)
                record["layers_under"].add(layer)
    return {"rule": args.rule, "spacing": rule_spacing, "minimum": minimum_spacing, "units": units,
            "per_layer": per_layer, "per_net": per_net, "nets": len(spaced)}


def net_has(words, marker):
    return any(words[index:index + 2] == marker for index in range(len(words) - 1))


def report(result, csv_path):
    units = result["units"]
    per_net = result["per_net"]
    routed = [net for net, record in per_net.items() if record["length"] > 0]
    kept = [net for net in routed if not per_net[net]["layers_under"]]
    total = sum(record["length"] for record in per_net.values())
    below = sum(record["below_rule"] for record in per_net.values())
    below_minimum = sum(record["below_minimum"] for record in per_net.values())
    print(f"rule {result['rule']}: {result['nets']} nets, {len(routed)} with wires, "
          f"{total / units:.0f} um of wire")
    print(f"{'layer':<10} {'spacing':>8} {'segments':>9} {'nets':>6} {'wire um':>10} "
          f"{'under rule um':>14} {'share':>7} {'nets under':>11} {'under minimum um':>17}")
    for layer in sorted(result["per_layer"]):
        totals = result["per_layer"][layer]
        share = totals["below_rule"] / totals["length"] if totals["length"] else 0.0
        print(f"{layer:<10} {result['spacing'][layer] / units:>8.2f} {totals['segments']:>9} "
              f"{len(totals['nets']):>6} {totals['length'] / units:>10.1f} {totals['below_rule'] / units:>14.1f} "
              f"{share:>7.1%} {len(totals['nets_under']):>11} {totals['below_minimum'] / units:>17.1f}")
    print(f"nets that keep the rule's spacing along their whole length: {len(kept)} of {len(routed)}")
    for limit in (1, 10, 100):
        count = sum(1 for net in routed if per_net[net]["below_rule"] > limit * units)
        print(f"nets under the rule's spacing for more than {limit} um: {count}")
    print(f"wire length at the rule's spacing or more: {(total - below) / units:.0f} of {total / units:.0f} um "
          f"({(total - below) / total:.1%})")
    print(f"wire length under the layers' own minimum spacing: {below_minimum / units:.1f} um")
    if csv_path:
        with open(csv_path, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["net", "wire_um", "under_rule_um", "under_minimum_um", "closest_um", "layers_under"])
            for net in sorted(per_net, key=lambda name: -per_net[name]["below_rule"]):
                record = per_net[net]
                closest = "" if record["closest"] == math.inf else f"{record['closest'] / units:.3f}"
                writer.writerow([net, f"{record['length'] / units:.2f}", f"{record['below_rule'] / units:.2f}",
                                 f"{record['below_minimum'] / units:.2f}", closest,
                                 " ".join(sorted(record["layers_under"]))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--rule", default="spaced_nets", help="non-default rule to measure")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the flow's views)")
    parser.add_argument("--csv", help="one row per net of the rule")
    args = parser.parse_args()
    try:
        report(measure(args), args.csv)
    except (CheckError, OSError) as error:
        print(f"ndr_spacing: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
