#!/usr/bin/env python3
"""Sign-off's power on other workloads as shares of its full-load figure."""

import json
import sys


def figures(path):
    report = json.load(open(path))
    values = report["figures"]
    total = float(values["power_mw"])
    macros = float(values["macro_power_mw"])
    return total, total - macros


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_power_ratios.py FULL_REPORT NAME=REPORT ...")
        return 2
    try:
        full_total, full_cells = figures(sys.argv[1])
        print(f"sign-off full load: {full_total:.3f} mW, {full_cells:.3f} mW in standard cells")
        for argument in sys.argv[2:]:
            name, path = argument.split("=", 1)
            total, cells = figures(path)
            print(f"sign-off {name}: {total:.3f} mW, {100 * total / full_total:.1f}% of full load; "
                  f"standard cells {cells:.3f} mW, {100 * cells / full_cells:.1f}%")
    except (OSError, KeyError, ValueError) as error:
        print(f"sign-off power ratios: cannot read a figure ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
