#!/usr/bin/env python3
"""Pin order along each edge of the routed block, for its neighbours."""

import argparse
import csv
import hashlib
import re
import sys
import textwrap
from pathlib import Path

EDGES = ("north", "east", "south", "west")

# Pin shapes turn with the orientation of their placement
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class PinError(Exception):
    pass


def placed_box(rect, place, orient):
    a, b, c, d = ORIENT[orient]
    xs, ys = [], []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        xs.append(place[0] + a * x + b * y)
        ys.append(place[1] + c * x + d * y)
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = int(units.group(1)) if units else 1000
    die = re.search(r"^DIEAREA((?:\s*" + POINT + r")+)\s*;", text, re.M)
    if not die:
        raise PinError("no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(POINT, die.group(1))]
    outline = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise PinError("no PINS section")
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)) or not statements:
        raise PinError(f"PINS declares {section.group(1)} pins and holds {len(statements)}")

    pins = []
    for statement in statements:
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not direction:
            raise PinError(f"pin {name} has no direction")
        supply = re.search(r"\+ USE (POWER|GROUND)", statement) is not None

        # One shape a port; a pin written without PORT is a single port
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            layer = re.search(r"\+ LAYER (\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+"
                              + POINT + r"\s*" + POINT, port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+" + POINT + r"\s*(\w+)", port)
            if not layer:
                raise PinError(f"pin {name} has a port without a rectangle")
            if not place:
                raise PinError(f"pin {name} is not placed")
            rect = [int(value) for value in layer.groups()[1:]]
            box = placed_box(rect, (int(place.group(1)), int(place.group(2))), place.group(3))
            pins.append({"pin": name, "direction": direction.group(1).lower(), "layer": layer.group(1),
                         "supply": supply, "box": box})
    return outline, scale, pins


def edge_of(pin, outline):
    box = pin["box"]
    touches = {"north": box[3] == outline[3], "south": box[1] == outline[1],
               "west": box[0] == outline[0], "east": box[2] == outline[2]}
    for edge in ("north", "south", "west", "east"):
        if touches[edge]:
            return edge
    raise PinError(f"pin {pin['pin']} does not reach the outline")


def order_pins(outline, scale, pins):
    """Pins by edge, west to east on north and south, south to north on west and east.

    Each pin gets its centre, its width along the edge and its depth into the block.
    """
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        box = pin["box"]
        pin["x"] = (box[0] + box[2]) / 2 / scale
        pin["y"] = (box[1] + box[3]) / 2 / scale
        edge = edge_of(pin, outline)
        across = (box[2] - box[0], box[3] - box[1])
        if edge in ("east", "west"):
            across = across[::-1]
        pin["width"], pin["depth"] = (size / scale for size in across)
        edges[edge].append(pin)
    for edge, members in edges.items():
        along = "x" if edge in ("north", "south") else "y"
        members.sort(key=lambda pin: (pin[along], pin["pin"]))
    return edges


def write_csv(path, edges):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["edge", "position", "pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um"])
        for edge in EDGES:
            for position, pin in enumerate(edges[edge], 1):
                writer.writerow([edge, position, pin["pin"], pin["direction"], pin["layer"],
                                 f"{pin['x']:.3f}", f"{pin['y']:.3f}", f"{pin['width']:.3f}", f"{pin['depth']:.3f}"])


# Compact table: consecutive bits of a bus on one layer share a row

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(members):
    grouped = []
    for pin in members:
        base, bit = split_bit(pin["pin"])
        key = (base, pin["layer"], pin["direction"])
        if bit is not None and grouped and grouped[-1]["key"] == key and grouped[-1]["bits"][0] is not None:
            grouped[-1]["bits"].append(bit)
            grouped[-1]["pins"].append(pin)
        else:
            grouped.append({"key": key, "bits": [bit], "pins": [pin]})
    return grouped


def run_label(run):
    """Name of a run, and the bit order where the bits are no plain range."""
    base, bits = run["key"][0], run["bits"]
    if bits[0] is None:
        return f"``{base}``", ""
    if len(bits) == 1:
        return f"``{base}[{bits[0]}]``", ""
    steps = {second - first for first, second in zip(bits, bits[1:])}
    if steps in ({1}, {-1}):
        return f"``{base}[{bits[0]}:{bits[-1]}]``", ""
    low, high = min(bits), max(bits)
    label = f"``{base}[{low}:{high}]``" if sorted(bits) == list(range(low, high + 1)) else f"``{base}``"
    order = ", ".join(str(bit) for bit in bits[:10])
    return label, f"The bits of {label} lie in the order {order} and so on."


def rst_table(edge, members):
    along = "x" if edge in ("north", "south") else "y"
    rows = [["Pins", "Count", "Direction", "Layer", f"{along} from (um)", f"{along} to (um)", "Width (um)"]]
    notes = []
    for run in runs(members):
        label, order = run_label(run)
        if order:
            notes.append(order)
        widths = sorted({round(pin["width"], 3) for pin in run["pins"]})
        width = f"{widths[0]:.2f}" if len(widths) == 1 else f"{widths[0]:.2f} to {widths[-1]:.2f}"
        rows.append([label, str(len(run["pins"])), run["key"][2], run["key"][1],
                     f"{run['pins'][0][along]:.2f}", f"{run['pins'][-1][along]:.2f}", width])

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [cell.rjust(width) if column in (1, 4, 5, 6) and index else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    for note in notes:
        lines += [""] + textwrap.wrap(note, 78)
    return lines


def across_note(edge, members):
    across = "y" if edge in ("north", "south") else "x"
    places = []
    for kind, supply in (("signal", False), ("supply", True)):
        values = {round(pin[across], 3) for pin in members if pin["supply"] == supply}
        if len(values) == 1:
            verb = "" if places else "are centred "
            places.append(f"the {kind} pins {verb}at {across} = {values.pop():g} um")
    if not places:
        return ""
    text = " and ".join(places)
    return f"{text[0].upper()}{text[1:]}."


def write_rst(path, def_path, digest, outline, scale, edges):
    width, height = (outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale
    pins = [pin for members in edges.values() for pin in members]
    signals = len({pin["pin"] for pin in pins if not pin["supply"]})
    supplies = sum(pin["supply"] for pin in pins)
    lines = [f".. Generated by scripts/pin_order.py from the final DEF {def_path}, sha256 {digest}.",
             ".. Run make pin-order-doc after a new layout instead of editing this file.",
             "",
             "Pin order",
             "=========",
             "",
             *textwrap.wrap(
                 f"The block is {width:g} um wide and {height:g} um high. Its {signals} signal pins and "
                 f"{supplies} supply pins lie on the edges, and each table below lists one edge's pins in "
                 "order, west to east on the north and south edges and south to north on the west and "
                 "east edges. Consecutive pins of one bus on one layer share a row, from the centre of the "
                 "first to the centre of the last, and the width is measured along the edge. The "
                 "hand-off's ``mvr_pins.csv`` gives every pin with its layer, centre, width and depth "
                 "into the block.", 78),
             ""]
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        note = across_note(edge, edges[edge])
        if note:
            lines += textwrap.wrap(note, 78) + [""]
        lines += rst_table(edge, edges[edge]) + [""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="final DEF")
    parser.add_argument("--csv", type=Path, help="one row a pin, in order along each edge")
    parser.add_argument("--rst", type=Path, help="compact table for the documents")
    args = parser.parse_args()
    if not (args.csv or args.rst):
        parser.error("give --csv, --rst or both")

    try:
        outline, scale, pins = read_pins(args.def_file)
        edges = order_pins(outline, scale, pins)
    except (OSError, PinError) as error:
        print(f"pin_order.py: {args.def_file}: {error}", file=sys.stderr)
        return 1
    if args.csv:
        write_csv(args.csv, edges)
    if args.rst:
        digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
        write_rst(args.rst, args.def_file, digest, outline, scale, edges)
    print(", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES) + " pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
