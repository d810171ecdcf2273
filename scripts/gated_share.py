#!/usr/bin/env python3
"""Share of flip-flops clocked from a clock gate in a gate-level netlist."""

import argparse
import os
import sys
from collections import Counter

from netlist_reader import ReadError, pin_bits, read_liberty, read_netlist

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
# Standard cells as sign-off reads them, from the flow platform
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
CELL_LIBERTY = f"{PLATFORM_LIB}/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = [f"{KIT}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
                 for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist",
                               "RM_IHPSG13_2P_256x32_c2_bm_bist")]
LIMIT = 0.90


def is_buffer(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.buses:
        return False
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})")


def measure(netlist_path, liberty_paths):
    cells = read_liberty(liberty_paths)
    module = read_netlist(netlist_path)

    # Driver of every net bit
    drivers = {}
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            raise ReadError(f"cell {instance.cell} of {instance.name} is in no Liberty file given")
        for pin, bits in instance.pins.items():
            if pin not in cell.pins:
                raise ReadError(f"{instance.cell} has no pin {pin} ({instance.name})")
            if cell.pins[pin] != "output":
                continue
            for name, bit in zip(pin_bits(cell, pin, len(bits)), bits):
                drivers[bit] = (instance, cell, name)
    aliases = {target: source for target, source in module.assigns}

    def clock_source(bit):
        """The clock gate instance behind a net bit, through buffers and inverters."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in aliases:
                bit = aliases[bit]
                continue
            if bit not in drivers:
                return None
            instance, cell, pin = drivers[bit]
            if cell.clock_gate and pin == cell.gate_output:
                return instance
            if not is_buffer(cell):
                return None
            (input_pin,) = [name for name, direction in cell.pins.items() if direction == "input"]
            bit = instance.pins[input_pin][0]
        raise ReadError(f"clock net {bit} is on a loop of buffers")

    # A spare flop's clock is held by a tie cell until a change uses it
    def tied(bit):
        if bit not in drivers:
            return False
        instance, cell, pin = drivers[bit]
        return cell.functions.get(pin, "").strip() in ("0", "1")

    gated = 0
    ungated = Counter()
    flops = 0
    held = 0
    for instance in module.instances:
        cell = cells[instance.cell]
        if not cell.flop or cell.memory:
            continue
        if len(cell.clock_pins) != 1:
            raise ReadError(f"{cell.name} has clock pins {sorted(cell.clock_pins)}")
        (clock_pin,) = cell.clock_pins
        bits = instance.pins.get(clock_pin)
        if not bits:
            raise ReadError(f"{instance.name} has no net on {clock_pin}")
        if tied(bits[0]):
            held += 1
            continue
        flops += 1
        if clock_source(bits[0]) is not None:
            gated += 1
        else:
            ungated[instance.name.split(".")[0]] += 1
    if flops == 0:
        raise ReadError(f"{netlist_path}: no flip-flop of the given libraries")
    return flops, gated, ungated, held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/mvr.v")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files of every cell in the netlist "
                             "(default: the kit's standard cells and the two SRAMs)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        flops, gated, ungated, held = measure(args.netlist, args.liberty or [CELL_LIBERTY] + MACRO_LIBERTY)
    except (OSError, ReadError) as error:
        print(f"gated share: cannot measure: {error}")
        return 2

    share = gated / flops
    print(f"{args.netlist}: {gated} of {flops} flip-flops behind a clock gate, "
          f"{100 * share:.1f}% (limit {100 * args.limit:.0f}%), {held} spare flops on a tied clock left out")
    for unit, count in ungated.most_common(8):
        print(f"  ungated {count:5d}  {unit}")
    if share < args.limit:
        print("gated share FAIL")
        return 1
    print("gated share PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
