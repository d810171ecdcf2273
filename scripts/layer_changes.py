#!/usr/bin/env python3
"""Nets whose wires or vias differ between two DEFs of one design, by layer."""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYER = re.compile(r"^(Via\d|TopVia\d)")


class ReadError(Exception):
    pass


def route_shapes(path):
    """Each net's wire segments and vias, as sets of strings per layer."""
    nets = {}
    vias = {}
    section = None
    net = None
    via = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith(("VIAS ", "NETS ", "SPECIALNETS ")):
                section = text.split()[0]
                continue
            if text.startswith(("END VIAS", "END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue

            # Generated vias and the cut layer of each
            if section == "VIAS":
                if text.startswith("- "):
                    via = text.split()[1]
                layers = re.search(r"\+ LAYERS\s+\S+\s+(\S+)\s+\S+", text)
                rect = re.search(r"\+ (?:RECT|POLYGON)\s+(\S+)", text)
                if layers:
                    vias[via] = layers.group(1)
                elif rect and VIA_LAYER.match(rect.group(1)) and via not in vias:
                    vias[via] = rect.group(1)
                continue
            if text.startswith("- "):
                net = (section, text.split()[1])
                nets[net] = defaultdict(set)
            match = re.search(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s+(\S+)\s+(.*)", text)
            if match is None:
                continue
            if net is None:
                raise ReadError(f"{path}:{number}: route outside a net")
            layer, rest = match.groups()
            groups = []
            words = []
            tokens = rest.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    groups.append(" ".join(tokens[index + 1:close]))
                    index = close + 1
                    continue
                words.append(token)
                index += 1
            if not groups:
                raise ReadError(f"{path}:{number}: route without a point: {text}")

            # Points and patches stay on the layer; a via sits on the last point
            shape = [word for word in words if word in ("RECT", "VIRTUAL")]
            names = [word for word in words if word not in ("RECT", "VIRTUAL", "+", "SHAPE", "MASK")
                     and not re.fullmatch(r"[\d.]+|[A-Z]+", word)]
            if len(groups) > 1 or shape or not names:
                nets[net][layer].add(f"{section} {shape} {groups}")
            for word in names:
                cut = vias.get(word)
                if cut is None and VIA_LAYER.match(word):
                    cut = VIA_LAYER.match(word).group(1)
                if cut is None:
                    raise ReadError(f"{path}:{number}: unknown word {word} in a route")
                nets[net][cut].add(f"{word} {groups[-1]}")
    if not nets:
        raise ReadError(f"{path}: no routed net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--names", type=int, default=8, help="net names shown for each layer")
    parser.add_argument("--held", default="", help="layers that must not change, separated by commas")
    args = parser.parse_args()
    try:
        start = route_shapes(args.start)
        changed = route_shapes(args.changed)
    except ReadError as error:
        print(f"layer_changes: {error}", file=sys.stderr)
        return 2

    by_layer = defaultdict(list)
    for net in sorted(set(start) | set(changed)):
        before = start.get(net, {})
        after = changed.get(net, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                by_layer[layer].append(net[1])

    touched = set()
    for layer in sorted(by_layer, key=lambda name: (name.startswith("Top"), name[-1], name)):
        names = by_layer[layer]
        touched.update(names)
        shown = " ".join(names[:args.names]) + (" ..." if len(names) > args.names else "")
        print(f"{layer:10} {len(names):6} nets  {shown}")
    print(f"layers changed: {' '.join(sorted(by_layer)) or 'none'}; nets changed: {len(touched)}")
    held = [layer for layer in args.held.split(",") if layer]
    broken = [layer for layer in held if layer in by_layer]
    if broken:
        print(f"held layers changed: {' '.join(broken)}")
        return 1
    if held:
        print(f"held layers unchanged: {' '.join(held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
