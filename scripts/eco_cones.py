#!/usr/bin/env python3
"""Synthesized difference of a functional change, and the cones it needs.

Both synthesized netlists and the routed netlist are simulated from the same
random values on every register output, memory output, clock-gate output and
input port. Registers that the new synthesis adds, and those whose data
inputs differ between the two syntheses, must be the listed ones. Their new
D cones are taken from the new synthesis, walking back from each input until
a net whose values equal a net of the layout (or its complement) is found,
so the count is of logic that the layout lacks. A match rests on random
values alone, so equivalence decides whether it was right.
"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import ReadError, pin_bits, read_liberty, read_netlist  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# a match on fewer differing patterns than this is not trusted
MIN_WEIGHT = 64


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|'])")


def compile_function(text, inputs):
    """Liberty function as a Python expression over the input pins."""
    out = []
    for token in FUNCTION_TOKEN.findall(text):
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token == "'":
            raise ReadError(f"postfix complement in '{text}' is not read")
        else:
            if token not in inputs:
                raise ReadError(f"function '{text}' names {token}, which is no input")
            out.append(f"v[{token!r}]")
    return eval("lambda v, MASK=MASK: (" + " ".join(out) + ") & MASK")


class Design:
    """A flat netlist with simulated values on every net."""

    def __init__(self, path, cells, label):
        self.label = label
        self.module = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for target, source in self.module.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for instance in self.module.instances:
            if instance.cell not in cells:
                raise ReadError(f"{path}: cell {instance.cell} of {instance.name} has no Liberty view")
            cell = cells[instance.cell]
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(pin_bits(cell, pin, len(bits)), bits):
                    if net is None:
                        continue
                    net = self.resolve(net)
                    direction = cell.pins.get(pin_bit.split("[")[0], cell.pins.get(pin_bit))
                    if direction == "output":
                        if net in self.driver:
                            raise ReadError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads[net].append((instance.name, pin_bit))
        self.inputs = set()
        for port, direction in self.module.ports.items():
            if direction == "input":
                self.inputs.update(self.module.bits(port))
        self.values = {}
        self.functions = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise ReadError(f"{self.label}: assign loop at {net}")
        return net

    def is_boundary(self, cell):
        return cell.flop or cell.latch or cell.memory or cell.clock_gate

    def pin_net(self, instance_name, pin_bit):
        instance = self.instances[instance_name]
        cell = self.cells[instance.cell]
        for pin, bits in instance.pins.items():
            for name, net in zip(pin_bits(cell, pin, len(bits)), bits):
                if name == pin_bit:
                    return None if net is None else self.resolve(net)
        return None

    def value(self, net):
        """Simulated value of a net, evaluated on demand."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01xXzZ])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = random_word("port/" + current)
                stack.pop()
                continue
            if current not in self.driver:
                # undriven nets read 0, as the checker takes them
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            if self.is_boundary(cell):
                if pin.startswith("Q_N") or pin == "QN":
                    self.values[current] = ~random_word("register/" + name) & MASK
                elif pin == "Q":
                    self.values[current] = register_word(name)
                else:
                    self.values[current] = random_word(f"output/{name}/{pin}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for pin_name, bits in instance.pins.items():
                for pin_bit, bit in zip(pin_bits(cell, pin_name, len(bits)), bits):
                    if cell.pins.get(pin_bit) == "output" or bit is None:
                        continue
                    bit = self.resolve(bit)
                    if bit in self.values:
                        inputs[pin_bit] = self.values[bit]
                    else:
                        missing.append(bit)
            if missing:
                if len(stack) > 200000:
                    raise ReadError(f"{self.label}: combinational loop near {current}")
                stack.extend(missing)
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                if pin not in cell.functions:
                    raise ReadError(f"{cell.name}/{pin} has no function")
                names = [p for p, d in cell.pins.items() if d != "output"]
                self.functions[key] = compile_function(cell.functions[pin], names)
            self.values[current] = self.functions[key](inputs)
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: instance for name, instance in self.instances.items()
                if self.cells[instance.cell].flop}

    def data_pins(self, name):
        """Input pins of a register other than its clock and scan pins."""
        cell = self.cells[self.instances[name].cell]
        return sorted(pin for pin, direction in cell.pins.items()
                      if direction == "input" and pin not in cell.clock_pins
                      and pin not in ("SCD", "SCE"))


# Registers whose random values would hide a compare: the determinant's
# upper half is mostly zero, so that it often lies within a threshold's
# reach and both outcomes of the singular tests occur
SPARSE = re.compile(r"u_solver\.res_det\[(1[6-9]|2[0-9]|3[01])\]")


def register_word(name):
    word = random_word("register/" + name)
    if SPARSE.match(name):
        for round_ in range(3):
            word &= random_word(f"register/{name}/{round_}")
    return word


def weight(word):
    ones = bin(word).count("1")
    return min(ones, WIDTH - ones)


def is_buffer(cell):
    function = cell.functions.get("X") or cell.functions.get("Y") or ""
    return function.replace(" ", "") in ("A", "(A)")


def by_value_of(layout, word):
    """Layout nets that carry this value, roots first."""
    found = []
    for net in layout.driver:
        if layout.value(net) == word:
            found.append((0, net))
    return sorted(found)[:8]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--registers", required=True, help="file of the registers that must change")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a layout net may reach")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Design(args.old, cells, "old synthesis")
    new = Design(args.new, cells, "new synthesis")
    layout = Design(args.layout, cells, "layout")

    # Cells by kind in the two syntheses
    old_kinds = defaultdict(int)
    new_kinds = defaultdict(int)
    for design, kinds in ((old, old_kinds), (new, new_kinds)):
        for instance in design.instances.values():
            kinds[instance.cell] += 1
    print(f"synthesis: {sum(old_kinds.values())} cells before, {sum(new_kinds.values())} after; kinds that differ:")
    for kind in sorted(set(old_kinds) | set(new_kinds)):
        if old_kinds[kind] != new_kinds[kind]:
            print(f"  {kind:<28} {old_kinds[kind]:>6} {new_kinds[kind]:>6} {new_kinds[kind] - old_kinds[kind]:+d}")
    old_flops = sum(count for kind, count in old_kinds.items() if cells[kind].flop)
    new_flops = sum(count for kind, count in new_kinds.items() if cells[kind].flop)
    print(f"registers: {old_flops} before, {new_flops} after")

    # Registers whose next state changed, and registers that the new RTL adds
    old_registers = old.registers()
    new_registers = new.registers()
    only_old = sorted(set(old_registers) - set(new_registers))
    if only_old:
        raise SystemExit(f"registers of the released RTL are gone: {only_old[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name in sorted(new_registers):
        for pin in new.data_pins(name):
            new_net = new.pin_net(name, pin)
            if name in added:
                changed.append((name, pin))
                continue
            old_net = old.pin_net(name, pin)
            if new.value(new_net) != old.value(old_net):
                changed.append((name, pin))
    others = []
    for name, instance in new.instances.items():
        cell = cells[instance.cell]
        if cell.memory:
            for pin, direction in cell.pins.items():
                if direction == "input" and pin not in cell.clock_pins:
                    net_new, net_old = new.pin_net(name, pin), old.pin_net(name, pin)
                    if net_new and new.value(net_new) != old.value(net_old):
                        others.append(f"{name}/{pin}")
    for port, direction in new.module.ports.items():
        if direction == "output":
            for bit in new.module.bits(port):
                if new.value(bit) != old.value(bit):
                    others.append(bit)
    if others:
        raise SystemExit(f"the change reaches more than registers: {others[:10]}")

    expected = set()
    with open(args.registers) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if line:
                expected.add(line)
    found = {name for name, _ in changed}
    if found != expected:
        raise SystemExit("changed and added registers differ from the list: "
                         f"unexpected {sorted(found - expected)}, unchanged {sorted(expected - found)}")
    for name in added:
        print(f"register added: {name} ({new.instances[name].cell})")
    for name, pin in changed:
        if name not in added and name not in layout.instances:
            raise SystemExit(f"register {name} is not in the layout")
        clock = [p for p in cells[new.instances[name].cell].clock_pins]
        if name in added:
            for pin_name in clock:
                net = new.pin_net(name, pin_name)
                matches = [n for (_, n) in by_value_of(layout, new.value(net))] if net else []
                print(f"register added: {name}/{pin_name} is clocked like layout nets {matches[:4]}")
    print(f"register inputs changed or added: {len(changed)}")

    # Layout nets by value, roots ahead of buffers, then the fewest loads
    by_value = defaultdict(list)
    for net in list(layout.driver) + sorted(layout.inputs):
        word = layout.value(net)
        if weight(word) < MIN_WEIGHT:
            continue
        driver = layout.driver.get(net)
        buffered = driver is not None and is_buffer(cells[layout.instances[driver[0]].cell])
        by_value[word].append(((buffered, len(layout.loads.get(net, []))), net))
    for candidates in by_value.values():
        candidates.sort()
    added_loads = defaultdict(int)

    def layout_net(word, uses):
        """A layout net of this value that can take these loads, if any."""
        for (_, loads), net in by_value.get(word, []):
            if loads + added_loads[net] + uses <= args.max_fanout:
                added_loads[net] += uses
                return net
        for (_, loads), net in by_value.get(word, []):
            print(f"full: layout net {net} has {loads + added_loads[net]} loads and would take {uses} more")
            added_loads[net] += uses
            return net
        return None

    # Cones of the new synthesis, cut where the layout has the net
    mapped = {}
    new_cells = []
    connections = []
    nets = []
    inverters = {}
    counter = {"cell": 0, "net": 0}

    def new_name(kind):
        counter[kind] += 1
        return f"{args.prefix}_{kind}_{counter[kind]}"

    def map_net(net):
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        word = new.value(net)
        if re.fullmatch(r"1'b[01]", net):
            tie = new_name("cell")
            master, pin = ("sg13g2_tiehi", "L_HI") if word == MASK else ("sg13g2_tielo", "L_LO")
            out = new_name("net")
            new_cells.append((tie, master))
            nets.append(out)
            connections.append((tie, pin, out))
            mapped[net] = out
            return out
        uses = max(1, len(new.loads.get(net, [])))
        source = layout_net(word, uses)
        if source is not None:
            mapped[net] = source
            return mapped[net]
        complement = ~word & MASK
        source = None if complement in inverters else layout_net(complement, 1)
        if complement in inverters or source is not None:
            if complement not in inverters:
                inverter = new_name("cell")
                out = new_name("net")
                new_cells.append((inverter, "sg13g2_inv_1"))
                nets.append(out)
                connections.append((inverter, "A", source))
                connections.append((inverter, "Y", out))
                inverters[complement] = out
            mapped[net] = inverters[complement]
            return mapped[net]
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new cone has no driver and no match in the layout")
        name, pin = new.driver[net]
        instance = new.instances[name]
        cell = cells[instance.cell]
        if new.is_boundary(cell):
            if name not in added:
                raise SystemExit(f"register or macro output {name}/{pin} has no match in the layout")
            out = f"{name}/{pin}"
            mapped[net] = out
            return out
        copy = new_name("cell")
        out = new_name("net")
        mapped[net] = out
        new_cells.append((copy, cell.name))
        nets.append(out)
        for pin_name, bits in instance.pins.items():
            for pin_bit, bit in zip(pin_bits(cell, pin_name, len(bits)), bits):
                if bit is None:
                    continue
                if cell.pins.get(pin_bit) == "output":
                    if new.resolve(bit) != net:
                        raise SystemExit(f"cell {cell.name} has more than one output in use")
                    connections.append((copy, pin_bit, out))
                else:
                    connections.append((copy, pin_bit, map_net(bit)))
        return out

    sys.setrecursionlimit(100000)
    registers = []
    for name, pin in changed:
        registers.append((name, pin, map_net(new.pin_net(name, pin))))

    # Loads that the patch puts on layout nets, held to the fanout limit
    layout_loads = defaultdict(int)
    for name, pin, net in connections:
        if net in layout.driver and not pin.startswith(("X", "Y")):
            layout_loads[net] += 1
    for net, count in layout_loads.items():
        if len(layout.loads.get(net, [])) + count > args.max_fanout:
            print(f"over the limit: layout net {net} would reach {len(layout.loads[net]) + count} loads")

    def word(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the two syntheses and the layout's netlist\n")
        out.write(f"set eco_nets {{{' '.join(word(net) for net in nets)}}}\n")
        out.write("set eco_cells {\n")
        for name, master in new_cells:
            out.write(f"  {{{word(name)} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{word(name)} {pin} {word(net)}}}\n")
        out.write("}\nset eco_registers {\n")
        for name, pin, net in registers:
            out.write(f"  {{{word(name)} {pin} {word(net)}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for _, master in new_cells:
        masters[master] += 1
    print(f"cells to add: {len(new_cells)} ({', '.join(f'{m} {n}' for m, n in sorted(masters.items()))})")
    for name, pin, net in registers:
        print(f"register {name}/{pin} <- {net}")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        raise SystemExit(f"eco_cones: {error}")
