Release 1.1: the fallback ECO on the 1.0 layout
================================================

Release 1.1 changes the result of a block whose second pass alone is
singular: it now keeps its first pass's offset, with confidence 0 and
``singular`` clear (specification, section "Threshold and result"). The
change was made as an ECO on the signed-off 1.0 routed database, with the
1.0 RTL, testbench, constraints and layout scripts left as they were, and
the plan, estimate and method in the ECO document.

``make signoff`` ran from a clean clone of commit 3b072b4, with no build
folder, on 4 router threads and up to 8 sign-off cores. It rebuilt 1.0 from
RTL to GDS and signed it off as a release as before, then built the patched
copy, synthesized it, ran the ECO stage on the 1.0 routed database, and
signed off the ECO as a release with its own configuration
(``signoff/mvr_eco.toml``), the kit's extra DRC rules in a second run, the
patched benches and mutants, every own check on the ECO database, sign-off's
power on the quarter and idle runs and the 1.1 hand-off.

The whole run took 56 minutes 41 seconds. The 1.0 part ended as before:
``SIGNOFF PASS mvr: 31 passed; not applicable: frozen, rebuilt, levels``,
with a routed DEF byte for byte the release's (sha256 889f00b3...), the extra
DRC rules, every own check and the 1.0 hand-off passing. The ECO stage
itself took 10 seconds. The ECO's release run ended ``SIGNOFF PASS mvr-eco:
31 passed; not applicable: rebuilt, levels, faults``, its record check
comparing 17 figures with the ones that a full ``--record`` run of the same
layout had written. DRC with the extra rules passed on the ECO GDS
(1,017 s), every own check passed on the ECO database, the patched benches,
model tests, unit benches and targeted mutants passed, the patched bench
failed on the 1.0 RTL as it must, and the 1.1 hand-off was built and checked
(its manifest names commit 3b072b4 and the release run).

The ECO
-------

``scripts/eco_patch.py`` simulated the 1.0 synthesis, the patched synthesis
and the 1.0 layout's netlist from the same 4,096 random values on every
register, memory and clock-gate output and input port. The registers whose
next state differed were exactly the 11 of ``eco/registers.txt``
(``final_singular``, ``final_offset_x[4:0]``, ``final_offset_y[4:0]``), and
no memory input or output port changed. Walking back from each new D input,
every net whose values matched a layout net, or its complement, was taken
from the layout, so 36 cells were copied where the full cones of the patched
synthesis hold 248 (threshold compare, context multiplexers, offset sums and
clamps).

``flow/eco.tcl`` then worked on the 1.0 database in the steps of the ECO
document: 36 cells added, the D inputs moved, 15 gates that drove nothing
removed, 132 fillers taken out around the targets, the new cells legalized
with every 1.0 cell locked (at most 16.6 um from their targets), the wires of
68 nets destroyed and rerouted incrementally, and the gaps filled again. The
router reported 0 violations and 0 antenna violations, and no 1.0 cell
moved. Sign-off's ``frozen`` check confirmed that ports, pins, pin order,
outline and clock tree are those of the 1.0 DEF, and counted 36 cells added,
15 removed, 0 resized, 0 moved and 97 nets rerouted, against the plan's
bounds of 80, 60, 0 and 250.

The first sign-off look at the ECO layout failed the fanout limit: one
driver had 12 loads, because the patch had hung every match on the same
layout net. The patch now takes the first net of the right value that can
take the loads, and stops if any layout net would pass 8; two more inverters
came in.

Equivalence is shown three ways. The equivalence checker proves the patched
synthesis equal to the patched RTL, and the ECO's routed netlist equal to the
patched synthesis register by register with ``scan_en`` held at 0
(``make eco-equiv``, ``make eco-equiv-layout``). Sign-off's ``equiv`` and
``rtl`` checks compare the ECO netlist with the patched synthesis and the
patched RTL and pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (e6639ac)
     - 1.1 ECO
   * - setup slack, slow corner, func / shift (sign-off)
     - +0.517 / +1.663 ns
     - +0.517 / +1.663 ns
   * - hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.076 ns
   * - worst setup into the changed registers, slow corner, sign-off's
       parasitics (OpenSTA alone)
     - +0.727 ns
     - +0.324 ns, ``u_sequencer.final_index[1]`` to
       ``final_offset_y[1]``, through the threshold compare
   * - worst hold into the changed registers, fast corner (router's timer,
       sign-off's parasitics)
     - not measured
     - +0.261 ns, ``u_solver.res_offset_y[0]`` to ``final_offset_y[0]``
   * - standard-cell area
     - 632,687 um2
     - 632,830 um2
   * - wire length
     - 3,558,450 um
     - 3,560,010 um
   * - full-load power (sign-off)
     - 38.103 mW
     - 38.111 mW
   * - idle / full, standard cells (power runs)
     - 8.1%
     - 8.1%
   * - quarter / full, standard cells and total (power runs)
     - 39.3% and 35.3%
     - 39.4% and 35.3%
   * - sign-off's quarter / full and idle / full, total and standard cells
     - 36.2%, 39.8%; 7.2%, 8.2%
     - 36.2%, 39.8%; 7.2%, 8.2%
   * - static IR drop, VSS
     - 0.48% (5.70 mV)
     - 0.48% (5.70 mV)
   * - port skew, slow corner
     - 353 ps
     - 352 ps
   * - flops behind clock gates
     - 95.0%
     - 95.0%
   * - cells of ``files.synth``
     - 31,807
     - 31,570 (the patched RTL's synthesis)

The patched RTL's runs, coverage and mutants reach the same bars as 1.0:
every one of the 12 runs passes, the workload at 32.000 cycles per vector at
4 and 8 lanes; 99.2% of lines and 98.1% of branches; 27 of 30 and 19 of 20
mutants caught, the survivors being the 1.0 ones (8, 13, 21 and 109), since
the draw placed no mutant on the changed lines. Seven targeted mutants of the
changed lines (``make eco-mutants``) are all caught. The patched bench fails
11 of its 12 runs on the 1.0 RTL, each on a result (``make eco-bench-on-1.0``).
Every run of the three power workloads keeps SRAM enables equal to the
needed accesses (workload: window 47,104, current 12,288, each FIFO 1,024;
quarter 11,040, 2,880 and 240; idle 0).

Some lines from the reports::

    7_1_patch: 36 cells added, 15 removed: _30843_ _30844_ _30845_ ...
    7_1_patch: 132 fillers removed, new cells at most 16.6 um from their targets
    7_2_route: 68 nets lose their wires
    7_2_route: changed logic, slow setup slack 2.471 ns from u_sequencer.final_index[1]$_DFFE_PP0P_/Q ...
    7_4_fill: 0 1.0 cells moved
    7_4_fill: 0 router violations
    eco_paths: slow setup slack 0.325 ns from u_sequencer.final_index[1]$_DFFE_PP0P_/Q to u_sequencer.final_offset_y[1]$_DFF_P_/D
    eco_paths: fast hold slack 0.261 ns from u_solver.res_offset_y[0]$_DFF_PP0_/Q to u_sequencer.final_offset_y[0]$_DFF_P_/D
    PASS  frozen       5 of 5 items passed

South VSS pins in sign-off's IR solution
----------------------------------------

In the 1.0 run's VSS current file, the region under each south VSS pin
joins its TopMetal1 strap by one edge, from (380.48, 12.76) to the strap's
node at (378.6, 1449.64), so those pins carried about 1 mA each against
14 mA at the north pins. The layout is not at fault. Every supply pin is the
same TopMetal2 patch with 40 TopVia2 cuts inside a TopMetal1 strap that runs
the full height, and the router's grid check finds VSS in one piece. The
solver merges the cuts under a pin into nodes at x = 374.60 and 380.48, off
the strap's centre line at x = 378.60, and chains each shape's nodes by
joining each to the nearest node not yet visited. On VSS the first TopMetal2
strap crosses at y = 67.68, so from its node the next centre-line node
(54.12 um) is nearer than the pin's node (56.91 um), the chain runs up the
strap, and only the strap's top node is left to join the pin: a 1,437 um
edge of about 3 ohm. VDD's first crossing is at y = 37.68, 26.9 um from its
pin's nodes, so its pins join normally. Rebuilding the chain by that rule
from the current file gives every edge on the strap but one, which is a tie.

The router's own grid analysis with the same cell powers, layer resistances
and pin sources gives 5.75 to 6.91 mA at each south VSS pin, 6.36 to
6.55 mA at the north ones, and a worst VSS drop of 3.18 mV against
sign-off's 5.70 mV; VDD reads 3.21 mV against 3.25. Sign-off's VSS drop is
therefore conservative. The layout was not changed. This analysis was made
on the 1.0 database, and the ECO changes no supply shape.

SRAM clock-pin slew on the 1.5:1 outline
----------------------------------------

The SRAM clock gates are placed at their macro's clock pins, but every later
legalization in the delay-cell rounds and the setup repair pulled each gate
85 to 120 um a call towards its own clock driver. A replay of the clock tree
stage on copies reproduced both outlines' final positions. On the 1.5:1
outline 8 of the 12 gates ended 320 to 430 um from their SRAM's pins, against
35 to 270 um before, and four were also hung on a ``buf_2`` leaf net of
782 um that gave 0.405 ns at their clock input. Gate size, pin load
(3.79 fF) and routing layers are the same on both outlines. Without the
buffer, the gate of ``win_bank6`` drives 433 um and gives 0.550 ns (extracted)
at the pin. With the gates held in place after the first legalization, in a
replay that was not routed, every SRAM clock pin came out at 0.05 to
0.09 ns. The comment in ``flow/cts.tcl`` now says this; the buffers stay, and
the 1.0 database is unchanged.

What failed or was not checked
------------------------------

* The worst paths into the changed registers were timed on the layout of
  the ``--record`` run (commit d4e29be), whose DEF is byte for byte the
  release run's (sha256 8e2970b1...), not on the release run's own files.
* The ECO stage's own timer, extracting with the router's rules, reads the
  unchanged 1.0 database at +0.978 ns setup and -0.155 ns hold (slow
  corner, a ``scan_in`` to scan-input path), where sign-off reads +0.517 and
  +0.076. OpenSTA alone with sign-off's slow parasitics reads +0.29 ns setup
  on both 1.0 and 1.1. Neither difference was traced. The stage repairs only
  where its own slack falls below both zero and its own start, so it did not
  act on either.
* The changed paths lost 0.40 ns and the stage added no buffer in front of
  the reused ``block_singular`` net, whose complement now reaches eight new
  loads through one inverter.
* The repair branch of the ECO stage (a second incremental route after
  ``repair_timing``) ended in extraction faults once, on a first run whose
  repair had been set off by the timer difference above; it has not run since
  and is untested.
* No mutant of sign-off's draw fell on the changed lines; the targeted
  mutants stand in for that.
* The 1.1 bench has no fallback block with both first-offset axes inside
  -8..8, none at threshold 65535 and none with a second-pass ``det`` of 1 at
  threshold 0 (verification document, section "Release 1.1").
* The kit's density rules were not run, as for 1.0.
