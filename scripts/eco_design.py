#!/usr/bin/env python3
"""Design description of a patched copy, with paths from the project's root."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
parser.add_argument("output")
parser.add_argument("--runs", help="file of the bench runs that the description lists, one set of plusargs a line")
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.copy.rstrip("/") + "/"


def moved(paths):
    return [prefix + path for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
# the testbench reads its case sets from the copy, not from the released tree
bench["defines"] = ["MVR_CASES=\"%stests/cases/\"" % prefix]
design["model"] = prefix + design["model"]
if args.runs:
    runs = []
    for line in open(args.runs):
        line = line.split("#")[0].strip()
        if line:
            runs.append(line)
    bench["plusargs"] = runs

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
