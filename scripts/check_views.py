#!/usr/bin/env python3
"""Hold each corner's timing view of the block against the same ports timed flat."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUSES = ("win_data", "cur_data", "vin_data", "vout_data", "pt_in_data", "pt_out_data",
         "ring_in_data", "ring_out_data", "scan_in", "scan_out")
CHECKS = ("setup", "hold", "late", "early")
ARC_CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "edge"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class ViewError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"unreadable Liberty at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def parse_liberty(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError("unbalanced braces")
            index += 1
            continue
        name = token
        index += 1
        if index < len(stream) and stream[index] == ":":
            value = stream[index + 1]
            stack[-1].attributes[name] = value
            index += 2
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        if index >= len(stream) or stream[index] != "(":
            raise ViewError(f"unexpected {name!r}")
        close = stream.index(")", index)
        args = [item for item in stream[index + 1:close] if item != ","]
        index = close + 1
        if index < len(stream) and stream[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            if index < len(stream) and stream[index] == ";":
                index += 1
    if len(stack) != 1:
        raise ViewError("unbalanced braces")
    return root


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = group.args[0] if group.args else "scalar"
        variables, indices = templates.get(template, ([], []))
        indices = list(indices)
        for position in range(len(variables)):
            own = group.attributes.get(f"index_{position + 1}")
            if own:
                indices[position] = numbers(own[0][0])
        if len(variables) > 2:
            raise ViewError(f"table {group.kind} has {len(variables)} variables")
        rows = [numbers(row) for row in group.attributes["values"][0]]
        self.variables = variables
        self.indices = indices
        self.values = rows if len(variables) == 2 else [value for row in rows for value in row]

    def lookup(self, point):
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    """Linear between the two nearest index values, and beyond the ends along the last two."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path, loads, derates):
    """{(port, clock, check, edge): ns} at zero slews and the ports' loads.

    The view's delay arcs are nominal and take the chip's derates, as cell
    delays, while its setup and hold already hold the block's.
    """
    library = parse_liberty(Path(path).read_text())
    libraries = library.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    if library.attributes.get("time_unit", "1ns").strip('"') != "1ns":
        raise ViewError(f"{path}: time unit {library.attributes['time_unit']}, not 1ns")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[f"variable_{number}"] for number in (1, 2, 3)
                     if f"variable_{number}" in template.attributes]
        indices = [numbers(template.attributes[f"index_{number}"][0][0]) for number in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells")

    found = defaultdict(list)
    for pin in cells[0].walk("pin"):
        port = pin.args[0]
        direction = pin.attributes.get("direction")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0}

        # The timer counts the output pin's own capacitance into its net, and
        # the view's load index starts there
        if direction == "output" and port not in loads:
            raise ViewError(f"no load for output {port}")
        for timing in pin.children("timing"):
            kind = ARC_CHECKS.get(timing.attributes.get("timing_type"))
            if kind is None:
                continue
            clock = timing.attributes.get("related_pin")
            for table in timing.groups:
                edge = TABLE_EDGES.get(table.kind)
                if edge is None:
                    continue
                if direction == "output":
                    own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0))
                    point["total_output_net_capacitance"] = loads[port] + float(own)
                try:
                    value = Table(table, templates).lookup(point)
                except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
                    raise ViewError(f"{path}: table {table.kind} of {port} from {clock}: {error}")
                if kind == "edge":
                    found[(port, clock, "late", edge)].append(value * derates["late"])
                    found[(port, clock, "early", edge)].append(value * derates["early"])
                else:
                    found[(port, clock, kind, edge)].append(value)

    # Parallel arcs: the timer takes the latest and the earliest of them
    return {key: (min(values) if key[2] == "early" else max(values)) for key, values in found.items()}


def read_derates(path):
    """Cell delay derates from the constraints, early and late."""
    derates = {"early": 1.0, "late": 1.0}
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for line in re.findall(r"^set_timing_derate\b.*$", text, re.M):
        words = line.split()
        if any(word in words for word in ("-net_delay", "-cell_check")) and "-cell_delay" not in words:
            continue
        value = float(next(word for word in reversed(words) if re.fullmatch(r"[0-9.]+", word)))
        for side in ("early", "late"):
            if f"-{side}" in words:
                derates[side] = value
    return derates


def read_loads(path):
    """External load of each output from the constraints' set_load, in pF."""
    loads = {}
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for value, braced, bare in re.findall(
            r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", text, re.M):
        for port in (braced or bare).split():
            loads[port] = float(value)
    return loads


def read_flat(path):
    """Flat port timing, and apart from it the ports' maximum delay bounds."""
    flat, bounds, far = {}, {}, {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                key = (row["port"], row["clock"], row["check"], row["edge"])
                value = float(row["ns"])
                far[key] = row["far_end"]
            except (KeyError, TypeError, ValueError):
                raise ViewError(f"{path}: unreadable row {row}")
            if key[2] == "bound":
                bounds[key[:2] + ("setup", key[3])] = value
            elif key[2] in CHECKS:
                flat[key] = value
            else:
                raise ViewError(f"{path}: unknown check {key[2]}")
    if not flat:
        raise ViewError(f"{path} holds no ports")
    return flat, bounds, far


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return base if base in BUSES else port


def compare(corner, view, flat, far, optimism, pessimism):
    """Per port group the largest difference of each check, and the faults.

    A view is optimistic where it gives a later input less setup or hold, or
    an output a shorter late or longer early clock to output, than the block.
    """
    faults = []
    for key in sorted(flat.keys() - view.keys()):
        faults.append(f"{corner}: {' '.join(key)} is timed flat ({flat[key]:.4f} ns) but the view has no arc")
    for key in sorted(view.keys() - flat.keys()):
        faults.append(f"{corner}: {' '.join(key)} has an arc ({view[key]:.4f} ns) but no path flat")
    groups = defaultdict(lambda: {"ports": set(), **{check: None for check in CHECKS}})
    for key in sorted(flat.keys() & view.keys()):
        port, clock, check, edge = key
        difference = view[key] - flat[key]
        entry = groups[group_of(port)]
        entry["ports"].add(port)
        if entry[check] is None or abs(difference) > abs(entry[check][0]):
            entry[check] = (difference, port, edge)
        safe = -difference if check == "early" else difference
        if safe * 1000 < -optimism or safe * 1000 > pessimism:
            side = "optimistic" if safe < 0 else "pessimistic"
            faults.append(f"{corner}: {port} {check} {edge} from {clock}: view {view[key]:.4f} ns, "
                          f"flat {flat[key]:.4f} ns through {far[key]}, {difference * 1000:+.1f} ps, {side}")
    return groups, faults


def print_table(corner, groups):
    header = ["Port group", "Ports"] + [f"{check} (ps)" for check in CHECKS] + ["Largest at"]
    rows = []
    for name in sorted(groups):
        entry = groups[name]
        cells = [name, str(len(entry["ports"]))]
        worst = None
        for check in CHECKS:
            if entry[check] is None:
                cells.append("")
                continue
            difference, port, edge = entry[check]
            cells.append(f"{difference * 1000:+.2f}")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check} {edge}")
        cells.append(worst[1] if worst else "")
        rows.append(cells)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"{corner}: view minus flat, the largest difference of each check")
    for row in [header] + rows:
        print("  " + "  ".join(cell.rjust(width) if 1 <= column <= 5 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


def print_bounds(corner, view, flat, bounds):
    """Ports that the block bounds by a maximum delay, which the view times against the clock."""
    if not bounds:
        return
    print(f"{corner}: setup of the ports under a maximum delay that ignores the clock latency")
    header = ["Port", "Edge", "View (ns)", "Flat to clock (ns)", "Flat to bound (ns)", "Bound tighter by (ps)"]
    rows = []
    for key in sorted(bounds):
        rows.append([key[0], key[3], f"{view[key]:.4f}" if key in view else "none",
                     f"{flat[key]:.4f}" if key in flat else "none", f"{bounds[key]:.4f}",
                     f"{(bounds[key] - flat[key]) * 1000:.0f}" if key in flat else ""])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(cell.rjust(width) if column >= 2 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "VIEW", "FLAT", "SDC"),
                        help="corner, its Liberty view, the flat port timing and the constraints both read")
    parser.add_argument("--optimism-ps", type=float, required=True, help="most a view may be optimistic")
    parser.add_argument("--pessimism-ps", type=float, required=True, help="most a view may be pessimistic")
    args = parser.parse_args()

    faults = []
    for corner, view_path, flat_path, sdc_path in args.corner:
        try:
            loads = read_loads(sdc_path)
            derates = read_derates(sdc_path)
            view = read_view(view_path, loads, derates)
            flat, bounds, far = read_flat(flat_path)
        except (OSError, ViewError) as error:
            faults.append(f"{corner}: {error}")
            continue
        groups, found = compare(corner, view, flat, far, args.optimism_ps, args.pessimism_ps)
        print_table(corner, groups)
        print_bounds(corner, view, flat, bounds)
        faults += found

    print(f"A view may be {args.optimism_ps:g} ps optimistic and {args.pessimism_ps:g} ps pessimistic.")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print("FAIL" if faults else "pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
