#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires.

Scan chains add outputs that the RTL ties low, so equivalence compares the
functional outputs only: the named ports leave the port list and their
declarations become wires, which keeps every driver and load in place.
"""
import re
import sys


def strip(text, names):
    header_end = text.index(");")
    header = text[:header_end]
    for name in names:
        pattern = re.compile(r"(\(\s*|,\s*)" + re.escape(name) + r"(?=\s*[,)]|\s*$)")
        header, count = pattern.subn(lambda match: match.group(1), header, count=1)
        if count != 1:
            raise SystemExit(f"port {name} not found in the module header")
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*$", "", header)
    body = text[header_end:]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body, count=1)
        if count != 1:
            raise SystemExit(f"output declaration of {name} not found")
    return header + body


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_outputs.py IN.v OUT.v [PORT ...]")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, names))


if __name__ == "__main__":
    main()
