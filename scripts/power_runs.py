#!/usr/bin/env python3
"""Power of the bench's three power runs on a gate-level netlist, and the load ratios."""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from netlist_reader import ReadError, pin_bits, read_liberty, read_netlist

RUNS = ("workload", "quarter", "idle")
# Core clock period, from the design description
PERIOD_NS = None
SCOPE = "mvr_tb.dut"
SRAM_MASTERS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
# Standard cells as sign-off reads them, from the flow platform
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
LIBERTY = [f"{PLATFORM_LIB}/sg13g2_stdcell_typ_1p20V_25C.lib"] + \
          [f"{KIT}/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib" for master in SRAM_MASTERS]
SIMULATION_TIMEOUT = 1800
POWER_TIMEOUT = 1800

# Limits, as fractions of the workload run's power
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
# Release 1.2's own target, under the specification's limit
RELEASE_QUARTER_TARGET = 0.38

# Every run turns on the bench's status polling as its traffic starts, so the
# window opens there and leaves out both power-up resets and the first
# configuration. The probe run stops at that point.
WINDOW_MONITOR = """\
`timescale 1ps/1ps
module power_window (input logic start);
  initial begin
    @(posedge start);
    $display("POWER WINDOW START %0d", $time);
    if ($test$plusargs("power_probe"))
      $finish;
  end
endmodule

bind mvr_tb power_window window (.start(poll_on));
"""


class CheckError(Exception):
    pass


def make_command(expression, **variables):
    """A command line from the tools' make include, with make's own quoting."""
    rule = f"show-command: ; @printf '%s\\n' '{expression}'"
    settings = [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                             "--eval", rule, "show-command", *settings],
                            capture_output=True, text=True)
    words = shlex.split(result.stdout)
    if result.returncode != 0 or not words:
        raise CheckError(f"tools/tools.mk gives no command for {expression}: "
                         f"{result.stderr.strip()[-400:]}")
    return words


def run_logged(command, log_path, timeout, environment=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log {log_path}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log {log_path}:\n{tail}")
    return text, time.time() - started


# Simulation

def write_file_list(out_dir, netlist, design):
    with open(design) as file:
        bench = json.load(file)["bench"]
    sram = f"{KIT}/sg13g2_sram/verilog"
    cells = f"{KIT}/sg13g2_stdcell/verilog"
    lines = ["+define+FUNCTIONAL"]
    # The bench's own defines go into a file read first, since a file list
    # drops the quotes of a string value
    defines = bench.get("defines") or []
    if defines:
        header = os.path.join(out_dir, "bench_defines.svh")
        with open(header, "w") as file:
            for define in defines:
                name, _, value = define.partition("=")
                file.write(f"`define {name} {value}\n")
        lines.append(header)
    lines += [f"+incdir+{folder}" for folder in bench["inc"]]
    lines += [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    lines += [f"{sram}/{master}.v" for master in SRAM_MASTERS]
    lines += [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v", netlist]
    lines += bench["files"]
    monitor = os.path.join(out_dir, "power_window.sv")
    with open(monitor, "w") as file:
        file.write(WINDOW_MONITOR)
    lines.append(monitor)
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path, bench["top"]


def simulate(run, out_dir, file_list, top):
    plusargs = [f"+test={run}", f"+period_ns={PERIOD_NS}"]

    # Probe for the window's start
    probe = make_command("$(call run_activity,%s,%s,%s,%s,0)" % (
        file_list, top, os.path.join(out_dir, f"{run}.probe.saif"), SCOPE))
    text, probe_seconds = run_logged(probe + plusargs + ["+power_probe"],
                                     os.path.join(out_dir, f"{run}.probe.log"), SIMULATION_TIMEOUT)
    os.remove(os.path.join(out_dir, f"{run}.probe.saif"))
    found = re.findall(r"^POWER WINDOW START (\d+)$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"run {run}: the probe found no start of the window")
    start = int(found[0])

    # Whole run, activity from the window's start
    activity = os.path.join(out_dir, f"{run}.activity.saif")
    command = make_command("$(call run_activity,%s,%s,%s,%s,%d)" % (
        file_list, top, activity, SCOPE, start))
    log_path = os.path.join(out_dir, f"{run}.sim.log")
    text, seconds = run_logged(command + plusargs, log_path, SIMULATION_TIMEOUT)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "POWER WINDOW START %d" % start not in lines or \
            not any(line == "BENCH PASS" for line in lines) or \
            any(re.search(r"BENCH FAIL|ERROR|Error|Assertion", line) for line in lines):
        raise CheckError(f"run {run} did not pass on the netlist, log {log_path}")
    cycles = re.findall(r"^FIGURE cycles (\d+)$", text, re.M)
    summary = re.findall(rf"^run {run}: (.+)$", text, re.M)
    bench = {"plusargs": " ".join(plusargs), "period_ns": PERIOD_NS,
             "cycles": int(cycles[-1]) if cycles else "",
             "bench_summary": summary[-1] if summary else ""}
    return activity, start, probe_seconds + seconds, bench


# Activity of nets onto pins

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
SAIF_STATES = ("T0", "T1", "TX", "TZ", "TC", "IG", "TB")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_net_activity(path):
    """Duration, time unit and the activity of each net in the design instance."""
    with open(path) as file:
        tokens = SAIF_TOKEN.findall(file.read())
    scope = SCOPE.split(".")
    header = {}
    groups = []
    instances = []
    nets = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if not groups:
                raise CheckError(f"{path}: unbalanced parentheses")
            if groups.pop() == "INSTANCE":
                instances.pop()
            index += 1
            continue
        if token != "(" or index + 1 >= len(tokens):
            raise CheckError(f"{path}: cannot read near token {index}")
        head = tokens[index + 1]
        if groups and groups[-1] in ("NET", "PORT") and head not in SAIF_STATES:
            # One net: its name, then (STATE value) pairs
            record = {}
            index += 2
            while tokens[index] == "(":
                record[tokens[index + 1]] = int(tokens[index + 2])
                if tokens[index + 3] != ")":
                    raise CheckError(f"{path}: cannot read the activity of {head}")
                index += 4
            if tokens[index] != ")":
                raise CheckError(f"{path}: cannot read the activity of {head}")
            index += 1
            if instances == scope:
                nets[unescape(head)] = record
            continue
        groups.append(head)
        index += 2
        if head == "INSTANCE":
            instances.append(unescape(tokens[index]))
            index += 1
        elif head in ("DURATION", "TIMESCALE"):
            header[head] = " ".join(tokens[index:tokens.index(")", index)])
        while index < len(tokens) and tokens[index] not in ("(", ")"):
            index += 1
    if groups:
        raise CheckError(f"{path}: ends inside a group")
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise CheckError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise CheckError(f"{path}: no net of instance {SCOPE}")
    return int(header["DURATION"]), header["TIMESCALE"], nets


def write_pin_activity(activity_path, pin_path, module, cells):
    duration, timescale, nets = read_net_activity(activity_path)
    constant = {"0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}
    missing = set()

    def entry(name, bit):
        record = constant.get(bit) or nets.get(bit)
        if record is None:
            missing.add(bit)
            return None
        fields = " ".join(f"({key} {record.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))
        return f"({escape(name)} {fields})"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             f'(DESIGN "{module.name}")', '(PROGRAM_NAME "power_runs.py")', "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})", f"(INSTANCE {module.name}",
             "(NET"]
    for port in module.ports:
        for bit in module.bits(port):
            line = entry(bit, bit)
            if line:
                lines.append(line)
    lines.append(")")
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            raise CheckError(f"cell {instance.cell} of {instance.name} is in no Liberty file read")
        lines += [f"(INSTANCE {escape(instance.name)}", "(NET"]
        for pin, bits in instance.pins.items():
            for name, bit in zip(pin_bits(cell, pin, len(bits)), bits):
                line = entry(name, bit)
                if line:
                    lines.append(line)
        lines += [")", ")"]
    lines += [")", ")"]

    # Nets that the netlist lacks show activity of another netlist
    connected = {bit for instance in module.instances for bits in instance.pins.values()
                 for bit in bits}
    connected.update(bit for port in module.ports for bit in module.bits(port))
    connected.update(bit for pair in module.assigns for bit in pair)
    foreign = set(nets) - connected
    if foreign:
        raise CheckError(f"{activity_path}: {len(foreign)} nets are not in the netlist, "
                         f"such as {sorted(foreign)[:3]}")
    with open(pin_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return duration, timescale, missing


# Power

POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def analyse(run, out_dir, netlist, pin_activity, layout, spef):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    log_path = os.path.join(out_dir, f"{run}.power.log")
    command = make_command("$(call run_router,%s,%s)" % (
        script, os.path.join(out_dir, f"{run}.power.tool.log")), ROUTER_THREADS=1)
    environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SAIF=pin_activity,
                       POWER_LAYOUT=layout or "", POWER_SPEF=spef or "",
                       POWER_SDC="constraints/mvr_func.sdc",
                       POWER_LIBERTY=" ".join(LIBERTY))
    text, seconds = run_logged(command, log_path, POWER_TIMEOUT, environment)

    figures = {"seconds": seconds}
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"run {run}: no {group} line in {log_path}")
        figures[group] = float(match.group(4)) * 1e3
        figures[f"{group} parts"] = [float(match.group(index)) * 1e3 for index in (1, 2, 3)]
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"run {run}: no activity annotation counts in {log_path}")
    figures["annotated"] = int(annotated.group(1))
    figures["unannotated"] = int(unannotated.group(1))
    count = re.search(r"^POWER BUS INSTANCES (\d+)$", text, re.M)
    number = r"\s+([-+\d.eE]+)"
    rows = re.findall(rf"^{number}{number}{number}{number}\s+u_pass_through\.\S+$",
                      text[count.end():] if count else "", re.M)
    if not count or int(count.group(1)) == 0 or len(rows) != int(count.group(1)):
        raise CheckError(f"run {run}: no power of the pass-through bus in {log_path}")
    figures["bus"] = sum(float(row[3]) for row in rows) * 1e3
    figures["standard_cells"] = figures["Total"] - figures["Macro"] - figures["Pad"]
    return figures


SIGNOFF_TOLERANCE = 0.15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="default: build/synth/mvr.v")
    parser.add_argument("--def", dest="layout_def", help="placed or routed DEF of the netlist")
    parser.add_argument("--odb", help="placed or routed database of the netlist")
    parser.add_argument("--spef", help="extracted parasitics of the netlist")
    parser.add_argument("--out", help="default: build/power")
    parser.add_argument("--design", default="design.json", help="design description of the bench")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose full-load power "
                        "this run's must match")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=SAIF",
                        help="use this simulator activity for a run instead of simulating")
    args = parser.parse_args()

    # Paths given are the caller's, defaults the project's
    for name in ("netlist", "layout_def", "odb", "spef", "out", "signoff_report"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.activity = [f"{run}={os.path.abspath(path)}" for run, _, path in
                     (item.partition("=") for item in args.activity)]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    args.netlist = args.netlist or "build/synth/mvr.v"
    args.out = args.out or "build/power"
    os.makedirs(args.out, exist_ok=True)
    try:
        return measure(args)
    except (CheckError, ReadError, OSError) as error:
        print(f"power runs: cannot measure: {error}")
        return 2


def measure(args):
    layout = args.layout_def or args.odb
    for path in [args.netlist, layout, args.spef] + LIBERTY:
        if path and not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    given = {}
    for item in args.activity:
        run, _, path = item.partition("=")
        if run not in RUNS or not os.path.isfile(path):
            raise CheckError(f"--activity {item}: unknown run or missing file")
        given[run] = path

    global PERIOD_NS
    try:
        with open(args.design) as file:
            PERIOD_NS = float(json.load(file)["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CheckError(f"no core clock period in {args.design}: {error}")

    # Simulation, one run at a time with the simulator's threads
    file_list, top = write_file_list(args.out, args.netlist, args.design)
    runs = {}
    for run in RUNS:
        if run in given:
            runs[run] = {"activity": given[run], "sim_seconds": 0.0, "bench": {}}
            continue
        activity, start, seconds, bench = simulate(run, args.out, file_list, top)
        runs[run] = {"activity": activity, "sim_seconds": seconds, "bench": bench}
        print(f"simulated {run}: window from {start / 1e6:.3f} us, {seconds:.0f} s")

    # Net activity onto cell pins
    cells = read_liberty(LIBERTY)
    module = read_netlist(args.netlist)
    for run in RUNS:
        pin_activity = os.path.join(args.out, f"{run}.pins.saif")
        duration, timescale, missing = write_pin_activity(
            runs[run]["activity"], pin_activity, module, cells)
        if timescale.replace(" ", "") != "1ps":
            raise CheckError(f"{runs[run]['activity']}: time unit {timescale}, not 1 ps")
        if missing:
            raise CheckError(f"run {run}: {len(missing)} nets have no activity, "
                             f"such as {sorted(missing)[:3]}")
        runs[run].update(pin_activity=pin_activity, window_ns=duration / 1e3)

    # Power, three runs side by side on one thread each
    with ThreadPoolExecutor(max_workers=3) as pool:
        futures = {run: pool.submit(analyse, run, args.out, args.netlist,
                                    runs[run]["pin_activity"], layout, args.spef)
                   for run in RUNS}
        for run in RUNS:
            runs[run]["power"] = futures[run].result()
    for run in RUNS:
        power = runs[run]["power"]
        share = power["annotated"] / (power["annotated"] + power["unannotated"])
        if share < 0.99:
            raise CheckError(f"run {run}: only {100 * share:.1f}% of pins have activity")

    return report(args, runs, layout)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report(args, runs, layout):
    full = runs["workload"]["power"]
    quarter = runs["quarter"]["power"]
    idle = runs["idle"]["power"]
    parasitics = "SPEF" if args.spef else ("placement estimate" if layout else "none (pin loads only)")
    print(f"netlist {args.netlist}, parasitics {parasitics}, typical corner 1.20 V 25 C")
    print(f"{'run':9s} {'window':>9s} {'std cells':>10s} {'macros':>8s} {'total':>8s} "
          f"{'clock':>8s} {'bus':>8s} {'sim':>6s} {'power':>6s}")
    rows = []
    for run in RUNS:
        power = runs[run]["power"]
        print(f"{run:9s} {runs[run]['window_ns'] / 1e3:7.2f}us {power['standard_cells']:8.3f}mW "
              f"{power['Macro']:6.3f}mW {power['Total']:6.3f}mW {power['Clock']:6.3f}mW "
              f"{power['bus']:6.3f}mW {runs[run]['sim_seconds']:5.0f}s {power['seconds']:5.0f}s")
        rows.append({"run": run, "netlist": args.netlist, "parasitics": parasitics,
                     "window_ns": f"{runs[run]['window_ns']:.1f}",
                     "window_cycles": round(runs[run]["window_ns"] / PERIOD_NS),
                     "standard_cell_mw": f"{power['standard_cells']:.4f}",
                     "sequential_mw": f"{power['Sequential']:.4f}",
                     "combinational_mw": f"{power['Combinational']:.4f}",
                     "clock_mw": f"{power['Clock']:.4f}", "macro_mw": f"{power['Macro']:.4f}",
                     "total_mw": f"{power['Total']:.4f}", "bus_mw": f"{power['bus']:.4f}",
                     "pins_annotated": power["annotated"],
                     "pins_unannotated": power["unannotated"],
                     "simulation_s": f"{runs[run]['sim_seconds']:.1f}",
                     "power_s": f"{power['seconds']:.1f}"})
        bench = runs[run]["bench"]
        cell_parts = [total - macro - pad for total, macro, pad in
                      zip(power["Total parts"], power["Macro parts"], power["Pad parts"])]
        rows[-1].update({"plusargs": bench.get("plusargs", ""),
                         "period_ns": bench.get("period_ns", ""),
                         "cycles": bench.get("cycles", ""),
                         "bench_summary": bench.get("bench_summary", ""),
                         "standard_cell_internal_mw": f"{cell_parts[0]:.4f}",
                         "standard_cell_switching_mw": f"{cell_parts[1]:.4f}",
                         "standard_cell_leakage_mw": f"{cell_parts[2]:.6f}"})

    # The bus carries the same traffic at every load, so with the idle floor
    # it makes up the part of full-load power that does not fall with load
    constant_cells = (idle["standard_cells"] + full["bus"] - idle["bus"]) / full["standard_cells"]
    constant_total = (idle["Total"] + full["bus"] - idle["bus"]) / full["Total"]
    figures = [
        ("idle_over_full_standard_cells", idle["standard_cells"] / full["standard_cells"], IDLE_LIMIT),
        ("quarter_over_full_standard_cells", quarter["standard_cells"] / full["standard_cells"],
         QUARTER_LIMIT),
        ("quarter_over_full_standard_cells_release", quarter["standard_cells"] / full["standard_cells"],
         RELEASE_QUARTER_TARGET),
        ("quarter_over_full_total", quarter["Total"] / full["Total"], QUARTER_LIMIT),
        ("idle_over_full_total", idle["Total"] / full["Total"], None),
        ("constant_share_standard_cells", constant_cells, None),
        ("constant_share_total", constant_total, None),
        ("clock_network_share_full", full["Clock"] / full["standard_cells"], None),
    ]
    failed = []
    for name, value, limit in figures:
        verdict = ""
        if limit is not None:
            verdict = "pass" if value <= limit else "FAIL"
            if value > limit:
                failed.append(name)
        bound = f"limit {100 * limit:.0f}%" if limit is not None else ""
        print(f"{name:42s} {100 * value:6.1f}%  {bound:10s} {verdict}")

    with open(os.path.join(args.out, "power.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(os.path.join(args.out, "inputs.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["input", "path", "sha256"])
        for name, path in (("netlist", args.netlist), ("layout", layout), ("spef", args.spef)):
            writer.writerow([name, path or "", file_hash(path) if path else ""])
    with open(os.path.join(args.out, "ratios.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["figure", "value", "limit", "verdict"])
        for name, value, limit in figures:
            writer.writerow([name, f"{value:.4f}", "" if limit is None else limit,
                             "" if limit is None else ("pass" if value <= limit else "fail")])

    # Full load against sign-off's own power run. Sign-off averages the whole
    # workload run, configuration phase included, and computes power in
    # another session of the timer, so the two agree only to within 15%.
    if args.signoff_report:
        with open(args.signoff_report) as file:
            signoff_figures = json.load(file).get("figures", {})
        if "power_mw" not in signoff_figures:
            raise CheckError(f"{args.signoff_report} has no figure power_mw")
        signoff_mw = float(signoff_figures["power_mw"])
        difference = full["Total"] / signoff_mw - 1.0
        agrees = abs(difference) <= SIGNOFF_TOLERANCE
        print(f"{'full_load_against_signoff':42s} {100 * difference:+6.1f}%  "
              f"{'limit 15%':10s} {'pass' if agrees else 'FAIL'}  "
              f"({full['Total']:.3f} mW here, {signoff_mw:.3f} mW in sign-off)")
        if not agrees:
            failed.append("full_load_against_signoff")

    if failed:
        print(f"power runs FAIL: {', '.join(failed)}")
        return 1
    print("power runs PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
