#!/usr/bin/env python3
"""IR drop and supply report of the routed block, from sign-off's static IR run."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

# The pins' currents must add up to the block's current within this share
CURRENT_TOLERANCE = 0.01


class ReportError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing input {path}")
    return path


# Supply pins of the DEF

def read_supply_pins(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReportError(f"{path}: no UNITS, DIEAREA or PINS")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    pins = []
    for statement in section.group(1).split(";"):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words or "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        net = words[words.index("NET") + 1]
        pending = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                start = words.index("(", index)
                x0, y0 = (int(value) for value in words[start + 1:start + 3])
                x1, y1 = (int(value) for value in words[start + 5:start + 7])
                pending.append((words[index + 1], x0, y0, x1, y1))
                index = start + 8
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = (int(value) for value in words[index + 2:index + 4])
                orient = words[index + 5]
                for layer, x0, y0, x1, y1 in pending:
                    corners = [turn(x0, y0, orient), turn(x1, y1, orient)]
                    box = (min(corners[0][0], corners[1][0]) + x, min(corners[0][1], corners[1][1]) + y,
                           max(corners[0][0], corners[1][0]) + x, max(corners[0][1], corners[1][1]) + y)
                    pins.append({"net": net, "layer": layer, "box": [value / units for value in box]})
                pending = []
                index += 6
            else:
                index += 1
        if pending:
            raise ReportError(f"{path}: supply pin {words[1]} has a shape without a place")
    if not pins:
        raise ReportError(f"{path}: no supply pins")
    return die, pins


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def edge(box, die):
    sides = [(box[1] - die[1], "south"), (die[3] - box[3], "north"),
             (box[0] - die[0], "west"), (die[2] - box[2], "east")]
    return min(sides)[1]


# Sign-off's IR run

def read_net(folder, net):
    log_path = need(os.path.join(folder, "ir", f"{net}.log"))
    with open(log_path) as file:
        log = file.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not supply:
        raise ReportError(f"{log_path}: no supply voltage")
    supply = float(supply.group(1))

    voltage_path = need(os.path.join(folder, "ir", f"{net}.voltage.csv"))
    worst = None
    with open(voltage_path) as file:
        for row in csv.DictReader(file):
            try:
                volts = float(row["Voltage"])
                drop = supply - volts if supply > 0 else volts
                place = (row["Instance"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{voltage_path}: cannot read {row}")
            if worst is None or drop > worst[0]:
                worst = (drop, place)
    if worst is None:
        raise ReportError(f"{voltage_path}: no node")
    return {"supply": supply, "drop": worst[0], "place": worst[1]}


def pin_currents(folder, net, boxes):
    """Current leaving each pin shape into the grid, from the segments that cross its edge."""
    path = need(os.path.join(folder, "ir", f"{net}.current.csv"))
    currents = [0.0] * len(boxes)

    def inside(layer, x, y):
        for number, (pin_layer, box) in enumerate(boxes):
            if layer == pin_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return number
        return None

    with open(path) as file:
        reader = csv.reader(file)
        next(reader, None)
        for row in reader:
            try:
                first = inside(row[0], float(row[1]), float(row[2]))
                second = inside(row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}: cannot read {row}")
            if first != second:
                for number in (first, second):
                    if number is not None:
                        currents[number] += amperes
    return currents


def read_density(path):
    with open(need(path)) as file:
        rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
    if not rows:
        raise ReportError(f"{path}: no rows")
    return rows


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, with report.json and ir/")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--current-density", required=True, help="the current density check's CSV")
    parser.add_argument("--load-factor", type=float, required=True,
                        help="multiple of full-load power that the rail limit applies to")
    parser.add_argument("--rail-limit-pct", type=float, required=True,
                        help="static drop allowed on each rail at that load, in percent of the supply")
    parser.add_argument("--top", default="mvr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = report(args)
    except (ReportError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"IR report: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"IR report written to {args.out}")
    return 0


def report(args):
    report_path = need(os.path.join(args.signoff, "report.json"))
    layout_hash = file_hash(need(args.def_file))
    with open(report_path) as file:
        signoff = json.load(file)
    if layout_hash not in signoff.get("inputs", {}).values():
        raise ReportError(f"{report_path} was made from another layout than {args.def_file}")
    ir_check = signoff.get("checks", {}).get("ir")
    power_mw = signoff.get("figures", {}).get("power_mw")
    if ir_check is None or power_mw is None:
        raise ReportError(f"{report_path} has no ir check or no figure power_mw")

    die, pins = read_supply_pins(args.def_file)
    nets = sorted({pin["net"] for pin in pins}, key=lambda net: (net != "VDD", net))
    rails = {net: read_net(args.signoff, net) for net in nets}
    supply = max(rail["supply"] for rail in rails.values())
    if supply <= 0:
        raise ReportError("no supply net above 0 V")
    block_ma = power_mw / supply
    limit_mv = args.rail_limit_pct / 100 * supply * 1e3
    factor = args.load_factor

    lines = [f"IR drop and supply report of the {args.top} block",
             f"Made by scripts/ir_report.py from {os.path.join(args.signoff, 'ir')}, {report_path},",
             f"{args.current_density} and {args.def_file}",
             "",
             f"Layout {args.def_file} (sha256 {layout_hash}).",
             f"Sign-off ran its static IR analysis at its full-load power of {power_mw:.3f} mW, which is",
             f"{block_ma:.2f} mA at {supply:.2f} V. The rail limit holds at {factor:g} times full-load power,",
             "and static drop scales with current."]
    lines += [f"Sign-off's note: {note}." for note in ir_check.get("notes", [])]
    lines += [""]

    # Supply pins and their currents
    lines += ["Supply pins", ""]
    rows = []
    for net in nets:
        net_pins = [pin for pin in pins if pin["net"] == net]
        currents = pin_currents(args.signoff, net, [(pin["layer"], pin["box"]) for pin in net_pins])
        total = sum(currents) * 1e3
        if abs(total - block_ma) > CURRENT_TOLERANCE * block_ma:
            raise ReportError(f"the {net} pins carry {total:.3f} mA, the block draws {block_ma:.3f} mA")
        for number, (pin, amperes) in enumerate(zip(net_pins, currents), 1):
            box = pin["box"]
            rows.append([net, number, pin["layer"], edge(box, die),
                         f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})",
                         f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}",
                         f"{amperes * 1e3:.2f}", f"{amperes * 1e3 * factor:.2f}"])
        rows.append([net, "all", "", "", "", "", f"{total:.2f}", f"{total * factor:.2f}"])
    lines += table(["net", "pin", "layer", "edge", "shape, um", "size, um", "mA at full load",
                    f"mA at {factor:g}x"], rows)
    lines += ["",
              "A pin's current is the sum over the grid segments that leave its shape.",
              ""]

    # Static drop and the chip's share
    lines += ["Static drop", ""]
    rows = []
    for net in nets:
        rail = rails[net]
        drop_mv = rail["drop"] * 1e3
        scaled_mv = drop_mv * factor
        instance, x, y = rail["place"]
        rows.append([net, f"{rail['supply']:.2f} V", f"{drop_mv:.2f} mV", f"{100 * drop_mv / (supply * 1e3):.3f}%",
                     f"{instance} ({x:.2f}, {y:.2f})", f"{scaled_mv:.2f} mV",
                     f"{limit_mv:.1f} mV", f"{limit_mv - scaled_mv:.2f} mV",
                     f"{100 * (limit_mv - scaled_mv) / (supply * 1e3):.2f}%"])
    lines += table(["net", "level", "drop at full load", "of supply", "worst node (instance, um)",
                    f"drop at {factor:g}x", f"limit ({args.rail_limit_pct:g}%)", "left for the chip",
                    "of supply"], rows)
    lines += ["",
              "The drops add: the chip's grid, from its supply to these pins, may drop no more than",
              f"what is left on each rail at {factor:g} times full-load power.",
              ""]
    for item in ir_check.get("items", []):
        lines.append(f"Sign-off's item {item['name']}: {item['text']} ({item['status']}).")
    lines += [""]

    # Current density
    rows = read_density(args.current_density)
    lines += ["Current density of the grid", "",
              f"Each grid segment's current from sign-off's IR run, times {factor:g}, against the kit's",
              "DCCURRENTDENSITY in the technology LEF: per um of width on a metal layer, per cut on a",
              "via layer as the kit's process specification defines it. The process specification",
              "gives these limits for 11 years at 105 C and gives none for 125 C, so the check uses",
              "the 105 C figures and the margin at 125 C is not known.",
              "Widths are those of the DEF's supply wires, of the via definitions' metal and of the",
              "macros' pin shapes. A segment between the supply pins of neighbouring cells is taken",
              "at the layer's minimum width, and each via resistor's current is taken through a",
              "single cut, which overstates the current per cut of a via array.",
              ""]
    table_rows = []
    for row in rows:
        unit = "mA/um" if row["kind"] == "wire" else "mA/cut"
        measure = f"{float(row['worst_width_um']):.2f} um" if row["kind"] == "wire" else "1 cut"
        table_rows.append([row["net"], row["layer"], row["segments"], f"{float(row['limit']):g} {unit}",
                           f"{float(row['worst_current_ma']):.4f}", measure,
                           f"{float(row['worst_density_scaled']):.4f} {unit}", f"{row['worst_use_pct']}%",
                           f"({row['x_um']}, {row['y_um']})", row["over_limit"]])
    lines += table(["net", "layer", "segments", "limit", "worst mA", "over", f"at {factor:g}x", "of limit",
                    "place, um", "over limit"], table_rows)
    over = sum(int(row["over_limit"]) for row in rows)
    lines += ["", f"{over} segments over their limit.", ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
