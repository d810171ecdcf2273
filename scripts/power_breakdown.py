#!/usr/bin/env python3
"""Standard-cell power of the power runs split by clock network, unit and cell role."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from netlist_reader import ReadError, liberty_statements, pin_bits, read_liberty, read_netlist

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
# Standard cells as sign-off reads them, from the flow platform
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
CELL_LIBERTY = f"{PLATFORM_LIB}/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = [f"{KIT}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
                 for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist",
                               "RM_IHPSG13_2P_256x32_c2_bm_bist")]
RUNS = ("full", "quarter", "idle")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001

PASS_THROUGH = "u_pass_through"
PASS_THROUGH_PORTS = ("pt_in_", "pt_out_")
DELAY_PREFIX = "clkdelay"
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "remap")
LOGIC_NAMES = re.compile(r"_\d+_|eco\d+_cell_\d+")
CLOCK_NAMES = re.compile(r"clkbuf_|clkdelay|clk_free|macro_clock_drive")


class BreakdownError(Exception):
    pass


# Power tables

def read_table(path):
    power = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise BreakdownError(f"{path}: header is {header}, expected {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power value is not a number") from None
            if name in power:
                raise BreakdownError(f"{path}:{number}: instance {name} is listed twice")
            power[name] = (cell, values)
    if not power:
        raise BreakdownError(f"{path}: no instance")
    return power


def check_tables(tables):
    reference_run, reference = "full", tables["full"]
    for run, table in tables.items():
        missing = reference.keys() - table.keys()
        extra = table.keys() - reference.keys()
        if missing or extra:
            examples = sorted(missing)[:3] + sorted(extra)[:3]
            raise BreakdownError(
                f"instance sets differ: {run} lacks {len(missing)} and adds {len(extra)} "
                f"against {reference_run} (for example {', '.join(examples)})")
        for name, (cell, _) in table.items():
            if cell != reference[name][0]:
                raise BreakdownError(f"{name} is {reference[name][0]} in {reference_run} "
                                     f"and {cell} in {run}")


# Netlist and cells

def clock_pins_of_macros(paths):
    """Pins with 'clock : true' of each macro cell."""
    pins = defaultdict(set)
    for path in paths:
        with open(path) as file:
            text = file.read()
        stack = []
        for statement in liberty_statements(text, path):
            if statement[0] == "open":
                stack.append((statement[1], statement[2][0] if statement[2] else ""))
            elif statement[0] == "close":
                stack.pop()
            elif statement[1] == "clock" and statement[2] == "true" and len(stack) >= 3:
                cell = next(argument for group, argument in stack if group == "cell")
                pins[cell].add(stack[-1][1])
    return pins


def single_input(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.buses:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})", f"!{inputs[0]}", f"!({inputs[0]})"):
        return inputs[0], outputs[0]
    return None


def unit_of(name):
    head = name.split(".")[0]
    if not head.startswith("u_") or head == name:
        return None
    return re.sub(r"\[\d+\]$", "", head)


class Design:
    def __init__(self, netlist_path, liberty_paths, macro_paths):
        self.cells = read_liberty(liberty_paths + macro_paths)
        self.macro_clocks = clock_pins_of_macros(macro_paths)
        module = read_netlist(netlist_path)
        self.ports = module.ports
        self.vectors = set(module.ranges)
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        aliases = dict(module.assigns)

        def canonical(bit):
            seen = set()
            while bit in aliases and bit not in seen:
                seen.add(bit)
                bit = aliases[bit]
            return bit

        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", port)
                elif direction == "output":
                    self.loads[canonical(bit)].append(("port", port))

        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise BreakdownError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            if instance.name in self.instances:
                raise BreakdownError(f"instance {instance.name} is in the netlist twice")
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise BreakdownError(f"{instance.cell} has no pin {pin} ({instance.name})")
                for name, bit in zip(pin_bits(cell, pin, len(bits)), bits):
                    if bit in ("0", "1", "x"):
                        continue
                    bit = canonical(bit)
                    if cell.pins[pin] == "output":
                        if bit in self.drivers:
                            raise BreakdownError(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance.name, name)
                    else:
                        self.loads[bit].append((instance.name, name))
        self.canonical = canonical

    def cell(self, name):
        return self.cells[self.instances[name].cell]

    def output_bits(self, name):
        cell = self.cell(name)
        return [self.canonical(bit) for pin, bits in self.instances[name].pins.items()
                if cell.pins[pin] == "output" for bit in bits if bit not in ("0", "1", "x")]

    def input_bits(self, name):
        cell = self.cell(name)
        return [self.canonical(bit) for pin, bits in self.instances[name].pins.items()
                if cell.pins[pin] == "input" for bit in bits if bit not in ("0", "1", "x")]

    def is_sequential(self, name):
        cell = self.cell(name)
        return cell.flop or cell.latch or cell.memory or cell.clock_gate

    def clock_sink(self, name, pin):
        cell = self.cell(name)
        base = pin.split("[")[0]
        if cell.clock_gate:
            return base != cell.gate_output and base not in ("GATE", "SCE") and "gate"
        if cell.flop or cell.latch:
            return base in cell.clock_pins and "register"
        if cell.memory:
            return base in self.macro_clocks.get(cell.name, ()) and "macro"
        return False


# Clock networks

class ClockCell:
    def __init__(self, name, kind, parent, level, gate):
        self.name = name
        self.kind = kind
        self.parent = parent
        self.level = level
        self.gate = gate
        self.children = []
        self.sinks = []
        self.gates = 0


def trace_clocks(design):
    """Cells from each scalar input port through buffers to register, gate and macro clock pins."""
    networks = {}
    data_loads = {}
    for port, direction in design.ports.items():
        if direction != "input" or port in design.vectors:
            continue
        found = {}
        others = set()
        queue = [(port, None, 0, None)]
        while queue:
            bit, parent, level, gate = queue.pop()
            for name, pin in design.loads.get(bit, []):
                if name == "port":
                    continue
                kind = design.clock_sink(name, pin)
                if not kind:
                    kind = "buffer" if single_input(design.cell(name)) else None
                if kind is None:
                    if design.output_bits(name):
                        others.add(name)
                    continue
                if name in found and kind == "macro" and found[name].parent == parent:
                    continue
                if name in found:
                    raise BreakdownError(f"clock cell {name} is reached twice from {port}")
                found[name] = ClockCell(name, kind, parent, level + 1, gate)
                if kind in ("gate", "buffer"):
                    queue += [(bit, name, level + 1, name if kind == "gate" else gate)
                              for bit in design.output_bits(name)]
        if not any(cell.kind in ("register", "macro", "gate") for cell in found.values()):
            continue

        # Sinks and gates below each cell, deepest first
        for name, cell in found.items():
            if cell.parent is not None:
                found[cell.parent].children.append(name)
        for cell in sorted(found.values(), key=lambda cell: -cell.level):
            if cell.kind in ("register", "macro"):
                cell.sinks = [cell.name]
            for child in cell.children:
                cell.sinks += found[child].sinks
                cell.gates += found[child].gates + (found[child].kind == "gate")
        networks[port] = found
        data_loads[port] = others
    return networks, data_loads


# Unit attribution of combinational cells

def neighbours(design, name, forward):
    """Instances on the far side of a cell's outputs (forward) or inputs, and ports as 'port:NAME'."""
    found = []
    if forward:
        for bit in design.output_bits(name):
            found += [f"port:{port}" if load == "port" else load
                      for load, port in design.loads.get(bit, [])]
    else:
        for bit in design.input_bits(name):
            driver = design.drivers.get(bit)
            if driver:
                found.append(f"port:{driver[1]}" if driver[0] == "port" else driver[0])
    return found


def unit_masks(design, combinational, bit_of):
    """Units that each combinational cell feeds (forward) and is fed by (backward), as bit masks."""
    masks = {}
    for forward in (True, False):
        links = {name: neighbours(design, name, forward) for name in combinational}
        result = {}
        for start in combinational:
            if start in result:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, done = stack.pop()
                if done:
                    active.discard(name)
                    mask = 0
                    for other in links[name]:
                        if other in combinational:
                            mask |= result.get(other, 0)
                        elif other.startswith("port:"):
                            mask |= bit_of(port_group(other[5:]))
                        elif design.is_sequential(other):
                            mask |= bit_of(unit_of(other))
                    result[name] = mask
                # A combinational loop is cut where it closes
                elif name not in result and name not in active:
                    active.add(name)
                    stack.append((name, True))
                    stack += [(other, False) for other in links[name]
                              if other in combinational and other not in result
                              and other not in active]
        masks[forward] = result
    return masks[True], masks[False]


def port_group(port):
    return "pt ports" if port.startswith(PASS_THROUGH_PORTS) else "ports"


# Rows

GROUPS = ("clock", "pass-through bus", "registers", "logic", "hold buffers", "repair buffers",
          "port buffers", "spares", "other", "macros")
CLOCK_ROWS = ("clk root", "clk clock gates", "clk behind the gates, tree",
              "clk behind the gates, delay cells", "clk ungated branch, tree",
              "clk ungated branch, delay cells")


def classify(design, tables):
    """Row (group, label) of every instance of the power tables."""
    reference = tables["full"]
    assigned = {}

    def put(name, group, label):
        if name in assigned:
            raise BreakdownError(f"{name} falls in two rows: {assigned[name][1]} and {label}")
        assigned[name] = (group, label)

    # Physical-only cells lie in the layout and the tables, not in the netlist
    for name, (cell, _) in reference.items():
        if name not in design.instances:
            library = design.cells.get(cell)
            if library is None or library.pins:
                raise BreakdownError(f"{name} ({cell}) is in the power tables, not in the netlist")
            put(name, "other", "fill cells")
    for name in design.instances:
        if name not in reference:
            raise BreakdownError(f"{name} is in the netlist, not in the power tables")

    # Clock networks
    networks, data_loads = trace_clocks(design)
    if "clk" not in networks:
        raise BreakdownError("no clock network from the clk port")
    for port, found in networks.items():
        for name, cell in found.items():
            if cell.kind in ("register", "macro"):
                continue
            pass_through = cell.sinks and all(unit_of(sink) == PASS_THROUGH for sink in cell.sinks)
            delay = cell.kind == "buffer" and (name.startswith(DELAY_PREFIX) or
                                               design.instances[name].cell.startswith("sg13g2_dlygate"))
            side = "delay cells" if delay else "tree"
            if port != "clk":
                put(name, "clock", f"{port} network")
            elif pass_through:
                put(name, "pass-through bus", "pass-through clock cells")
            elif cell.kind == "gate":
                put(name, "clock", "clk clock gates")
            elif cell.gate is not None:
                put(name, "clock", f"clk behind the gates, {side}")
            elif cell.gates or cell.parent is None or found[cell.parent].gates:
                # The first cell of a branch without gates, such as the ungated
                # registers' shared buffer, still counts to the root
                put(name, "clock", "clk root")
            else:
                put(name, "clock", f"clk ungated branch, {side}")

    found = networks["clk"]
    gates = [cell for cell in found.values() if cell.kind == "gate"]
    heads = sorted(name for name, cell in found.items()
                   if cell.kind == "buffer" and cell.gate is None and not cell.gates)
    heads = [name for name in heads if found[name].parent is None or found[found[name].parent].gates]
    delays = [name for name, row in assigned.items() if row[1].endswith("delay cells")
              or row[1] == "pass-through clock cells" and found[name].kind == "buffer"
              and (name.startswith(DELAY_PREFIX) or design.instances[name].cell.startswith("sg13g2_dlygate"))]
    top_gates = [cell.level - 1 for cell in gates if cell.gate is None]
    notes = [
        f"clk: {len(gates)} clock gates, {len(gates) - len(top_gates)} of them behind another gate; "
        f"the others behind {min(top_gates)} to {max(top_gates)} root cells",
        f"clk: branches without a gate start at {', '.join(heads)} "
        f"({', '.join(str(len(found[name].sinks)) for name in heads)} registers)",
        f"clk: {len(delays)} delay cells behind the gates and the ungated buffer, "
        f"{sum(name.startswith(DELAY_PREFIX) for name in delays)} named {DELAY_PREFIX}*, "
        f"{sum(design.instances[name].cell.startswith('sg13g2_dlygate') for name in delays)} "
        "of them delay-gate cells",
    ]
    for port, names in data_loads.items():
        if names:
            notes.append(f"{port}: {len(names)} cells take the clock as data, "
                         f"such as {', '.join(sorted(names)[:4])}")

    # Registers
    clocked = {name for found in networks.values() for name, cell in found.items()
               if cell.kind == "register"}
    for name in design.instances:
        cell = design.cell(name)
        if name.startswith("spare_"):
            put(name, "spares", "spare cells")
        elif cell.memory:
            put(name, "macros", "SRAM macros")
        elif cell.flop or cell.latch:
            unit = unit_of(name)
            if unit is None:
                raise BreakdownError(f"register {name} has no unit prefix")
            if name not in clocked:
                raise BreakdownError(f"register {name} is on no clock network")
            if unit == PASS_THROUGH:
                put(name, "pass-through bus", "pass-through registers")
            else:
                put(name, "registers", f"{unit} registers")

    # Cells without logic
    for name in design.instances:
        if name in assigned:
            continue
        cell = design.cell(name)
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if outputs and not inputs:
            put(name, "other", "tie cells")
        elif inputs and not outputs:
            put(name, "other", "antenna diodes")
        elif not cell.pins:
            put(name, "other", "fill cells")

    # Combinational cells by tracing
    # A cell goes to the one unit whose registers, gates or macros it feeds. Where
    # it feeds several it goes to the one unit feeding it, and failing that it is
    # shared. Buffers seen only by pass-through ports and registers go to the bus.
    combinational = {name for name in design.instances if name not in assigned}
    bits = {}

    def bit_of(unit):
        if unit is None:
            return 0
        return bits.setdefault(unit, 1 << len(bits))

    forward, backward = unit_masks(design, combinational, bit_of)
    port_bits = bit_of("ports") | bit_of("pt ports")
    units = {bit: unit for unit, bit in bits.items()}

    def one_unit(mask):
        mask &= ~port_bits
        return units[mask] if mask and mask & (mask - 1) == 0 else None

    pass_through_mask = bit_of(PASS_THROUGH) | bit_of("pt ports")
    for name in sorted(combinational):
        cell = design.cell(name)
        if CLOCK_NAMES.match(name):
            raise BreakdownError(f"{name} ({cell.name}) has a clock name and is on no clock network")
        ends = forward[name] | backward[name]
        if single_input(cell) and ends and ends & ~pass_through_mask == 0:
            put(name, "pass-through bus", "pass-through data buffers")
            continue
        unit = one_unit(forward[name]) or one_unit(backward[name])
        if name.startswith("hold") or cell.name.startswith("sg13g2_dlygate"):
            put(name, "hold buffers", "hold buffers")
        elif name.startswith(REPAIR_PREFIXES):
            put(name, "repair buffers", f"repair buffers, {unit or 'shared'}")
        elif name.startswith("port_buffer"):
            put(name, "port buffers", "port buffers")
        elif LOGIC_NAMES.fullmatch(name):
            if unit == PASS_THROUGH:
                put(name, "pass-through bus", "pass-through logic")
            else:
                put(name, "logic", f"{unit} logic" if unit else "shared logic")

    left = sorted(set(reference) - set(assigned))
    if left:
        raise BreakdownError(f"{len(left)} instances fall in no row, for example "
                             f"{', '.join(left[:5])}")
    return assigned, networks, notes


# Reports

def scaling(full, quarter, idle):
    """'no' where quarter and idle load both draw 80% of full load or more, 'yes' where
    quarter draws at most half and idle at most a fifth, otherwise 'partly'."""
    if full <= 0:
        return "-"
    if quarter >= 0.8 * full and idle >= 0.8 * full:
        return "no"
    if quarter <= 0.5 * full and idle <= 0.2 * full:
        return "yes"
    return "partly"


def row_order(key):
    group, label = key
    if group == "clock":
        return (GROUPS.index(group), CLOCK_ROWS.index(label) if label in CLOCK_ROWS else 99, label)
    if group == "pass-through bus":
        order = ["registers", "clock", "data", "logic"]
        return (GROUPS.index(group), [word in label for word in order].index(True), label)
    return (GROUPS.index(group), "shared" in label, label)


def summarize(assigned, tables):
    sums = defaultdict(lambda: dict.fromkeys(RUNS, 0.0))
    counts = defaultdict(int)
    for name, key in assigned.items():
        counts[key] += 1
        for run in RUNS:
            sums[key][run] += tables[run][name][1][3]

    rows = []

    def add(label, kind, count, values):
        full, quarter, idle = (values[run] * 1e3 for run in RUNS)
        rows.append({
            "row": label, "kind": kind, "cells": count,
            "full_mw": full, "quarter_mw": quarter, "idle_mw": idle,
            "quarter_over_full": quarter / full if full > 0 else None,
            "idle_over_full": idle / full if full > 0 else None,
            "scales_with_load": scaling(full, quarter, idle),
        })

    def total(keys):
        return (sum(counts[key] for key in keys),
                {run: sum(sums[key][run] for key in keys) for run in RUNS})

    keys = sorted(counts, key=row_order)
    standard = [key for key in keys if key[0] != "macros"]
    macros = [key for key in keys if key[0] == "macros"]
    for group in GROUPS[:-1]:
        members = [key for key in standard if key[0] == group]
        for key in members:
            add(key[1], group, counts[key], sums[key])
        if len(members) > 1:
            add(f"{group}, all", "subtotal", *total(members))
    add("standard cells", "total", *total(standard))
    add("SRAM macros", "macros", *total(macros))
    count, values = total(keys)
    add("total", "total", count, values)

    # Row sum against the tables
    for run in RUNS:
        table_total = sum(power[3] for _, power in tables[run].values())
        if table_total <= 0 or abs(values[run] - table_total) > TOLERANCE * table_total:
            raise BreakdownError(f"{run}: rows sum to {values[run] * 1e3:.4f} mW, "
                                 f"the table to {table_total * 1e3:.4f} mW")
    if count != len(tables["full"]):
        raise BreakdownError(f"{count} instances in rows, {len(tables['full'])} in the tables")
    return rows


def ratio(value):
    return "" if value is None else f"{100 * value:.1f}%"


def write_csv(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["row", "kind", "cells", "full_mw", "quarter_mw", "idle_mw",
                         "quarter_over_full", "idle_over_full", "scales_with_load"])
        for row in rows:
            writer.writerow([row["row"], row["kind"], row["cells"],
                             f"{row['full_mw']:.4f}", f"{row['quarter_mw']:.4f}", f"{row['idle_mw']:.4f}",
                             "" if row["quarter_over_full"] is None else f"{row['quarter_over_full']:.4f}",
                             "" if row["idle_over_full"] is None else f"{row['idle_over_full']:.4f}",
                             row["scales_with_load"]])


def write_rst(path, rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 40 8 10 10 10 9 9 8", "",
             "   * - Row", "     - Cells", "     - Full (mW)", "     - Quarter (mW)", "     - Idle (mW)",
             "     - Quarter / full", "     - Idle / full", "     - Scales"]
    for row in rows:
        label = {"total": f"**{row['row']}**", "macros": f"**{row['row']}**",
                 "subtotal": f"*{row['row']}*"}.get(row["kind"], row["row"])
        lines += [f"   * - {label}", f"     - {row['cells']:,}",
                  f"     - {row['full_mw']:.3f}", f"     - {row['quarter_mw']:.3f}",
                  f"     - {row['idle_mw']:.3f}", f"     - {ratio(row['quarter_over_full'])}",
                  f"     - {ratio(row['idle_over_full'])}", f"     - {row['scales_with_load']}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_branches(path, networks, assigned, tables):
    """Cells and full-load power of each clk gate's own branch, down to any nested gate."""
    found = networks["clk"]
    full = tables["full"]
    rows = []
    for gate, cell in found.items():
        if cell.kind != "gate":
            continue
        below = []
        stack = list(cell.children)
        while stack:
            name = stack.pop()
            below.append(name)
            if found[name].kind != "gate":
                stack += found[name].children
        parts = defaultdict(list)
        for name in below:
            kind = found[name].kind
            if kind == "buffer":
                kind = "delay" if assigned[name][1].endswith("delay cells") else "tree"
            parts[kind].append(name)

        def power(names):
            return sum(full[name][1][3] for name in names) * 1e3

        rows.append([gate, cell.level - 1, cell.gate or "", len(parts["register"]),
                     len(parts["macro"]), len(parts["gate"]), len(parts["tree"]), len(parts["delay"]),
                     power([gate]), power(parts["tree"]), power(parts["delay"]),
                     power(parts["register"])])
    rows.sort(key=lambda row: -(row[8] + row[9] + row[10]))
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["gate", "cells_above", "parent_gate", "registers", "macros",
                         "nested_gates", "tree_cells", "delay_cells", "gate_mw", "tree_mw",
                         "delay_mw", "registers_mw"])
        for row in rows:
            writer.writerow(row[:8] + [f"{value:.4f}" for value in row[8:]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TSV",
                        help="per-instance power table of a run; full, quarter and idle are needed")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files of the standard cells (default: the kit's typical corner)")
    parser.add_argument("--macro-liberty", action="append",
                        help="Liberty files of the macros (default: the two SRAMs)")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--branches", help="CSV of the branch behind each clk gate")
    parser.add_argument("--title", default="Standard-cell power by row (mW) and load ratios")
    args = parser.parse_args()

    try:
        paths = {}
        for item in args.run:
            run, separator, path = item.partition("=")
            if not separator or run not in RUNS or run in paths:
                raise BreakdownError(f"--run {item}: expected one of {', '.join(RUNS)}=TSV, once each")
            paths[run] = path
        if set(paths) != set(RUNS):
            raise BreakdownError(f"runs {', '.join(sorted(set(RUNS) - set(paths)))} are missing")
        tables = {run: read_table(paths[run]) for run in RUNS}
        check_tables(tables)
        design = Design(args.netlist, args.liberty or [CELL_LIBERTY],
                        args.macro_liberty or MACRO_LIBERTY)
        assigned, networks, notes = classify(design, tables)
        rows = summarize(assigned, tables)
    except (OSError, ReadError, BreakdownError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    write_csv(args.csv, rows)
    write_rst(args.rst, rows, args.title)
    if args.branches:
        write_branches(args.branches, networks, assigned, tables)
    width = max(len(row["row"]) for row in rows)
    for row in rows:
        print(f"{row['row']:<{width}}  {row['cells']:7d}  {row['full_mw']:8.3f} {row['quarter_mw']:8.3f} "
              f"{row['idle_mw']:8.3f}  {ratio(row['quarter_over_full']):>6} {ratio(row['idle_over_full']):>6}  "
              f"{row['scales_with_load']}")
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
