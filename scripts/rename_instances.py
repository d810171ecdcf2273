#!/usr/bin/env python3
"""Copy of a netlist with instances renamed by a map of 'instance new_name' lines."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("map")
parser.add_argument("output")
args = parser.parse_args()

renames = {}
for number, line in enumerate(open(args.map), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    words = line.split()
    if len(words) != 2:
        sys.exit(f"{args.map}:{number}: not 'instance new_name': {line}")
    old, new = (word.replace("\\[", "[").replace("\\]", "]") for word in words)
    renames[old] = new


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


text = open(args.netlist).read()
for old, new in renames.items():
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(old).rstrip()) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new) + match.group(2), text)
    if count != 1:
        sys.exit(f"{args.netlist}: instance {old} found {count} times")
    if re.search(r"^\s*\w+\s+" + re.escape(verilog_name(new).rstrip()) + r"\s*\(", text, re.M) is None:
        sys.exit(f"{args.netlist}: {new} was not written")
open(args.output, "w").write(text)
print(f"{len(renames)} instances renamed")
