#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF: counts, ties and reach."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SPARE = re.compile(r"spare_c(\d\d)_(\d+)$")
SPARE_TIE = re.compile(r"spare_c(\d\d)_tie_(\d+)$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LISTED = 20


class InputError(Exception):
    pass


# Settings

def read_cluster_cells(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"settings: {error}")
    found = re.findall(r'^\s*set\s+spare_cluster_cells\s+(?:\{([^{}]*)\}|"([^"]*)")', text, re.M)
    if not found:
        raise InputError(f"{path}: no `set spare_cluster_cells {{...}}` line")
    braced, quoted = found[-1]
    words = (braced or quoted).split()
    if not words or len(words) % 2:
        raise InputError(f"{path}: spare_cluster_cells is not a list of master and count pairs")
    cells = {}
    for master, count in zip(words[::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            raise InputError(f"{path}: count '{count}' of {master} is not a positive whole number")
        cells[master] = cells.get(master, 0) + int(count)
    return cells


# Change list

def tcl_words(text):
    """Words of one command: braces keep their text as written, so names keep
    the DEF's escapes."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 0
            end = index
            while end < len(text):
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            if depth:
                raise ValueError("unclosed brace")
            if end < len(text) and not text[end].isspace():
                raise ValueError("text after a closing brace")
            words.append(text[index + 1:end - 1])
            index = end
        elif char == '"':
            end = text.find('"', index + 1)
            while end > 0 and text[end - 1] == "\\":
                end = text.find('"', end + 1)
            if end < 0:
                raise ValueError("unclosed quote")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(text[index:end])
            index = end
    return words


def read_changes(path):
    """The use_gate and use_flop commands of a change list, with their lines."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"changes: {error}")
    used = []
    command = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not command:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        command += line + "\n"
        depth = command.count("{") - command.count("\\{") - command.count("}") + command.count("\\}")
        if depth > 0 or line.endswith("\\"):
            continue
        text = command.replace("\\\n", " ")
        command = ""
        if not text.lstrip().startswith("use_"):
            continue
        try:
            words = tcl_words(text)
        except ValueError as error:
            raise InputError(f"{path}:{start}: cannot read {text.split()[0]} line ({error})")
        if words[0] == "use_gate" and len(words) == 4 and len(words[3].split()) % 2 == 0:
            used.append({"spare": words[1], "register": None, "line": start})
        elif words[0] == "use_flop" and len(words) == 5 and len(words[3].split()) % 2 == 0:
            used.append({"spare": words[1], "register": words[2], "line": start})
        else:
            raise InputError(f"{path}:{start}: cannot read {words[0]} line: {' '.join(words)[:100]}")
    if command:
        raise InputError(f"{path}:{start}: braces not closed by the end of the file")
    return used


# LEF

def read_lef(path, masters):
    master = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"LEF: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                master = {"width": None, "height": None, "class": "", "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if master["width"] is None:
                        raise InputError(f"{path}: {name} has no SIZE")
                    master = None
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
            elif pin is not None:
                if key == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1].rstrip(";")
                elif key == "USE":
                    master["pins"][pin]["use"] = words[1].rstrip(";")
            elif key == "SIZE" and len(words) >= 4:
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif key == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(";").strip()


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] in ("SIGNAL", "CLOCK") and pin["direction"] == direction]


def sequential_kind(master):
    pins = master["pins"]
    if "GCLK" in pins:
        return "clock gate"
    if "CLK" in pins:
        return "flop"
    if "GATE" in pins or "GATE_N" in pins:
        return "latch"
    return None


# DEF

def read_def(path):
    design = {"scale": None, "components": {}, "ports": {}, "nets": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF: {error}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and len(words) >= 4:
                design["scale"] = float(words[3])
            elif key == "COMPONENTS":
                read_components(path, lines, int(words[1]), design)
            elif key == "PINS":
                read_ports(path, lines, design)
            elif key == "NETS":
                read_nets(path, lines, int(words[1]), design)
    if design["scale"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not design["components"]:
        raise InputError(f"{path}: no COMPONENTS section")
    if not design["nets"]:
        raise InputError(f"{path}: no NETS section")
    return design


def statements(path, lines, section):
    """Whole statements of a section, with the line each one starts on."""
    words = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("END ") and text.split()[1] == section and not words:
            return
        if not words:
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: cannot read {section} line: {text[:100]}")
            start = number
        words.extend(text.split())
        if text.endswith(";"):
            yield start, words
            words = []
    raise InputError(f"{path}: no END {section}")


def read_components(path, lines, declared, design):
    components = design["components"]
    scale = design["scale"] or 1000.0
    for number, words in statements(path, lines, "COMPONENTS"):
        if len(words) < 4 or words[3] not in ("+", ";"):
            raise InputError(f"{path}:{number}: cannot read component: {' '.join(words)[:100]}")
        place = None
        orient = None
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in PLACEMENTS:
                group = words[index + 2:index + 7]
                if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                    raise InputError(f"{path}:{number}: cannot read placement of {words[1]}")
                try:
                    place = (int(group[1]) / scale, int(group[2]) / scale)
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read placement of {words[1]}")
                orient = group[4]
        components[words[1]] = {"master": words[2], "place": place, "orient": orient}
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")


def read_ports(path, lines, design):
    for number, words in statements(path, lines, "PINS"):
        direction = "INOUT"
        for index in range(len(words) - 2):
            if words[index] == "+" and words[index + 1] == "DIRECTION":
                direction = words[index + 2]
        design["ports"][words[1]] = direction


def read_nets(path, lines, declared, design):
    """Connections alone: wiring is checked for its line form and skipped."""
    nets = design["nets"]
    connections = None
    in_wiring = False
    for number, line in lines:
        text = line.strip()
        if not text or text[0] == "#":
            continue
        if connections is None:
            if text.startswith("END NETS"):
                break
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: cannot read NETS line: {text[:100]}")
            words = text.split()
            connections = []
            nets[words[1]] = connections
            words = words[2:]
            in_wiring = False
        elif in_wiring:
            if not (text[0] in "+(" or text.startswith("NEW ")):
                raise InputError(f"{path}:{number}: cannot read NETS line: {text[:100]}")
            if text[-1] == ";":
                connections = None
            continue
        else:
            words = text.split()

        # Connections up to the first attribute
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    raise InputError(f"{path}:{number}: unclosed connection: {text[:100]}")
                if close - index < 3:
                    raise InputError(f"{path}:{number}: cannot read connection: {text[:100]}")
                connections.append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == "+":
                in_wiring = True
                break
            elif word == ";":
                break
            else:
                raise InputError(f"{path}:{number}: cannot read NETS line: {text[:100]}")
        if text[-1] == ";":
            connections = None
    else:
        raise InputError(f"{path}: no END NETS")
    if connections is not None:
        raise InputError(f"{path}: NETS ends inside a statement")
    if len(nets) != declared:
        raise InputError(f"{path}: NETS declares {declared}, {len(nets)} read")


# Geometry

def cell_box(component, master):
    x, y = component["place"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_strips(boxes):
    """Macros grouped into strips by overlapping x, west to east, each north to south."""
    strips = []
    for box in sorted(boxes):
        if strips and box[0] < strips[-1]["x1"]:
            strips[-1]["boxes"].append(box)
            strips[-1]["x1"] = max(strips[-1]["x1"], box[2])
        else:
            strips.append({"x0": box[0], "x1": box[2], "boxes": [box]})
    names = ["west", "east"] if len(strips) == 2 else [f"strip {index + 1}" for index in range(len(strips))]
    for strip, name in zip(strips, names):
        strip["name"] = name
        strip["boxes"].sort(key=lambda box: -box[3])
        strip["y0"] = min(box[1] for box in strip["boxes"])
        strip["y1"] = max(box[3] for box in strip["boxes"])
    return strips


def region_names(strips):
    if not strips:
        return ["core"]
    names = ["west pass-through column"]
    for index, strip in enumerate(strips):
        names += [f"{strip['name']} channel {number}" for number in range(1, len(strip["boxes"]))]
        names.append(f"{strip['name']} strip, beside a macro")
        if index + 1 < len(strips):
            names.append("centre column" if len(strips) == 2 else f"column {index + 1}")
    return names + ["east pass-through column", "north band", "south band"]


def region_of(x, y, strips):
    if not strips:
        return "core"
    if x < strips[0]["x0"]:
        return "west pass-through column"
    if x > strips[-1]["x1"]:
        return "east pass-through column"
    for index, strip in enumerate(strips):
        if x <= strip["x1"]:
            if x < strip["x0"]:
                return "centre column" if len(strips) == 2 else f"column {index}"
            if y >= strip["y1"]:
                return "north band"
            if y <= strip["y0"]:
                return "south band"
            boxes = strip["boxes"]
            for number, (upper, lower) in enumerate(zip(boxes, boxes[1:]), 1):
                if lower[3] <= y <= upper[1]:
                    return f"{strip['name']} channel {number}"
            return f"{strip['name']} strip, beside a macro"
    return "core"


# Report

class Report:
    def __init__(self):
        self.lines = []
        self.misses = []

    def result(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses.append(name)


def short(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def grouped(number, digits=0):
    return f"{number:,.{digits}f}"


def counted(number, noun, plural=None):
    return f"{grouped(number)} {noun if number == 1 else plural or noun + 's'}"


def such_as(items, count=3, separator="; "):
    return separator.join(items[:count]) + (" ..." if len(items) > count else "")


class Layout:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.nets = design["nets"]
        self.ports = design["ports"]
        self.masters = masters
        for name, component in self.components.items():
            if component["master"] not in masters:
                raise InputError(f"unknown master {component['master']} of {name}: in no LEF read")
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def master(self, name):
        return self.masters[self.components[name]["master"]]

    def area(self, name):
        master = self.master(name)
        return master["width"] * master["height"]

    def box(self, name):
        return cell_box(self.components[name], self.master(name))

    def centre(self, name):
        box = self.box(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, "INOUT") != "OUTPUT"
        if instance not in self.components:
            raise InputError(f"net connection to {instance} {pin}, which is not a component")
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise InputError(f"{self.components[instance]['master']} has no pin {pin} ({instance})")
        return pins[pin]["direction"] in ("OUTPUT", "INOUT")


def find_clusters(layout):
    spares = defaultdict(list)
    ties = defaultdict(list)
    stray = []
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            spares[match.group(1)].append(name)
            continue
        match = SPARE_TIE.match(name)
        if match:
            ties[match.group(1)].append(name)
            if component["master"] not in TIE_MASTERS:
                stray.append(f"{name} is a {component['master']}")
        elif name.startswith("spare_"):
            stray.append(f"{name} fits neither spare_cNN_<index> nor spare_cNN_tie_<index>")
    unplaced = [name for group in (spares, ties) for names in group.values() for name in names
                if layout.components[name]["place"] is None]
    if unplaced:
        raise InputError(f"{counted(len(unplaced), 'spare cell')} not placed, such as {unplaced[0]}")
    return spares, ties, stray


def cluster_table(layout, clusters, spares, ties, kinds, bounds):
    widths = [max(len(short(kind)), 3) for kind in kinds]
    print(f"{'cluster':<8} {'x um':>8} {'y um':>8} {'w um':>6} {'h um':>6}  "
          + " ".join(f"{short(kind):>{width}}" for kind, width in zip(kinds, widths))
          + f"  {'cells':>5} {'area um2':>9} {'ties':>4}")
    totals = Counter()
    for cluster in clusters:
        counts = Counter(layout.components[name]["master"] for name in spares[cluster])
        totals.update(counts)
        box = bounds.get(cluster, (float("nan"),) * 4)
        print(f"c{cluster:<7} {(box[0] + box[2]) / 2:8.1f} {(box[1] + box[3]) / 2:8.1f} "
              f"{box[2] - box[0]:6.1f} {box[3] - box[1]:6.1f}  "
              + " ".join(f"{counts[kind]:>{width}}" for kind, width in zip(kinds, widths))
              + f"  {len(spares[cluster]):>5} {sum(layout.area(name) for name in spares[cluster]):9.1f}"
              + f" {len(ties[cluster]):>4}")
    print(f"{'total':<8} {'':>8} {'':>8} {'':>6} {'':>6}  "
          + " ".join(f"{totals[kind]:>{width}}" for kind, width in zip(kinds, widths))
          + f"  {sum(totals.values()):>5} "
          + f"{sum(layout.area(name) for names in spares.values() for name in names):9.1f} "
          + f"{sum(len(names) for names in ties.values()):>4}")


def used_spares(layout, changes, path, clusters):
    """Spares of the change list by their names in the DEF: a used flop goes by
    its register's name where the change gave it that name, else by its own."""
    used = []
    seen = set()
    for change in changes:
        spare = change["spare"]
        register = change["register"]
        line = f"{path}:{change['line']}"
        match = SPARE.match(spare)
        if not match:
            raise InputError(f"{line}: {spare} is not a spare's name (spare_cNN_<index>)")
        if spare in seen:
            raise InputError(f"{line}: {spare} is used twice")
        seen.add(spare)
        if match.group(1) not in clusters:
            raise InputError(f"{line}: {spare} names cluster c{match.group(1)}, which is not in the DEF")
        if register is None and spare not in layout.components:
            raise InputError(f"{line}: spare {spare} is not in the DEF")
        renamed = register is not None and register in layout.components
        if register is not None and not renamed and spare not in layout.components:
            raise InputError(f"{line}: neither register {register} nor {spare}, which it is made from, is in the DEF")
        name = register if renamed else spare
        if layout.components[name]["place"] is None:
            raise InputError(f"{line}: {name} is not placed")
        used.append({"spare": spare, "name": name, "cluster": match.group(1), "flop": register is not None,
                     "renamed": renamed})
    return used


def used_table(layout, clusters, spares, used_names, kinds, source):
    widths = [max(len(short(kind)), 3) for kind in kinds]

    def row(label, names):
        counts = Counter(layout.components[name]["master"] for name in names)
        print(f"{label:<8} " + " ".join(f"{counts[kind]:>{width}}" for kind, width in zip(kinds, widths))
              + f"  {len(names):>5} {sum(layout.area(name) for name in names):9.1f}")

    print(f"used spares of {source}, by cluster")
    print(f"{'cluster':<8} " + " ".join(f"{short(kind):>{width}}" for kind, width in zip(kinds, widths))
          + f"  {'cells':>5} {'area um2':>9}")
    for cluster in clusters:
        names = [name for name in spares[cluster] if name in used_names]
        if names:
            row(f"c{cluster}", names)
    all_names = [name for cluster in clusters for name in spares[cluster]]
    row("used", [name for name in all_names if name in used_names])
    row("free", [name for name in all_names if name not in used_names])


def check_used(layout, used, named_bounds, flop_masters, checks):
    problems = []
    for entry in used:
        name = entry["name"]
        master = layout.master(name)
        if not entry["flop"]:
            for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
                net = layout.pin_net.get((name, pin))
                if net is None or len(layout.nets[net]) < 2:
                    problems.append(f"{name}/{pin} {'unconnected' if net is None else 'alone on ' + net}")
            continue
        if layout.components[name]["master"] not in flop_masters:
            problems.append(f"{name} ({entry['spare']}) is a {layout.components[name]['master']}, "
                            f"not a spare flop ({', '.join(short(kind) for kind in flop_masters)})")
        if not entry["renamed"]:
            # A flop that keeps its spare name stays where it was placed;
            # in use, its output drives a net and its clock is off the tie
            net = layout.pin_net.get((name, "Q"))
            if net is None or len(layout.nets[net]) < 2:
                problems.append(f"{name}/Q {'unconnected' if net is None else 'alone on ' + net}")
            clock = layout.pin_net.get((name, "CLK"))
            sources = [layout.components[instance]["master"] for instance, pin in layout.nets.get(clock, [])
                       if instance != "PIN" and layout.drives(instance, pin)]
            if clock is None or not sources or sources[0] in TIE_MASTERS:
                problems.append(f"{name}/CLK {'unconnected' if clock is None else 'on a tie, ' + clock}")
            continue
        if entry["spare"] in layout.components:
            problems.append(f"{entry['spare']} keeps its spare name beside {name}")

        # Measured against the box of the cells that keep their spare names,
        # ties included, so that the flop cannot stretch the box itself. A
        # used flop can have a row of its own, so touching the box is enough.
        box = named_bounds[entry["cluster"]]
        cell = layout.box(name)
        gap = max(box[0] - cell[2], cell[0] - box[2], 0) + max(box[1] - cell[3], cell[1] - box[3], 0)
        if gap > 1e-6:
            problems.append(f"{name} ({entry['spare']}) at ({cell[0]:.1f}, {cell[1]:.1f}) is "
                            f"{gap:.1f} um outside c{entry['cluster']}")
    gates = sum(1 for entry in used if not entry["flop"])
    flops = len(used) - gates
    checks.result("used", not problems,
                  f"{counted(len(problems), 'problem')} in {counted(len(used), 'used spare')}: {such_as(problems)}"
                  if problems else
                  f"{counted(len(used), 'used spare')}: {counted(gates, 'gate')}, each output on a net, and "
                  f"{counted(flops, 'flop')}, each a spare kind within or against its cluster's spare cells")


def write_markers(path, layout, used, bounds, margin):
    """Used spares as a marker report: a wide frame per cluster and each cell."""
    try:
        handle = open(path, "w")
    except OSError as error:
        raise InputError(f"markers: {error}")

    def marker(kind, box):
        handle.write(f"violation type: {kind}\n\tsrcs: \n"
                     f"\tbbox = ( {box[0]:.3f}, {box[1]:.3f} ) - ( {box[2]:.3f}, {box[3]:.3f} ) on Layer Metal1\n")

    with handle:
        counts = Counter(entry["cluster"] for entry in used)
        for cluster in sorted(counts):
            box = bounds[cluster]
            marker(f"spare cluster c{cluster}, {counts[cluster]} used",
                   (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        for entry in used:
            marker(f"used spare {entry['name']}", layout.box(entry["name"]))


def check_connections(layout, spare_names, checks, noun="spare"):
    floating = []
    untied = defaultdict(list)
    connected = []
    inputs = outputs = 0
    for name in spare_names:
        master = layout.master(name)
        for pin in signal_pins(master, "INPUT"):
            inputs += 1
            net = layout.pin_net.get((name, pin))
            if net is None:
                floating.append(f"{name}/{pin}")
                continue
            sources = [(instance, source) for instance, source in layout.nets[net]
                       if layout.drives(instance, source)]
            if len(sources) != 1 or sources[0][0] == "PIN" \
                    or layout.components[sources[0][0]]["master"] not in TIE_MASTERS:
                untied[net].append(f"{name}/{pin}")
        for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
            outputs += 1
            net = layout.pin_net.get((name, pin))
            # A net of the output alone is as good as none
            if net is not None and len(layout.nets[net]) > 1:
                connected.append(f"{name}/{pin} on {net} with {counted(len(layout.nets[net]) - 1, 'more pin')}")

    def sources(net):
        found = [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                 for instance, pin in layout.nets[net] if layout.drives(instance, pin)]
        return ", ".join(found) or "nothing"

    problems = []
    if floating:
        problems.append(f"{len(floating)} unconnected, such as {such_as(floating, separator=', ')}")
    if untied:
        problems.append(f"{sum(len(pins) for pins in untied.values())} on {counted(len(untied), 'net')} "
                        "not driven by one tie cell alone: "
                        + such_as([f"{net} ({pins[0]}{' and more' if len(pins) > 1 else ''}) driven by {sources(net)}"
                                   for net, pins in untied.items()]))
    checks.result("inputs", not problems,
                  "; ".join(problems) or f"{counted(inputs, noun + ' input')}, each on a net of one tie cell")
    checks.result("outputs", not connected,
                  f"{counted(outputs, noun + ' output')}, all unconnected" if not connected else
                  f"{len(connected)} connected, such as {such_as(connected)}")


def nearest_centre(points, centres, cluster_list):
    if not cluster_list:
        return np.zeros(len(points), dtype=int), np.full(len(points), np.inf)
    targets = np.array([centres[cluster] for cluster in cluster_list])
    spans = np.abs(points[:, None, 0] - targets[None, :, 0]) + np.abs(points[:, None, 1] - targets[None, :, 1])
    nearest = spans.argmin(axis=1)
    return nearest, spans[np.arange(len(points)), nearest]


def check_reach(layout, spare_set, centres, limit, checks, free_flop_clusters=None):
    registers = []
    for name, component in layout.components.items():
        kind = sequential_kind(layout.masters[component["master"]])
        if kind is None or name in spare_set:
            continue
        if component["place"] is None:
            raise InputError(f"{name} is not placed")
        registers.append((name, kind))
    points = np.array([layout.centre(name) for name, _ in registers]).reshape(-1, 2)
    cluster_list = sorted(centres)
    nearest, distance = nearest_centre(points, centres, cluster_list)
    over = distance > limit
    kinds = Counter(kind for _, kind in registers)
    print(f"reach: {counted(kinds['flop'], 'flop')}, {counted(kinds['latch'], 'latch', 'latches')} and "
          f"{counted(kinds['clock gate'], 'clock gate')}, Manhattan from cell centre to the nearest cluster centre")

    # Regions from the macro strips
    macro_boxes = [cell_box(component, layout.masters[component["master"]])
                   for component in layout.components.values()
                   if layout.masters[component["master"]]["class"].startswith("BLOCK") and component["place"]]
    strips = macro_strips(macro_boxes)
    regions = [region_of(x, y, strips) for x, y in points]
    print(f"regions from {counted(len(macro_boxes), 'macro')} in {counted(len(strips), 'strip')}"
          + "".join(f"; {strip['name']} x {strip['x0']:.1f} to {strip['x1']:.1f}, "
                    f"y {strip['y0']:.1f} to {strip['y1']:.1f} um" for strip in strips))
    print(f"{'region':<34} {'registers':>9} {'gates':>6} {'worst um':>9} {'over':>6}")
    for region in region_names(strips):
        members = [index for index, name in enumerate(regions) if name == region]
        if not members:
            continue
        gates = sum(1 for index in members if registers[index][1] == "clock gate")
        worst = distance[members].max()
        print(f"{region:<34} {len(members) - gates:>9} {gates:>6} "
              f"{'none' if np.isinf(worst) else f'{worst:.1f}':>9} {int(over[members].sum()):>6}")
    print()

    def where(index):
        x, y = points[index]
        return f"{layout.components[registers[index][0]]['master']} at ({x:.1f}, {y:.1f}), {regions[index]}"

    if over.any():
        listed = min(LISTED, int(over.sum()))
        print(f"out of reach, the first {listed} of {int(over.sum())}:")
        for index in np.argsort(-distance, kind="stable")[:listed]:
            span = "no cluster" if np.isinf(distance[index]) else \
                f"{distance[index]:.1f} um from c{cluster_list[nearest[index]]}"
            print(f"  {registers[index][0]}  {where(index)}, {span}")
        print()

    # Reach of the spare flops still free, which a later change may need
    if free_flop_clusters is not None:
        empty = sorted(set(centres) - set(free_flop_clusters))
        print(f"clusters with a free spare flop: {len(free_flop_clusters)} of {len(centres)}"
              + (f", none left in {', '.join(f'c{cluster}' for cluster in empty)}" if empty else ""))
        free_nearest, free_distance = nearest_centre(points, centres, free_flop_clusters)
        if registers and free_flop_clusters:
            index = int(free_distance.argmax())
            print(f"reach to a free spare flop, for information and not held to the {limit:g} um limit: "
                  f"worst {free_distance[index]:.1f} um ({registers[index][0]}, {where(index)}, "
                  f"from c{free_flop_clusters[free_nearest[index]]}), "
                  f"{grouped(int((free_distance > limit).sum()))} over {limit:g} um")
        else:
            print("reach to a free spare flop, for information: no free spare flop left")
        print()

    if registers and cluster_list:
        worst_index = int(distance.argmax())
        worst = f"{distance[worst_index]:.1f} um"
        checks.result("reach", not over.any(),
                      f"worst {worst} ({registers[worst_index][0]}, {where(worst_index)}, "
                      f"from c{cluster_list[nearest[worst_index]]}), limit {limit:g} um, {int(over.sum())} over")
    else:
        worst = "none"
        checks.result("reach", not registers,
                      f"no clusters, so none of the {grouped(len(registers))} registers and clock gates is in reach")
    return worst, int(over.sum())


def report(layout, cluster_cells, args, changes):
    for master in cluster_cells:
        if master not in layout.masters:
            raise InputError(f"unknown master {master} in spare_cluster_cells")
    spares, ties, stray = find_clusters(layout)
    clusters = sorted(set(spares) | set(ties))

    # Used flops go by their registers' names and join their clusters here,
    # so that the clusters and their centres stay as placed
    listed = args.changes is not None
    used = used_spares(layout, changes, args.changes, clusters)
    named_bounds = {}
    for cluster in clusters:
        boxes = [layout.box(name) for name in spares[cluster] + ties[cluster]]
        named_bounds[cluster] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                 max(box[2] for box in boxes), max(box[3] for box in boxes))
    for entry in used:
        if entry["renamed"]:
            spares[entry["cluster"]].append(entry["name"])
    used_names = {entry["name"] for entry in used}
    used_flops = {entry["name"] for entry in used if entry["flop"]}

    spare_names = [name for cluster in clusters for name in spares[cluster]]
    free_names = [name for name in spare_names if name not in used_names]
    tie_names = [name for cluster in clusters for name in ties[cluster]]
    spare_set = set(spare_names) | set(tie_names)
    kinds = list(cluster_cells) + sorted({layout.components[name]["master"] for name in spare_names}
                                         - set(cluster_cells))
    bounds = {}
    for cluster in clusters:
        if spares[cluster]:
            boxes = [layout.box(name) for name in spares[cluster]]
            bounds[cluster] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes))
    centres = {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in bounds.items()}

    print(f"spare clusters of {args.def_file}, kinds from {args.settings}")
    print("cluster centre and size: bounding box of its spare cells, tie cells left out"
          + (", used cells counted" if listed else ""))
    print()
    cluster_table(layout, clusters, spares, ties, kinds, bounds)
    print()
    if listed:
        used_table(layout, clusters, spares, used_names, kinds, args.changes)
        print()

    # Totals, against the functional cells: every standard cell but fillers,
    # decaps, antenna diodes, the spares and their ties
    spare_area = sum(layout.area(name) for name in spare_names)
    tie_area = sum(layout.area(name) for name in tie_names)
    functional_area = sum(layout.area(name) for name, component in layout.components.items()
                          if name not in spare_set
                          and layout.masters[component["master"]]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"))
    share = 100.0 * spare_area / functional_area if functional_area else 0.0
    flop_kinds = Counter(layout.components[name]["master"] for name in spare_names
                         if sequential_kind(layout.master(name)) in ("flop", "latch"))
    spare_flops = sum(flop_kinds.values())
    free_flops = sum(1 for name in free_names if sequential_kind(layout.master(name)) in ("flop", "latch"))
    free_area = sum(layout.area(name) for name in free_names)
    print(f"spare cells: {grouped(len(spare_names))} in {counted(len(clusters), 'cluster')}, "
          f"{grouped(spare_area, 1)} um2, {share:.2f}% of the {grouped(functional_area)} um2 of functional cells")
    print(f"spare flops and latches: {spare_flops}"
          + (f" ({', '.join(f'{short(kind)} {count}' for kind, count in sorted(flop_kinds.items()))})"
             if flop_kinds else ""))
    print(f"tie cells: {len(tie_names)}, {grouped(tie_area, 1)} um2, not counted in the spare area")
    if bounds:
        widest = max(bounds, key=lambda cluster: bounds[cluster][2] - bounds[cluster][0]
                     + bounds[cluster][3] - bounds[cluster][1])
        box = bounds[widest]
        print(f"widest cluster: c{widest}, {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    print()

    checks = Report()
    checks.result("clusters", bool(clusters) and not stray,
                  (counted(len(clusters), "cluster") if clusters else "no cell named spare_cNN_<index>")
                  + (f"; {counted(len(stray), 'name')} off the convention: {such_as(stray)}" if stray else ""))

    short_of = []
    for cluster in clusters:
        counts = Counter(layout.components[name]["master"] for name in spares[cluster])
        missing = [f"{short(kind)} {counts[kind]} of {wanted}"
                   for kind, wanted in cluster_cells.items() if counts[kind] < wanted]
        if missing:
            short_of.append(f"c{cluster} has {', '.join(missing)}")
    if not clusters:
        detail = "no clusters"
    elif short_of:
        detail = f"{counted(len(short_of), 'cluster')} short: {such_as(short_of, 6)}"
    else:
        detail = f"every cluster holds the {sum(cluster_cells.values())} cells of {len(cluster_cells)} kinds listed" \
            + (", used and free together" if listed else "")
    checks.result("kinds", bool(clusters) and not short_of, detail)
    checks.result("area", spare_area >= args.min_area,
                  f"{grouped(spare_area, 1)} um2 of spares"
                  + (f" ({grouped(free_area, 1)} free)" if listed else "")
                  + f", at least {grouped(args.min_area)} wanted")
    checks.result("flops", spare_flops >= args.min_flops,
                  f"{spare_flops} spare flops and latches"
                  + (f" ({free_flops} free)" if listed else "")
                  + f", at least {args.min_flops} wanted")
    check_connections(layout, free_names, checks, "free spare" if listed else "spare")
    if listed:
        flop_masters = [kind for kind in cluster_cells if sequential_kind(layout.masters[kind]) == "flop"]
        check_used(layout, used, named_bounds, flop_masters, checks)
        free_flop_clusters = [cluster for cluster in clusters if any(
            name not in used_names and sequential_kind(layout.master(name)) in ("flop", "latch")
            for name in spares[cluster])]
    else:
        free_flop_clusters = None
    worst, over = check_reach(layout, spare_set - used_flops, centres, args.reach, checks, free_flop_clusters)

    for line in checks.lines:
        print(line)
    print(f"spares: {len(clusters)} clusters, {grouped(len(spare_names))} cells, {grouped(spare_area)} um2 "
          f"({share:.2f}% of {grouped(functional_area)}), {spare_flops} flops; ties {len(tie_names)}; "
          f"reach worst {worst} (limit {args.reach:g}), {grouped(over)} over"
          + (f"; used {len(used)} cells, {grouped(spare_area - free_area)} um2, {spare_flops - free_flops} flops"
             if listed else ""))
    if args.markers:
        write_markers(args.markers, layout, used, bounds, args.marker_margin)
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed or routed DEF")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "spare_settings.tcl")
    parser.add_argument("--min-area", type=float, default=9300.0, help="um2 of spare cells, ties left out")
    parser.add_argument("--min-flops", type=int, default=64)
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="another LEF to read")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only change; its spares count as used")
    parser.add_argument("--markers", type=Path, help="marker report (.tr) of the used spares, for the picture")
    parser.add_argument("--marker-margin", type=float, default=20.0, help="um around a used cluster's frame")
    args = parser.parse_args()
    if args.markers and not args.changes:
        parser.error("--markers needs --changes")

    platform = os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2") if os.environ.get("FLOW_HOME") else None)
    try:
        if platform is None:
            raise InputError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEF cannot be found")
        cluster_cells = read_cluster_cells(args.settings)
        changes = read_changes(args.changes) if args.changes else []
        masters = {}
        read_lef(Path(platform) / "lef" / "sg13g2_stdcell.lef", masters)
        for path in args.lef:
            read_lef(path, masters)
        design = read_def(args.def_file)

        # Macro views from the platform, else from the kit
        sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
        for master in sorted({component["master"] for component in design["components"].values()} - set(masters)):
            for folder in (Path(platform) / "lef", sram):
                if (folder / f"{master}.lef").is_file():
                    read_lef(folder / f"{master}.lef", masters)
                    break
        checks = report(Layout(design, masters), cluster_cells, args, changes)
    except (InputError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 2
    if checks.misses:
        print(f"FAIL: {counted(len(checks.misses), 'check')} missed ({', '.join(checks.misses)})")
        return 1
    print("PASS: every spare check met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
