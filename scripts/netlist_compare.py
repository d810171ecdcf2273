#!/usr/bin/env python3
"""Compare two gate netlists line by line, after renaming instances.

Each --rename OLD=NEW replaces a piece of an instance name in the second
netlist before the comparison, so a netlist whose only change is a new scope
around some instances compares equal. The script prints how many lines each
rename touched and every line that still differs, and fails on any
difference or on a rename that touched nothing.
"""
import argparse
import difflib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW")
    args = parser.parse_args()

    with open(args.reference) as handle:
        reference = handle.read().splitlines()
    with open(args.netlist) as handle:
        netlist = handle.read().splitlines()

    status = 0
    for rule in args.rename:
        if "=" not in rule:
            sys.exit(f"rename {rule!r} is not OLD=NEW")
        old, new = rule.split("=", 1)
        touched = sum(old in line for line in netlist)
        netlist = [line.replace(old, new) for line in netlist]
        print(f"rename {old} -> {new}: {touched} lines")
        if touched == 0:
            print(f"rename {old} found nothing")
            status = 1

    differences = [line for line in difflib.unified_diff(reference, netlist, args.reference, args.netlist, n=0, lineterm="")
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    print(f"reference {len(reference)} lines, netlist {len(netlist)} lines, {len(differences)} lines differ")
    for line in differences[:40]:
        print(line)
    if differences:
        status = 1
    print("NETLIST SAME" if status == 0 else "NETLIST DIFFERS")
    return status


if __name__ == "__main__":
    sys.exit(main())
