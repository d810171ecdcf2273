Sign-off of the final layout from a clean checkout
==================================================

``make signoff`` ran from a fresh clone of commit 554ed6e, with no build
folder, on 4 router threads and 8 sign-off cores, after the clock tree change
of ``runs/2026-12-24-clock-power.rst`` and with an empty pending list. It
rebuilt everything from the RTL to GDS, then ran the sign-off command, the
project's own checks and the hand-off views, in 11 minutes 57 seconds. The
routed DEF is the same, byte for byte, as the one in the working tree.

The sign-off command ended ``SIGNOFF PASS mvr: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, and every own check passed, so every target
holds at once on this routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func / shift
     - +0.699 / +2.268 ns
   * - hold slack, fast corner
     - +0.071 ns
   * - port skew
     - 143 ps
   * - static IR drop at full load
     - 0.48% (5.7 mV)
   * - full-load power, sign-off
     - 37.93 mW
   * - idle / full, standard cells
     - 7.1% (limit 15%)
   * - quarter / full, standard cells and total
     - 39.1% and 35.0% (limit 40%)
   * - power runs' full load against sign-off's
     - -9.9% (34.19 mW against 37.93 mW, limit 15%)
   * - flops behind clock gates
     - 95.0% (3,825 of 4,028)
   * - utilization without fillers
     - 55.4% of the frozen core

Sign-off summary lines of that run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  crossings    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 89 s
    PASS  corners      12 of 12 items passed, 90 s
    PASS  slack        39 of 39 items passed, 90 s
    PASS  macros       11 of 11 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  constrained  19 of 19 items passed, 205 s
    PASS  clocks       16 of 16 items passed, 206 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  sdc          21 of 21 items passed, 216 s
    PASS  routing      6 of 6 items passed, 243 s
    PASS  power        4 of 4 items passed, 252 s
    PASS  ir           2 of 2 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 368 s
    PASS  drc          3 of 3 items passed, 430 s
    PASS  lvs          11 of 11 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 568 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_vector=32 bench_cycles=17197 synth_cells=31807 die_area_um2=3.3195e+06 core_area_um2=3.1604e+06 cell_area_um2=6.2546e+05 wire_length_um=3.5619e+06 power_mw=37.926 period_ns=7.407 setup_slack_ns=0.69901 hold_slack_ns=0.071158 timed_endpoints=20124 exceptions=10 excepted_endpoints=1694 max_delays_ns=7.407
    SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of that run::

    PASS floorplan
    PASS scan_shift
    PASS reset_unknown_rtl
    PASS reset_unknown
    PASS gated_share
    PASS power_ratios

The run was repeated from a clean clone of commit c87cbfb, which adds the
kit's extra DRC rules to sign-off. It took 20 minutes 34 seconds, DRC alone
1,096 s, and again ended ``SIGNOFF PASS mvr: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` with every own check passing and the same
routed DEF.

The stricter antenna deck for the SRAM inputs (the kit's antenna deck with
diodes not counted, as the sign-off command's notes describe) was run by hand
on this GDS and on the GDS of the earlier layout, commit 405e0ca, and found no
marker in either (31 rule categories, 0 items, about 10 minutes each). It is
not a committed check. The kit's density rules were not checked.
