#!/usr/bin/env python3
"""Power report of the three power runs on the routed block, with sign-off's own power figures."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

RUNS = ("workload", "quarter", "idle")
RUN_NAMES = {"workload": "full load", "quarter": "quarter load", "idle": "idle"}
MAX_CYCLES = 50000
CYCLES_PER_VECTOR = 32
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj")
POWER_COLUMNS = ("window_ns", "window_cycles", "standard_cell_mw", "sequential_mw", "combinational_mw",
                 "clock_mw", "macro_mw", "total_mw", "plusargs", "period_ns", "cycles", "bench_summary",
                 "standard_cell_internal_mw", "standard_cell_switching_mw", "standard_cell_leakage_mw")
# Clock power adds up from figures of three decimals
CLOCK_TOLERANCE_MW = 0.005


class ReportError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing input {path}")
    return path


def number(row, column, where):
    try:
        return float(row[column])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{where}: no figure {column}")


# Inputs

def read_signoff(folder, layout_hash):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as file:
        report = json.load(file)
    if layout_hash not in report.get("inputs", {}).values():
        raise ReportError(f"{path} was made from another layout")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ReportError(f"{path} has no power check")
    figures = {}
    for name in SIGNOFF_FIGURES:
        value = report.get("figures", {}).get(name)
        if value is None:
            raise ReportError(f"{path} has no figure {name}")
        figures[name] = float(value)
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    if "total" not in items:
        raise ReportError(f"{path}: the power check has no item total")
    return {"path": path, "verdict": report.get("verdict"), "status": power.get("status"),
            "figures": figures, "items": items}


def read_power_runs(folder, netlist, signoff):
    inputs_path = need(os.path.join(folder, "inputs.csv"))
    with open(inputs_path) as file:
        inputs = {row["input"]: row for row in csv.DictReader(file)}
    if inputs.get("netlist", {}).get("sha256") != file_hash(netlist):
        raise ReportError(f"{inputs_path}: the power runs read another netlist than {netlist}")
    spef = inputs.get("spef", {}).get("path")
    if not spef:
        raise ReportError(f"{inputs_path}: the power runs read no extracted parasitics")
    signoff_spef = need(os.path.join(signoff, "parasitics", os.path.basename(spef)))
    if inputs["spef"]["sha256"] != file_hash(signoff_spef):
        raise ReportError(f"{inputs_path}: the power runs read other parasitics than {signoff_spef}")

    power_path = need(os.path.join(folder, "power.csv"))
    with open(power_path) as file:
        rows = {row["run"]: row for row in csv.DictReader(file)}
    runs = {}
    for run in RUNS:
        row = rows.get(run)
        if row is None:
            raise ReportError(f"{power_path}: no run {run}")
        missing = [column for column in POWER_COLUMNS if not row.get(column)]
        if missing:
            raise ReportError(f"{power_path}: run {run} has no {', '.join(missing)}")
        figures = {column: number(row, column, f"{power_path} run {run}") for column in POWER_COLUMNS
                   if column not in ("plusargs", "bench_summary")}
        load = dict((name, int(count)) for count, name in
                    re.findall(r"(\d+) (results|pass-through beats|ring frames|status reads)",
                               row["bench_summary"]))
        if len(load) != 4:
            raise ReportError(f"{power_path}: cannot read the load of run {run}: {row['bench_summary']}")
        runs[run] = dict(figures, plusargs=row["plusargs"], load=load)
    return runs, spef


def read_clock_power(folder, runs):
    path = need(os.path.join(folder, "clock_power.log"))
    with open(path) as file:
        lines = re.findall(r"^CLOCK POWER (\S+)\s+(\S+)\s+root\s+(\d+) cells\s+(\S+) mW\s+gates\s+(\d+) cells"
                           r"\s+(\S+) mW\s+gated\s+(\d+) cells\s+(\S+) mW$", file.read(), re.M)
    clocks = {}
    for run, clock, root_cells, root, gate_cells, gates, gated_cells, gated in lines:
        clocks.setdefault(run, {})[clock] = {
            "root": float(root), "gates": float(gates), "gated": float(gated),
            "cells": (int(root_cells), int(gate_cells), int(gated_cells))}
    for run in RUNS:
        if run not in clocks:
            raise ReportError(f"{path}: no clock power of run {run}")
        total = sum(sum(sides[side] for side in ("root", "gates", "gated")) for sides in clocks[run].values())
        if abs(total - runs[run]["clock_mw"]) > CLOCK_TOLERANCE_MW:
            raise ReportError(f"{path}: run {run} adds up to {total:.3f} mW of clock power, "
                              f"the power runs give {runs[run]['clock_mw']:.3f} mW; "
                              f"the clock power is from other runs")
    return clocks


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_report(args, layout_hash, signoff, runs, clocks, spef, extra):
    full = runs["workload"]
    lines = [f"Power report of the {args.top} block",
             f"Made by scripts/power_report.py from {args.power} and {signoff['path']}",
             "",
             f"Layout {args.def_file} (sha256 {layout_hash}), netlist {args.netlist},",
             f"parasitics {spef} from sign-off's extraction, typical corner.",
             ""]

    # Runs
    lines += ["Runs", ""]
    rows = []
    for run in RUNS:
        figures = runs[run]
        rows.append([run, RUN_NAMES[run], figures["plusargs"],
                     f"{figures['period_ns']:.3f} ns ({1e3 / figures['period_ns']:.1f} MHz)",
                     f"{figures['cycles']:.0f}", f"{figures['window_cycles']:.0f}",
                     f"{figures['window_ns'] / 1e3:.2f} us"])
    lines += table(["run", "load", "plusargs", "clk", "cycles", "window, cycles", "window"], rows)
    lines += [""]
    rows = []
    for run in RUNS:
        load = runs[run]["load"]
        rate = load["results"] * CYCLES_PER_VECTOR / runs[run]["window_cycles"]
        rows.append([run, load["results"], f"{rate:.3f}", load["pass-through beats"], load["ring frames"],
                     load["status reads"]])
    lines += table(["run", "vectors", f"vectors per {CYCLES_PER_VECTOR} cycles", "bus beats", "ring frames",
                    "status reads"], rows)
    lines += ["",
              f"Cycles count the bench's whole run in clk cycles, each under {MAX_CYCLES:,}. Power is",
              "averaged over the window, which opens when traffic starts and so leaves out reset and",
              "configuration. The vector rate is taken over the window. ring_clk runs at the bench's",
              "own period in every run.",
              ""]

    # Power
    lines += ["Power in the window, mW", ""]

    def row(label, key, digits=3):
        return [label] + [f"{key(runs[run]):.{digits}f}" for run in RUNS]

    rows = [
        row("standard cells, internal", lambda figures: figures["standard_cell_internal_mw"]),
        row("standard cells, switching", lambda figures: figures["standard_cell_switching_mw"]),
        row("standard cells, leakage", lambda figures: figures["standard_cell_leakage_mw"], 4),
        row("standard cells", lambda figures: figures["standard_cell_mw"]),
        row("  registers", lambda figures: figures["sequential_mw"]),
        row("  logic", lambda figures: figures["combinational_mw"]),
        row("  clock network", lambda figures: figures["clock_mw"]),
    ]
    for clock in sorted({clock for run in RUNS for clock in clocks[run]}):
        for index, (side, label) in enumerate((("root", "ahead of the gates"), ("gates", "the gates"),
                                               ("gated", "behind the gates"))):
            cells = [clocks[run].get(clock, {}).get("cells", (0, 0, 0))[index] for run in RUNS]
            if not any(cells):
                continue
            ungated = not any(clocks[run].get(clock, {}).get("cells", (0, 0, 0))[1] for run in RUNS)
            label = "tree, no gates" if ungated else label
            rows.append([f"    {clock}, {label} ({max(cells)} cells)"] +
                        [f"{clocks[run].get(clock, {}).get(side, 0.0):.3f}" for run in RUNS])
    rows += [row("macros", lambda figures: figures["macro_mw"]),
             row("total", lambda figures: figures["total_mw"])]
    lines += table(["", *RUNS], rows)
    lines += [""]

    # Ratios
    lines += ["Against full load", ""]

    def ratio(label, key):
        return [label] + [f"{100 * key(runs[run]) / key(full):.1f}%" if key(full) else "-" for run in RUNS]

    lines += table(["", *RUNS], [
        ratio("standard cells", lambda figures: figures["standard_cell_mw"]),
        ratio("clock network", lambda figures: figures["clock_mw"]),
        ratio("macros", lambda figures: figures["macro_mw"]),
        ratio("total", lambda figures: figures["total_mw"])])
    lines += [""]

    # Sign-off
    figures = signoff["figures"]
    lines += ["Sign-off's power run", "",
              f"Sign-off ({signoff['path']}, verdict {signoff['verdict']}, power check {signoff['status']}):",
              f"{signoff['items']['total']}."]
    for name, text in sorted(signoff["items"].items()):
        if name.startswith("period/"):
            lines.append(f"{name}: {text}.")
    lines += [""]
    rows = [[name, f"{figures[name]:.4f}" if name.endswith("_mw") else f"{figures[name]:.3f}"]
            for name in SIGNOFF_FIGURES]
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    rows.append(["standard cells (power_mw less macros and pads)", f"{cells:.4f}"])
    lines += table(["figure", "value"], rows)
    lines += ["",
              f"Sign-off averages its whole run ({figures['workload_ns'] / 1e3:.2f} us), reset and configuration",
              f"included, where the window above covers {full['window_ns'] / 1e3:.2f} us of traffic. Full load here is",
              f"{100 * (full['total_mw'] / figures['power_mw'] - 1):+.1f}% against sign-off's figure.",
              ""]

    if extra:
        lines += ["Sign-off's power on the other runs", ""]
        rows = [["workload", "test=workload", f"{figures['power_mw']:.3f}", f"{cells:.3f}", "100.0%", "100.0%",
                 signoff["path"]]]
        for run, record in extra.items():
            other = record["figures"]
            other_cells = other["power_mw"] - other["macro_power_mw"] - other["pad_power_mw"]
            rows.append([run, record["items"]["total"].split(" on the run ")[-1].split(",")[0],
                         f"{other['power_mw']:.3f}", f"{other_cells:.3f}",
                         f"{100 * other['power_mw'] / figures['power_mw']:.1f}%",
                         f"{100 * other_cells / cells:.1f}%", record["path"]])
        lines += table(["run", "sign-off workload", "total mW", "standard cells mW", "total / full",
                        "standard cells / full", "report"], rows)
        lines += [""]

    with open(args.out, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power runs")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the power runs")
    parser.add_argument("--signoff-run", action="append", default=[], metavar="RUN=FOLDER",
                        help="sign-off's power run on another bench run, on the same layout")
    parser.add_argument("--top", default="mvr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        layout_hash = file_hash(need(args.def_file))
        need(args.netlist)
        signoff = read_signoff(args.signoff, layout_hash)
        runs, spef = read_power_runs(args.power, args.netlist, args.signoff)
        for run in RUNS:
            if runs[run]["cycles"] >= MAX_CYCLES:
                raise ReportError(f"run {run} took {runs[run]['cycles']:.0f} cycles, "
                                  f"the limit is {MAX_CYCLES:,}")
        clocks = read_clock_power(args.power, runs)
        extra = {}
        for item in args.signoff_run:
            run, _, folder = item.partition("=")
            extra[run] = read_signoff(folder, layout_hash)
        write_report(args, layout_hash, signoff, runs, clocks, spef, extra)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"power report: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    print(f"power report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
