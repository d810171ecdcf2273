Closure on the final outline and release 1.0
============================================

A reading of the signed-off layout of commit c87cbfb (its pin order,
constraints, flow scripts, checks and records, without running the flow)
found eight items, C0 to C7 in the design review. Each was fixed at its cause
on the frozen RTL, the hand-off was finished, and ``make signoff`` then ran
from a clean clone of commit e6639ac, with no build folder, on 4 router
threads and up to 8 sign-off cores. It rebuilt the design from RTL to GDS,
ran the sign-off command as a release, DRC again with the kit's extra rules,
the project's own checks, sign-off's power on the quarter and idle runs, and
the hand-off, in 31 minutes 3 seconds.

The release run ended ``SIGNOFF PASS mvr: 31 passed; not applicable: frozen,
rebuilt, levels``, the DRC run with the extra rules passed, every own check
passed and the hand-off was built and checked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - c87cbfb
     - e6639ac
   * - die
     - 2,217.60 x 1,496.88 um, 1.481:1
     - 2,245.32 x 1,496.88 um, 1.5:1, 3,360,975 um2
   * - pass-through pins
     - one band, y 246.96 to 467.04 um, bits interleaved
     - y 246.96 to 1,246.98 um in bit order, bit n level on both edges
   * - congested regions, global-route estimate after placement
     - 235
     - 30
   * - setup slack, slow corner, func / shift
     - +0.699 / +2.268 ns
     - +0.517 / +1.663 ns
   * - hold slack, fast corner
     - +0.071 ns
     - +0.076 ns
   * - ``scan_en`` in the shift mode
     - a constant, not timed
     - latest arrival at a scan flop 24.51 ns (12.62 ns at the port, so 11.9 ns
       through the tree), +17.14 ns setup at the slow corner; +0.151 ns hold
       (fast)
   * - worst slew at an SRAM clock pin, slow corner (limit 0.595 ns)
     - 0.335 ns
     - below 0.312 ns, the worst slew at any pin (an SRAM data input)
   * - port skew, slow corner
     - 143 ps
     - 353 ps (limit 500 ps with macros)
   * - static IR drop, worst net
     - 0.48% (5.7 mV)
     - 0.48% (5.70 mV, VSS); VDD 0.27%
   * - full-load power, sign-off
     - 37.93 mW
     - 38.10 mW
   * - idle / full, standard cells
     - 7.1%
     - 8.1%
   * - quarter / full, standard cells and total
     - 39.1% and 35.0%
     - 39.3% and 35.3%
   * - sign-off's quarter / full and idle / full
     - not measured
     - 36.2% and 7.2% total; 39.8% and 8.2% in standard cells
   * - SRAM enables against needed accesses, workload
     - unchecked (the assertions held by construction)
     - window 47,104 of 47,104, current 12,288 of 12,288, FIFOs 1,024 of 1,024
   * - stricter antenna deck on the GDS
     - 0 markers, a hand run
     - 0 markers in 31 rule categories, in make signoff (549 s)
   * - standard-cell area, utilization
     - 625,462 um2, 55.4%
     - 632,687 um2, 55.6%

Causes and fixes
----------------

The pass-through pins bunched because the pin script's walk along its
stretches kept the distance it had already subtracted: after the first
stretch every pin fell back into it. The walk now starts each pin from the
start of the merged, non-overlapping stretches of shared macro height. The
bus is spread over all 647 um of that height, since a compact band would take
every Metal5 track over the centre column (``doc/floorplan.rst``). The die's
west margin is 70 sites and the east margin takes the rest of the 1.5:1
width.

``scan_en`` was held at 1 by case analysis in the shift mode. It is now free
there, with a quarter of the 40 ns shift period as input delay on ``clk``;
its paths to chain 7 on ``ring_clk`` are bounded at 40 ns. A first version
with false paths through the port failed sign-off's crossing and exception
checks (the exceptions matched no path while the crossings lost their bound),
and the configuration and status crossings, which the functional paths now
carry in the shift mode too, are listed for both modes. The flow lifts the
functional mode's constant before it reads the shift constraints, since
``read_sdc`` adds to the constraints in force. The enable's tree is the
placement's buffering of a 4,028-load net, about 22 buffers deep and some 9 to 12 ns
long at the slow corner; it is timed but not balanced. Its latest arrival,
read in a session of the router's timer on the routed database with sign-off's
slow parasitics over all 4,126 SCE pins, is 24.51 ns after the clock edge at
``u_pass_through.pt_out_data[198]``, which leaves +17.14 ns of setup slack.
The routing stage's own report of the enable's worst path, on the router's
extraction, named a ring flop at +23.87 ns and missed that endpoint; the cause
was not traced. Sign-off's slack check covers these paths in the shift mode
(worst shift setup +1.663 ns, on another path).

The first full sign-off run of these changes failed sign-off's slew check at
``win_bank6``'s clock pin, 0.636 ns against 0.595, after the new shift
constraints changed the repair and routing around it. At c87cbfb the worst
slew at an SRAM clock pin was 0.335 ns; on the new outline, before this run,
it was already 0.592 ns at ``cur_bank0``. The cause of the rise was not
traced. The kit's only clock-gate cell is weak, so each gate now drives its
SRAM through a ``sg13g2_buf_4`` beside the pins, counted in the macro clock
balancing.

The SRAM access check, the mutant proofs, the 8-lane runs, the hand-off's
constraints, views and reports are described in ``doc/verification.rst``,
``doc/integration.rst`` and the design review.

Congestion and the bus
----------------------

The router's congestion picture of the routed DEF (placement density and
RUDY, ``make route-image``) shows the bus's demand spread evenly over both
strips at the shared heights, where Metal5 is the only layer left over the
macros, and no band over the centre column stands out from the logic's own
demand. The densest areas are the centre column's top, where the window and
block inputs arrive, and its middle. Detailed routing ended with no
violation.

Worst paths
-----------

The worst hold path, in both modes and at every corner, runs from the input
port ``scan_in[7]`` to the scan data input (SCD) of
``u_registers.vectors[3]``, the first flop of chain 7 on ``ring_clk``: +0.076
ns at the fast corner, +0.151 at typical and +0.265 at slow. The worst setup
path at the slow corner runs from ``u_accumulator.tree_first`` to
``u_accumulator.sum_yy[23]`` (+0.517 ns).

Report excerpts
---------------

Sign-off summary of the release run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  crossings    9 of 9 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  macros       11 of 11 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        39 of 39 items passed, 101 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  clocks       16 of 16 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  sdc          21 of 21 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 254 s
    PASS  routing      6 of 6 items passed, 279 s
    PASS  power        4 of 4 items passed, 282 s
    PASS  ir           2 of 2 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  drc          3 of 3 items passed, 471 s
    PASS  lvs          11 of 11 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 14 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_vector=32 bench_cycles=17197 synth_cells=31807 die_area_um2=3.361e+06 core_area_um2=3.1604e+06 cell_area_um2=6.3269e+05 wire_length_um=3.5585e+06 power_mw=38.103 period_ns=7.407 setup_slack_ns=0.51743 hold_slack_ns=0.076015 timed_endpoints=24152 exceptions=10 excepted_endpoints=1988 max_delays_ns=47.407
    SIGNOFF PASS mvr: 31 passed; not applicable: frozen, rebuilt, levels

DRC with the kit's extra rules::

    PASS  drc          3 of 3 items passed, 1132 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL mvr (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Own checks and sign-off's power on the quarter and idle runs::

    PASS floorplan
    PASS scan_shift
    PASS reset_unknown_rtl
    PASS reset_unknown
    PASS gated_share
    PASS power_ratios
    ANTENNA STRICT PASS: 0 markers in 31 rule categories, 549 s
    PASS antenna_strict
    sign-off full load: 38.103 mW, 33.438 mW in standard cells
    sign-off quarter: 13.791 mW, 36.2% of full load; standard cells 13.303 mW, 39.8%
    sign-off idle: 2.741 mW, 7.2% of full load; standard cells 2.739 mW, 8.2%

Timing views against the block timed flat, largest difference per corner::

    slow: view minus flat, the largest difference of each check
      Port group      Ports  setup (ps)  hold (ps)  late (ps)  early (ps)  Largest at
      pt_out_data       272                             +4.49       -4.31  pt_out_data[168] late rise
      ring_in_data        8       +7.12      -0.01                         ring_in_data[0] setup rise
      scan_out            8                             +4.92       -1.45  scan_out[2] late rise
      vout_data          32                             +3.86       -1.49  vout_data[8] late rise
    typ: view minus flat, the largest difference of each check
      Port group      Ports  setup (ps)  hold (ps)  late (ps)  early (ps)  Largest at
      pt_out_data       272                             +3.04       -2.45  pt_out_data[166] late fall
      ring_in_data        8       +6.55      -0.00                         ring_in_data[0] setup rise
      scan_out            8                             +1.84       -0.86  scan_out[0] late fall
      vout_data          32                             +2.40       -1.01  vout_data[7] late rise
    fast: view minus flat, the largest difference of each check
      Port group      Ports  setup (ps)  hold (ps)  late (ps)  early (ps)  Largest at
      pt_out_data       272                             +2.02       -1.46  pt_out_data[35] late fall
      ring_in_data        8       +3.96      -0.00                         ring_in_data[0] setup rise
      scan_out            8                             +1.36       -0.72  scan_out[0] late fall
      vout_data          32                             +1.78       -0.71  vout_data[1] late rise
    A view may be 2 ps optimistic and 15 ps pessimistic.
    pass

Not run or not judged
---------------------

- The kit's density rules. The block is delivered without fill.
- Current density at 125 C: the kit gives its limits at 105 C only, so the
  current-density check judges against those.
- Mutants 8 and 109 stay argued, not proved.
- In sign-off's IR solution the three south VSS pins carry 1 to 2 mA each
  against some 14 to 20 mA at the two north ones; the grid there was read
  and looks symmetric to VDD's, and the cause was not found.
- The routing stage's report of ``scan_en``'s worst path missed the worst
  endpoint (+23.87 against +17.14 ns); the cause was not traced.
- The timing views' read-back and comparison use the router's timer; a
  second timer read one view once by hand, outside make.
