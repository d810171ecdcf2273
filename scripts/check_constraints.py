#!/usr/bin/env python3
"""Check that the hand-off constraints stand alone and note where their port delays count from."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

# Written values carry four decimals of a nanosecond
TOLERANCE_NS = 0.0001

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing",
    "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "set_operating_conditions",
    "set_wire_load_mode", "set_wire_load_model", "set_sense", "set_ideal_network",
    "set_min_pulse_width", "set_data_check", "set_logic_zero", "set_logic_one",
}
QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


class CheckError(Exception):
    pass


def statements(path):
    """Logical lines of an SDC file, continuations joined, comments dropped."""
    joined = re.sub(r"\\\n", " ", path.read_text())
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def plain_sdc_faults(path):
    faults = []
    for number, line in statements(path):
        command = line.split()[0]
        if command not in COMMANDS:
            faults.append(f"line {number}: {command} is no SDC command")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: [{query} ...] is no object query")
        if "$" in bare:
            faults.append(f"line {number}: a variable is read")
        if "-reference_pin" in line:
            faults.append(f"line {number}: a delay counts from a reference pin")
        if command in ("set_input_delay", "set_output_delay"):
            if not re.match(r"\S+\s+-?\d+(\.\d+)?(e-?\d+)?\s", line):
                faults.append(f"line {number}: the delay is not a number")
    return faults


def read_table(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def port_delays(path):
    delays = {}
    for row in read_table(path):
        try:
            delays[(row["port"], row["clock"], row["delay"], row["edge"])] = float(row["ns"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unreadable row {row}")
    return delays


def check_case(case, sdc, ports):
    """Faults of one mode at one corner, and the largest difference in ns."""
    if not sdc.is_file() or not sdc.read_text().strip():
        raise CheckError(f"{sdc} is missing or empty")
    faults = plain_sdc_faults(sdc)
    written = port_delays(ports / f"{case}.written.tsv")
    read_back = port_delays(ports / f"{case}.readback.tsv")
    for key in sorted(written.keys() - read_back.keys()):
        faults.append(f"{' '.join(key)} is not read back")
    for key in sorted(read_back.keys() - written.keys()):
        faults.append(f"{' '.join(key)} appears only when read back")
    largest = 0.0
    for key in sorted(written.keys() & read_back.keys()):
        difference = read_back[key] - written[key]
        largest = max(largest, abs(difference))
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{' '.join(key)}: {written[key]:.6f} ns written, {read_back[key]:.6f} ns read back")
    return faults, len(written), largest


def write_note(path, top, cases, ports):
    rows = []
    for case in cases:
        mode, corner = case.split("_", 1)
        for row in read_table(ports / f"{case}.reference.tsv"):
            rows.append([mode, row["clock"], corner, row["reference"], f"{float(row['early_ns']):.4f}",
                         f"{float(row['late_ns']):.4f}", f"{float(row['mean_ns']):.4f}"])
    text = textwrap.fill(
        f"The port budgets of {top} count from the mean clock arrival at the block's registers. The "
        "hand-off constraints hold them as plain times from the clock's edge at the block's clock port, "
        "driven by the cell that the constraints name. Each budget is moved by the clock's arrival at a "
        "reference register, the register nearest the mean at that corner. An input's -max delay is its "
        "budget plus the late arrival and its -min delay its budget plus the early arrival. An output's "
        "-max delay is its budget less the early arrival and its -min delay its budget less the late "
        "arrival. Early and late differ by the on-chip variation derates. The numbers give a path no "
        "credit for the clock buffers it shares with the reference register, so they are slightly "
        "pessimistic.", 78, break_on_hyphens=False)
    header = ["Mode", "Clock", "Corner", "Reference register", "Early (ns)", "Late (ns)", "Mean (ns)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [f"Port delays of {top}", "", text, ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.rjust(width) if column > 3 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="MODE_CORNER")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc-dir", type=Path, required=True, help="folder of TOP_MODE_CORNER.sdc")
    parser.add_argument("--ports", type=Path, required=True, help="folder of the port delay tables")
    parser.add_argument("--note", type=Path, help="where the port delays count from, as text")
    args = parser.parse_args()

    failed = False
    for case in args.cases:
        sdc = args.sdc_dir / f"{args.top}_{case}.sdc"
        try:
            faults, count, largest = check_case(case, sdc, args.ports)
        except CheckError as error:
            faults, count, largest = [str(error)], 0, 0.0
        verdict = "FAIL" if faults else "pass"
        print(f"{verdict} {sdc.name}: {count} port delays read back, largest difference {largest * 1000:.3f} ps")
        for fault in faults[:20]:
            print(f"    {fault}")
        if len(faults) > 20:
            print(f"    and {len(faults) - 20} more")
        failed |= bool(faults)

    if args.note:
        try:
            write_note(args.note, args.top, args.cases, args.ports)
        except (CheckError, KeyError, ValueError) as error:
            print(f"FAIL note: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
