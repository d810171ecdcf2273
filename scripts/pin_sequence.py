#!/usr/bin/env python3
"""Signal pin sequence along each edge against a released pin order, coordinates aside."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from pin_order import EDGES, PinError, order_pins, read_pins

# Supply pins: five of each, on the north and south edges only
SUPPLY_PINS = {"VDD": 5, "VSS": 5}
SUPPLY_EDGES = ("north", "south")

TITLE = re.compile(r"(North|East|South|West) edge$")
RULE = re.compile(r"=+(?:  +=+)+$")
HEADER = re.compile(r"Pins\s+Count\s+Direction\s+Layer\s")
ROW = re.compile(r"``([^`\s]+)``\s+(\d+)\s+(input|output|inout)\s+\S+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+\d+\.\d+(?: to \d+\.\d+)?$")
BUS_RUN = re.compile(r"(.+)\[(\d+):(\d+)\]")


class SequenceError(Exception):
    pass


class Edge:
    def __init__(self):
        self.signals = []
        self.supplies = Counter()


def expand(label, count, where):
    """Single pins of a table row, such as win_data[0] to win_data[24] for win_data[0:24]."""
    run = BUS_RUN.fullmatch(label)
    if run:
        base, first, last = run.group(1), int(run.group(2)), int(run.group(3))
        step = 1 if last >= first else -1
        bits = range(first, last + step, step)
        if len(bits) != count:
            raise SequenceError(f"{where}: {label} holds {len(bits)} bits, the row counts {count}")
        return [f"{base}[{bit}]" for bit in bits]
    if count != 1:
        raise SequenceError(f"{where}: {label} counts {count} pins without a bit range")
    return [label]


def read_rst(path):
    """Edges of a pin order document, with each bus run expanded into its pins."""
    edges = {}
    edge = None
    state = "text"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()

        # A run whose bits are out of order has only its first bits in a note
        if text.startswith("The bits of "):
            raise SequenceError(f"{where}: bits out of order, which the table cannot give one by one")

        if state == "text":
            title = TITLE.match(text)
            if title and number < len(lines) and re.fullmatch(r"-+", lines[number].strip()):
                edge = title.group(1).lower()
                if edge in edges:
                    raise SequenceError(f"{where}: second {edge} edge")
                edges[edge] = Edge()
            elif RULE.match(text):
                if edge is None or edges[edge].signals or edges[edge].supplies:
                    raise SequenceError(f"{where}: table outside an edge or second table on one edge")
                state = "header"
        elif state == "header":
            if not HEADER.match(text):
                raise SequenceError(f"{where}: cannot parse table header: {text}")
            state = "header rule"
        elif state == "header rule":
            if not RULE.match(text):
                raise SequenceError(f"{where}: no rule under the table header")
            state = "rows"
        elif RULE.match(text):
            state = "text"
        else:
            row = ROW.match(text)
            if not row:
                raise SequenceError(f"{where}: cannot parse table row: {text}")
            label, count = row.group(1), int(row.group(2))
            if label in SUPPLY_PINS:
                edges[edge].supplies[label] += count
            else:
                edges[edge].signals += expand(label, count, where)

    if state != "text":
        raise SequenceError(f"{path}: ends inside a table")
    missing = [name for name in EDGES if name not in edges]
    if missing:
        raise SequenceError(f"{path}: no table for the {', '.join(missing)} edge")
    return edges


def read_def(path):
    try:
        outline, scale, pins = read_pins(path)
        ordered = order_pins(outline, scale, pins)
    except PinError as error:
        raise SequenceError(f"{path}: {error}") from error
    edges = {}
    for name in EDGES:
        edges[name] = Edge()
        for pin in ordered[name]:
            if pin["supply"]:
                edges[name].supplies[pin["pin"]] += 1
            else:
                edges[name].signals.append(pin["pin"])
    return edges


def read_edges(path):
    try:
        return read_def(path) if path.suffix.lower() == ".def" else read_rst(path)
    except OSError as error:
        raise SequenceError(f"{path}: {error.strerror}") from error


def compare(reference, candidate):
    """Report lines and whether the signal sequence and the supply pins pass."""
    lines = []
    passed = True
    for name in EDGES:
        ours, theirs = candidate[name].signals, reference[name].signals
        counted = f"{len(ours)} signal pins" + ("" if len(ours) == len(theirs) else f" against {len(theirs)}")
        if ours == theirs:
            lines.append(f"{name}: {counted}, same sequence")
            continue
        passed = False
        position = next((index for index, (one, other) in enumerate(zip(ours, theirs)) if one != other),
                        min(len(ours), len(theirs)))
        if position < min(len(ours), len(theirs)):
            found = f"{ours[position]} where the reference has {theirs[position]}"
        elif len(ours) < len(theirs):
            found = f"the edge ends where the reference has {theirs[position]}"
        else:
            found = f"{ours[position]} after the reference's last pin"
        lines.append(f"{name}: {counted}, first difference at position {position + 1}: {found}")

    totals = Counter()
    for name in EDGES:
        supplies = candidate[name].supplies
        totals += supplies
        lines.append(f"{name}: supply " + ", ".join(f"{pin} {supplies[pin]}" for pin in SUPPLY_PINS))
        others = sorted(set(supplies) - set(SUPPLY_PINS))
        if others:
            passed = False
            lines.append(f"{name}: supply pins of other names: {', '.join(others)}")
        if name not in SUPPLY_EDGES and sum(supplies.values()):
            passed = False
            lines.append(f"{name}: supply pins outside the {' and '.join(SUPPLY_EDGES)} edges")
    wrong = [f"{pin} {totals[pin]} of {count}" for pin, count in SUPPLY_PINS.items() if totals[pin] != count]
    if wrong:
        passed = False
        lines.append(f"supply: {', '.join(wrong)}")
    else:
        lines.append("supply: " + ", ".join(f"{pin} {count}" for pin, count in SUPPLY_PINS.items()))
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="released pin order document")
    parser.add_argument("candidate", type=Path, help="final DEF, or a pin order document")
    args = parser.parse_args()

    try:
        reference = read_edges(args.reference)
        candidate = read_edges(args.candidate)
    except SequenceError as error:
        print(f"pin_sequence: {error}", file=sys.stderr)
        return 1

    lines, passed = compare(reference, candidate)
    print("\n".join(lines))
    verdict = "PASS, {} has the signal pin sequence of {}" if passed else "FAIL, {} differs from {}"
    print("pin_sequence: " + verdict.format(args.candidate, args.reference))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
