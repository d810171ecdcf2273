#!/usr/bin/env python3
"""Check a placed DEF of the refiner against its floorplan.

Reads the DEF, the layout settings in flow/, the kit's LEF views and the
interface document's port table, and checks utilization, aspect, the macro
strips, keep-outs, pin edges and layers, supply pins and the scan chains.
Exits 0 when every check passes and 1 otherwise, also when an input is
missing or cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Utilization of cells and macros over the core, at placement and once
# routed (fillers not counted). The bands are layout settings, since they
# follow the outline: flow/floorplan_settings.tcl derives them.
ASPECT_TOLERANCE = 0.01

# Supply pins on TopMetal2 per the specification, west to east
SUPPLY_PINS = {
    "north": ["VDD", "VSS", "VDD", "VSS", "VDD"],
    "south": ["VSS", "VDD", "VSS", "VDD", "VSS"],
}
SUPPLY_LAYER = "TopMetal2"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"


# SRAM views of both memory configurations
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_64x32_c2"]


class CheckError(Exception):
    pass


def sram_lefs(kit):
    return [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in SRAM_MASTERS]


# Settings

def read_tcl_settings(path):
    """Plain `set name value` lines, values as words or braced lists."""
    text = path.read_text()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            value = text[start + 1:index].split()
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].split("#")[0].strip()
            position = end
        settings[match.group(1)] = value


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError(f"setting {name} is missing or not a number")


def interface_edges(path):
    """Port names and their edge from the Ports table of the interface document."""
    text = path.read_text()
    section = text.split("\nPorts\n", 1)
    if len(section) < 2:
        raise CheckError(f"{path}: no Ports section")
    table = section[1].split("\nTiming budgets\n", 1)[0]
    rows = re.split(r"\n   \* - ", table)[1:]
    edges = {}
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        if len(cells) < 6 or cells[0] == "Port":
            continue
        for name in re.findall(r"``(\w+)``", cells[0]):
            edges[name] = cells[4]
    if not edges:
        raise CheckError(f"{path}: the Ports table gave no edges")
    return edges


# LEF

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro_class = re.search(r"CLASS (\w+(?: SPACER)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": macro_class.group(1) if macro_class else "",
                "pins": pins,
            }
    return macros


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] in ("SIGNAL", "CLOCK") and pin["direction"] == direction]


def is_flop(master):
    return "CLK" in master["pins"] and ("D" in master["pins"] or "SCD" in master["pins"]) \
        and ("Q" in master["pins"] or "Q_N" in master["pins"])


def is_buffer(master):
    return not is_flop(master) and "GCLK" not in master["pins"] \
        and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def pin_box(rect, place, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [place[0] + x for x, _ in corners]
    ys = [place[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = path.read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    steps = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + max(count_x * step_x, 1)) / scale, y / scale))
        steps.append(step_x / scale)
    if not rows:
        raise CheckError(f"{path}: no rows")
    design["row_height"] = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                         sorted(rows, key=lambda r: r[1])[1:])
                                if b[1] > a[1]), default=0.0)
    design["rows"] = rows
    design["site_width"] = min(step for step in steps if step > 0)

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place:
                    continue
                box = pin_box([int(v) for v in (x1, y1, x2, y2)],
                              (int(place.group(1)), int(place.group(2))), place.group(3))
                shapes.append((layer, tuple(value / scale for value in box)))
        pins[name] = {"net": net.group(1) if net else name, "use": use.group(1) if use else "SIGNAL",
                      "special": "+ SPECIAL" in statement, "shapes": shapes}
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(int)
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = re.split(r"\s\+\s", statement, 1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        nets[name] = connections
        if len(head) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", head[1]):
                routed_layers[layer] += 1
    design["nets"] = nets
    design["routed_layers"] = dict(routed_layers)

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for statement in match.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if "PLACEMENT" in statement and rect:
                kind = "soft" if "SOFT" in statement else "partial" if "PARTIAL" in statement else "hard"
                blockages.append((kind, tuple(int(value) / scale for value in rect.groups())))
    design["blockages"] = blockages
    return design


# Geometry

def macro_box(component, master):
    x, y = component["place"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clipped(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def read_braced(path, name):
    """Raw text of a braced `set name {...}` value, nested braces kept."""
    text = path.read_text()
    match = re.search(rf"^set\s+{name}\s+\{{", text, re.M)
    if not match:
        raise CheckError(f"setting {name} is missing")
    depth = 1
    for index in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[match.end():index]
    raise CheckError(f"setting {name} has no closing brace")


def row_walls(boxes, halo):
    """Rows of macros with their keep-outs, merged, north to south, as (top, bottom)."""
    walls = []
    for box in sorted(boxes, key=lambda box: -box[3]):
        top, bottom = box[3] + halo, box[1] - halo
        if walls and top >= walls[-1][1]:
            walls[-1][1] = min(bottom, walls[-1][1])
        else:
            walls.append([top, bottom])
    return [tuple(wall) for wall in walls]


# The checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"     {text}")


def check(def_path, flow_dir, interface_path, lef_paths, scan_settings_path=None):
    scan_settings_path = scan_settings_path or flow_dir / "scan_settings.tcl"
    for path in [def_path, interface_path, *lef_paths,
                 flow_dir / "floorplan_settings.tcl", scan_settings_path]:
        if not path.is_file():
            raise CheckError(f"missing input {path}")

    settings_path = flow_dir / "floorplan_settings.tcl"
    settings = read_tcl_settings(settings_path)
    scan_settings = read_tcl_settings(scan_settings_path)
    lef = read_lef_macros(lef_paths)
    design = read_def(def_path)
    edges_expected = interface_edges(interface_path)
    report = Report()

    components = design["components"]
    for name, component in components.items():
        if component["master"] not in lef:
            raise CheckError(f"no LEF view of {component['master']} ({name})")
        if component["place"] is None:
            report.result("placement", False, f"{name} is not placed")
            return report

    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + design["row_height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    macros = {name: c for name, c in components.items() if lef[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if lef[c["master"]]["class"] not in ("BLOCK", "CORE SPACER")}

    def cell_box(component):
        master = lef[component["master"]]
        x, y = component["place"]
        return (x, y, x + master["width"], y + master["height"])

    # Outline and utilization
    cell_area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"] for c in cells.values())
    macro_area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    routed = bool(design["routed_layers"])
    band_name = "routed_utilization_band" if routed else "utilization_band"
    if not isinstance(settings.get(band_name), list) or len(settings[band_name]) != 2:
        raise CheckError(f"setting {band_name} is missing or not a pair of numbers")
    band = [float(value) for value in settings[band_name]]
    report.result("utilization", band[0] <= utilization <= band[1],
                  f"{utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
                  f"(band {band[0]:.0f} to {band[1]:.0f}% {'once routed' if routed else 'at placement'}, "
                  f"fillers not counted)")
    report.note(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, cells {cell_area:.0f} um2, "
                f"macros {macro_area:.0f} um2, core width over height {core_width / core_height:.3f}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_aspect = number(settings, "die_aspect")
    report.result("die aspect", abs(die_width / die_height - die_aspect) <= ASPECT_TOLERANCE * die_aspect,
                  f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.4f}:1, "
                  f"wanted {die_aspect}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    bound = number(settings, "die_area_bound")
    report.result("die area", die_width * die_height <= bound,
                  f"{die_width * die_height:,.0f} um2, at most {bound:,.0f} um2")

    # Macro strips, or rows of a west and an east macro
    halo = number(settings, "macro_halo")
    back_gap = number(settings, "back_gap")
    pass_column = number(settings, "pass_column")
    row_height = design["row_height"]
    boxes = {}
    rows = settings.get("arrangement") == "rows"
    if rows:
        macro_rows = [row.split() for row in re.findall(r"\{([^{}]*)\}", read_braced(settings_path, "macro_rows"))]
        strips = {"west": [row[0] for row in macro_rows], "east": [row[1] for row in macro_rows]}
    else:
        channel = number(settings, "pin_channel")
        strips = {"west": settings.get("west_strip", []), "east": settings.get("east_strip", [])}
    expected_units = strips["west"] + strips["east"]
    report.result("macro count", len(macros) == len(expected_units),
                  f"{len(macros)} macros, {len(expected_units)} in the {'rows' if rows else 'strips'}")
    unit_of = {}
    for unit in expected_units:
        found = [name for name in macros if re.search(rf"(^|[./]){unit}([./]|$)", name)]
        if len(found) != 1:
            report.result(f"macro {unit}", False, f"{len(found)} instances match")
            continue
        unit_of[unit] = found[0]
        boxes[unit] = macro_box(macros[found[0]], lef[macros[found[0]]["master"]])

    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    channel_boxes = []
    if rows:
        check_rows(report, settings, settings_path, macro_rows, boxes, macros, unit_of, lef, core, row_height)
    for side, units in ({} if rows else strips).items():
        units = [unit for unit in units if unit in boxes]
        if not units:
            continue
        problems = []
        inner = [boxes[u][2] if side == "west" else boxes[u][0] for u in units]
        if max(inner) - min(inner) > 0.5:
            problems.append("inner edges not aligned")
        if side == "west" and any(boxes[u][2] > centre_x for u in units):
            problems.append("reaches past the centre")
        if side == "east" and any(boxes[u][0] < centre_x for u in units):
            problems.append("reaches past the centre")
        outer = min(boxes[u][0] for u in units) - core[0] if side == "west" \
            else core[2] - max(boxes[u][2] for u in units)
        if outer < pass_column + halo - 0.5:
            problems.append(f"pass-through column {outer - halo:.1f} um wide")
        tops = [boxes[u][3] for u in units]
        if tops != sorted(tops, reverse=True):
            problems.append("not in order north to south")
        for index, unit in enumerate(units):
            component = macros[unit_of[unit]]
            master = lef[component["master"]]
            pin_y = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL"
                     for rect in pin["rects"] for y in (rect[1], rect[3])]
            pins_low = max(pin_y) < master["height"] / 2
            facing = "south" if (component["orient"] == "N") == pins_low else "north"
            wanted = "south" if index % 2 == 0 else "north"
            if component["orient"] not in ("N", "FS") or facing != wanted:
                problems.append(f"{unit} is {component['orient']} with pins {facing}, wanted {wanted}")
            if index + 1 < len(units):
                below = boxes[units[index + 1]]
                gap = boxes[unit][1] - below[3]
                wanted_gap = channel if index % 2 == 0 else back_gap
                if abs(gap - wanted_gap) > row_height + 0.01:
                    problems.append(f"{gap:.2f} um below {unit}, wanted {wanted_gap:.0f}")
                if index % 2 == 0:
                    channel_boxes.append((side, (min(boxes[unit][0], below[0]), below[3] + halo,
                                                 max(boxes[unit][2], below[2]), boxes[unit][1] - halo)))
        strip_middle = (boxes[units[0]][3] + boxes[units[-1]][1]) / 2
        shift = number(settings, "strip_shift_north")
        if abs(strip_middle - centre_y - shift) > 2 * row_height:
            problems.append(f"middle {strip_middle - centre_y:+.1f} um off the core's, wanted {shift:+.1f}")
        report.result(f"{side} strip", not problems,
                      "; ".join(problems) or f"{len(units)} macros, pins facing their channels")

    # Keep-outs
    intruders = [name for name, c in cells.items()
                 if any(overlaps(cell_box(c), grow(box, halo - 0.001)) for box in boxes.values())]
    hard = [box for kind, box in design["blockages"] if kind == "hard"]

    def covers(outer, inner):
        return all(abs(a - b) < 0.01 or (a < b) == (index < 2) for index, (a, b) in enumerate(zip(outer, inner)))

    unguarded = [unit for unit, box in boxes.items()
                 if not any(covers(blockage, clipped(grow(box, halo), core)) for blockage in hard)]
    report.result("keep-outs", not intruders and not unguarded,
                  f"{len(intruders)} cells within {halo:.0f} um of a macro"
                  + (f", such as {intruders[0]}" if intruders else "")
                  + (f"; no blockage over {', '.join(unguarded)}" if unguarded else ""))

    # Densities, for the report
    strip_boxes = [box for box in boxes.values()]
    west_inner = max((boxes[u][2] for u in strips["west"] if u in boxes), default=core[0])
    east_inner = min((boxes[u][0] for u in strips["east"] if u in boxes), default=core[2])
    strip_north = max((box[3] for box in strip_boxes), default=core[3]) + halo
    strip_south = min((box[1] for box in strip_boxes), default=core[1]) - halo
    if rows:
        regions = {}
        walls = row_walls(strip_boxes, halo)
        edges = [core[3]] + [edge for wall in walls for edge in wall] + [core[1]]
        for index in range(len(walls) + 1):
            regions[f"band {index + 1}"] = (core[0] + pass_column, edges[2 * index + 1],
                                             core[2] - pass_column, edges[2 * index])
        for index, (high, low) in enumerate(walls):
            inside = [box for box in strip_boxes if low < (box[1] + box[3]) / 2 < high]
            gap_west = max((box[2] for box in inside if box[2] < (core[0] + core[2]) / 2), default=west_inner)
            gap_east = min((box[0] for box in inside if box[0] > (core[0] + core[2]) / 2), default=east_inner)
            regions[f"centre gap {index + 1}"] = (gap_west, low, gap_east, high)
        regions["west pass-through column"] = (core[0], core[1], core[0] + pass_column, core[3])
        regions["east pass-through column"] = (core[2] - pass_column, core[1], core[2], core[3])
    else:
        regions = {"centre column": (west_inner + halo, core[1], east_inner - halo, core[3])}
        for side, low, high in (("west", core[0], west_inner + halo), ("east", east_inner - halo, core[2])):
            regions[f"north of the {side} strip"] = (low, strip_north, high, core[3])
            regions[f"south of the {side} strip"] = (low, core[1], high, strip_south)
        for index, (side, box) in enumerate(channel_boxes):
            regions[f"{side} channel {index % 3}"] = box
        regions["west pass-through column"] = (core[0], strip_south, core[0] + pass_column, strip_north)
        regions["east pass-through column"] = (core[2] - pass_column, strip_south, core[2], strip_north)
    for region, box in regions.items():
        used = sum(area(clipped(cell_box(c), box)) for c in cells.values())
        free = area(box) - sum(area(clipped(grow(s, halo), box)) for s in strip_boxes)
        report.note(f"{region}: {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, "
                    f"cell density {100.0 * used / free if free > 0 else 0.0:.1f}%")

    # Pins
    tolerance = 0.01

    def pin_edge(shape_box):
        if abs(shape_box[3] - die[3]) < tolerance:
            return "north"
        if abs(shape_box[1] - die[1]) < tolerance:
            return "south"
        if abs(shape_box[0] - die[0]) < tolerance:
            return "west"
        if abs(shape_box[2] - die[2]) < tolerance:
            return "east"
        return "inside"

    wrong_edge, wrong_layer, unknown, unplaced = [], [], [], []
    signal_ports = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in edges_expected:
            unknown.append(name)
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{name} on {layer}")
            edge = pin_edge(box)
            if edge != edges_expected[base]:
                wrong_edge.append(f"{name} {edge}, wanted {edges_expected[base]}")
    missing = sorted(set(edges_expected) - {re.sub(r"\[\d+\]$", "", name) for name in signal_ports})
    report.result("pin edges", not (wrong_edge or unknown or unplaced or missing),
                  f"{len(signal_ports)} signal pins" + "".join(
                      f"; {label}: {', '.join(items[:4])}{' ...' if len(items) > 4 else ''}"
                      for label, items in (("wrong edge", wrong_edge), ("not in the interface", unknown),
                                           ("unplaced", unplaced), ("no pin", missing)) if items))
    report.result("pin layers", not wrong_layer,
                  f"signal pins on {', '.join(sorted(SIGNAL_LAYERS))}"
                  + (f"; {', '.join(wrong_layer[:4])}" if wrong_layer else ""))

    # Bus bits in order along their edge, and the pass-through bus straight
    # across, bit n at the same height on both edges
    def pin_centre(name):
        _, box = signal_ports[name]["shapes"][0]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    buses = defaultdict(dict)
    for name, pin in signal_ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and pin["shapes"]:
            buses[match.group(1)][int(match.group(2))] = name
    disorder = []
    for bus, members in sorted(buses.items()):
        axis = 0 if edges_expected.get(bus) in ("north", "south") else 1
        positions = [pin_centre(members[bit])[axis] for bit in sorted(members)]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            rising = steps[0] > 0
            bit = sorted(members)[next(index for index, step in enumerate(steps) if (step > 0) != rising) + 1]
            disorder.append(f"{bus}[{bit}]")
    report.result("bus order", not disorder,
                  f"{len(buses)} buses in bit order along their edges" if not disorder
                  else f"out of order from {', '.join(disorder[:6])}{' ...' if len(disorder) > 6 else ''}")
    pairs = [("pt_in_valid", "pt_out_valid")] + [
        (f"pt_in_data[{bit}]", f"pt_out_data[{bit}]") for bit in sorted(buses.get("pt_in_data", {}))]
    uneven = [f"{a} at {pin_centre(a)[1]:.2f}, {b} at {pin_centre(b)[1]:.2f}" for a, b in pairs
              if a not in signal_ports or b not in signal_ports or not signal_ports[b]["shapes"]
              or abs(pin_centre(a)[1] - pin_centre(b)[1]) > tolerance]
    if len(pairs) < 273:
        uneven.insert(0, f"{len(pairs)} bus pairs, wanted 273")
    heights = sorted(pin_centre(a)[1] for a, _ in pairs if a in signal_ports and signal_ports[a]["shapes"])
    report.result("pass-through heights", not uneven,
                  f"{len(pairs)} pairs level, y {heights[0]:.2f} to {heights[-1]:.2f} um" if not uneven
                  else f"{len(uneven)} pairs not level: {'; '.join(uneven[:3])}")

    # Signal wires, once routed
    layers = design["routed_layers"]
    stray = {layer: count for layer, count in layers.items() if layer not in SIGNAL_LAYERS}
    report.result("signal layers", not stray,
                  f"wires on {', '.join(sorted(layers))}" if layers else "no signal wires yet"
                  + (f"; outside Metal1 to Metal5: {stray}" if stray else ""))

    # Supply pins
    found = defaultdict(list)
    problems = []
    for name, pin in design["pins"].items():
        if not pin["special"]:
            continue
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                problems.append(f"{name} on {layer}")
            found[pin_edge(box)].append(((box[0] + box[2]) / 2, pin["net"]))
    for edge, wanted in SUPPLY_PINS.items():
        order = [net for _, net in sorted(found.get(edge, []))]
        if order != wanted:
            problems.append(f"{edge} edge has {' '.join(order) or 'none'}, wanted {' '.join(wanted)}")
    for edge in set(found) - set(SUPPLY_PINS):
        problems.append(f"{len(found[edge])} supply pins on the {edge}")
    report.result("supply pins", not problems,
                  "; ".join(problems) or f"5 VDD and 5 VSS on {SUPPLY_LAYER}, alternating")

    check_scan(report, design, lef, cells, scan_settings, core, pass_column)
    return report


def pair_insets(settings_path):
    """West and east insets of the pairs of rows that pair_insets lists."""
    try:
        text = read_braced(settings_path, "pair_insets")
    except CheckError:
        return {}
    insets = {}
    for pair, west, east in re.findall(r"(\d+)\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", text):
        insets[int(pair)] = (float(west), float(east))
    return insets


def check_rows(report, settings, settings_path, macro_rows, boxes, macros, unit_of, lef, core, row_height):
    """Rows north to south, west and east macros of each pair aligned on the
    centre gap, even rows facing north and odd rows south, pairs back to back."""
    inset = number(settings, "macro_inset")
    back_gap = number(settings, "back_gap")
    own_insets = pair_insets(settings_path)
    problems = []
    placed = [row for row in macro_rows if all(unit in boxes for unit in row)]
    if len(placed) != len(macro_rows):
        problems.append(f"{len(macro_rows) - len(placed)} rows with a missing macro")
    west_inner = [boxes[row[0]][2] for row in placed]
    east_inner = [boxes[row[1]][0] for row in placed]
    for pair in range(0, len(placed) - 1, 2):
        for side, inner in (("west", west_inner), ("east", east_inner)):
            if abs(inner[pair] - inner[pair + 1]) > 0.5:
                problems.append(f"{side} inner edges of pair {pair // 2} not aligned")
    for side, inner in (("west", west_inner), ("east", east_inner)):
        edges = [inner[index] for index in range(len(placed)) if index // 2 not in own_insets]
        if edges and max(edges) - min(edges) > 0.5:
            problems.append(f"{side} inner edges not aligned")
    gaps = [east - west for west, east in zip(west_inner, east_inner)]
    if gaps and min(gaps) <= 0:
        problems.append("no centre gap")
    for index, row in enumerate(placed):
        west, east = boxes[row[0]], boxes[row[1]]
        west_inset, east_inset = own_insets.get(index // 2, (inset, inset))
        if west[0] < core[0] + west_inset - 0.5 or east[2] > core[2] - east_inset + 0.5:
            problems.append(f"row {index} closer than {min(west_inset, east_inset):.0f} um to the core's edge")
        wanted = "north" if index % 2 == 0 else "south"
        for unit in row:
            component = macros[unit_of[unit]]
            master = lef[component["master"]]
            pin_y = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL"
                     for rect in pin["rects"] for y in (rect[1], rect[3])]
            pins_low = max(pin_y) < master["height"] / 2
            facing = "south" if (component["orient"] == "N") == pins_low else "north"
            if component["orient"] not in ("N", "FS") or facing != wanted:
                problems.append(f"{unit} is {component['orient']} with pins {facing}, wanted {wanted}")
        if index + 1 < len(placed):
            below = placed[index + 1]
            gap = min(west[1], east[1]) - max(boxes[below[0]][3], boxes[below[1]][3])
            if gap <= 0:
                problems.append(f"row {index + 1} not south of row {index}")
            elif index % 2 == 0 and abs(gap - back_gap) > row_height + 0.01:
                problems.append(f"{gap:.2f} um between rows {index} and {index + 1}, wanted {back_gap:.0f}")
    widths = ", ".join(f"{gaps[index]:.2f}" for index in range(0, len(gaps), 2))
    report.result("macro rows", not problems,
                  "; ".join(problems) or f"{len(placed)} rows of two, pairs back to back, "
                  f"centre gaps {widths} um north to south")


def check_scan(report, design, lef, cells, scan_settings, core, pass_column):
    nets = design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    net_port = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                net_port[net] = pin
                continue
            pin_net[(inst, pin)] = net
            master = lef[cells[inst]["master"]] if inst in cells else None
            direction = master["pins"][pin]["direction"] if master and pin in master["pins"] else "INPUT"
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return lef[cells[inst]["master"]] if inst in cells else None

    def follow_back(net, through_gates=False):
        """Port or (inst, pin) at the source of a net, through buffers."""
        for _ in range(64):
            if net in driver:
                inst, pin = driver[net]
                master = master_of(inst)
                if master and is_buffer(master):
                    net = pin_net.get((inst, signal_pins(master, "INPUT")[0]))
                elif master and through_gates and "GCLK" in master["pins"]:
                    net = pin_net.get((inst, "CLK"))
                else:
                    return driver[net]
            else:
                return ("PIN", net_port[net]) if net in net_port else None
            if net is None:
                return None
        return None

    def follow_forward(net):
        """Loads of a net, through buffers."""
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            for inst, pin in loads.get(current, []):
                master = master_of(inst)
                if master and is_buffer(master):
                    out = pin_net.get((inst, signal_pins(master, "OUTPUT")[0]))
                    if out:
                        queue.append(out)
                else:
                    found.append((inst, pin))
        return found

    flops = {name for name, c in cells.items() if is_flop(lef[c["master"]])}
    plain = sorted(name for name in flops if "SCD" not in lef[cells[name]["master"]]["pins"])
    report.result("scan flops", not plain,
                  f"{len(flops)} flops, {len(plain)} without a scan input"
                  + (f", such as {plain[0]}" if plain else ""))

    # Spare flops wait outside the chains with their clock on a tie cell
    def tied(net):
        source = driver.get(net)
        master = master_of(source[0]) if source else None
        return bool(master) and not signal_pins(master, "INPUT") and not is_flop(master)

    held = {flop for flop in flops if pin_net.get((flop, "CLK")) and tied(pin_net[(flop, "CLK")])}
    flops -= held
    if held:
        report.note(f"{len(held)} spare flops on a tied clock are left out of the chains and scan_en")

    domain = {}
    for flop in flops:
        source = follow_back(pin_net.get((flop, "CLK")), through_gates=True) \
            if pin_net.get((flop, "CLK")) else None
        domain[flop] = source[1] if source and source[0] == "PIN" else "unknown"

    def first_stage(flop):
        source = follow_back(pin_net.get((flop, "D"))) if pin_net.get((flop, "D")) else None
        if not source or source[0] == "PIN":
            return False
        master = master_of(source[0])
        if master and not signal_pins(master, "INPUT"):
            return True
        return source[0] in domain and domain[source[0]] != domain[flop]

    chains = scan_settings.get("scan_chains", [])
    seen = defaultdict(int)
    problems = []
    lengths = []
    for index, clock in enumerate(chains):
        chain = []
        net = port_net.get(f"scan_in[{index}]")
        while net is not None and len(chain) <= len(flops):
            nexts = [(inst, pin) for inst, pin in follow_forward(net) if pin == "SCD"]
            if len(nexts) != 1:
                if len(nexts) > 1:
                    problems.append(f"chain {index} forks after {chain[-1] if chain else 'its input'}")
                break
            flop = nexts[0][0]
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        out = port_net.get(f"scan_out[{index}]")
        source = follow_back(out) if out else None
        if not chain or source is None or source[0] != chain[-1]:
            problems.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        clocks = {domain[flop] for flop in chain}
        if chain and clocks != {clock}:
            problems.append(f"chain {index} on {', '.join(sorted(clocks))}, wanted {clock}")
        if chain and first_stage(chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        for flop in chain:
            seen[flop] += 1
        lengths.append(len(chain))
    unchained = sorted(flop for flop in flops if seen[flop] == 0)
    repeated = sorted(flop for flop in flops if seen[flop] > 1)
    if unchained:
        problems.append(f"{len(unchained)} flops in no chain, such as {unchained[0]}")
    if repeated:
        problems.append(f"{len(repeated)} flops in two chains")
    core_lengths = [length for length, clock in zip(lengths, chains) if clock == CORE_CLOCK]
    if core_lengths and max(core_lengths) - min(core_lengths) > 2 + 0.01 * max(core_lengths):
        problems.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    if len(chains) != 8 or chains[7] != RING_CLOCK or set(chains[:7]) != {CORE_CLOCK}:
        problems.append(f"settings give chains {' '.join(chains)}")
    report.result("scan chains", not problems,
                  "; ".join(problems) or f"{len(chains)} chains of {' '.join(map(str, lengths))} flops, "
                  f"chain 7 on {RING_CLOCK} alone")

    enable_net = port_net.get("scan_en")
    reached = {inst for inst, pin in follow_forward(enable_net) if pin == "SCE"} if enable_net else set()
    scan_flops = {flop for flop in flops if "SCE" in lef[cells[flop]["master"]]["pins"]}
    missed = sorted(scan_flops - reached)
    report.result("scan enable", not missed,
                  f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} scan enables"
                  + (f", not {missed[0]}" if missed else ""))

    # Pass-through stages in their columns
    stray = []
    for side, prefix in (("west", "pt_in_"), ("east", "pt_out_")):
        x_low, x_high = (core[0], core[0] + pass_column) if side == "west" \
            else (core[2] - pass_column, core[2])
        for port, net in port_net.items():
            if not port.startswith(prefix):
                continue
            if side == "west":
                ends = [inst for inst, _ in follow_forward(net) if inst in flops]
            else:
                source = follow_back(net)
                ends = [source[0]] if source and source[0] in flops else []
            for inst in ends:
                x = cells[inst]["place"][0]
                if not x_low - 0.01 <= x <= x_high:
                    stray.append(f"{inst} at x {x:.1f}")
    report.result("pass-through columns", not stray,
                  f"{len(stray)} bus flops outside their column" + (f", such as {stray[0]}" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="folder of the layout settings")
    parser.add_argument("--config", default="full",
                        help="memory configuration, whose own settings stand in a folder of its name under --flow")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("FAIL inputs: PDK_ROOT is not set, so the LEF views cannot be read")
        return 1
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    lef_paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", *sram_lefs(kit)]
    flow_dir = args.flow if args.config == "full" else args.flow / args.config
    try:
        report = check(args.def_file, flow_dir, args.interface, lef_paths, args.flow / "scan_settings.tcl")
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    print(f"{'passed' if report.failures == 0 else f'{report.failures} checks failed'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
