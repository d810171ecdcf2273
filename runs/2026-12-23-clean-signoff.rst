Sign-off from a clean checkout
==============================

``make signoff`` ran from a fresh clone of commit 405e0ca, with no build
folder, on 4 router threads and 8 sign-off cores. It synthesized, proved the
netlist, placed, built the clock trees, routed, wrote the GDS, ran the whole
sign-off command and then the project's own checks, in 13 minutes 23 seconds.

The sign-off command ended ``SIGNOFF PASS mvr: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with ``record`` confirming that the figures
lie within 2% of ``runs/signoff.csv``. The slowest checks were ``rtl`` (640 s
into the run), DRC and LVS (483 s).

Sign-off summary lines of that run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  macros       11 of 11 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        39 of 39 items passed, 135 s
    PASS  corners      12 of 12 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  sdc          21 of 21 items passed, 260 s
    PASS  routing      6 of 6 items passed, 285 s
    PASS  power        4 of 4 items passed, 300 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  lvs          11 of 11 items passed, 482 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 640 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_vector=32 bench_cycles=17197 synth_cells=31807 die_area_um2=3.3195e+06 core_area_um2=3.1604e+06 cell_area_um2=6.1697e+05 wire_length_um=3.5598e+06 power_mw=38.022 period_ns=7.407 setup_slack_ns=0.91302 hold_slack_ns=0.079066 timed_endpoints=20124 exceptions=10 excepted_endpoints=1694 max_delays_ns=7.407
    SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: The project's own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan on the routed DEF
     - pass: 55.1% utilization without fillers, 1.500 aspect, strips,
       orientations, pin edges and layers, ten supply pins, 8 chains
   * - scan shift through all 8 chains, routed netlist
     - pass
   * - no unknown control output after reset, RTL and routed netlist
     - pass
   * - flops behind clock gates
     - pass: 3,825 of 4,028 (95.0%)
   * - power ratios, routed netlist with sign-off's typical parasitics
     - open: quarter load 40.7% of full-load standard-cell power (limit
       40%); idle 9.5%; quarter load in total power 36.5%

The power check found 2.21 mW of clock buffers ahead of the clock gates in
every run, idle included: 108 of the tree's 911 buffers. They are 7.5% of
full-load standard-cell power and push the quarter-load ratio over the
limit, so the clock tree is the next work. Full-load total power from the
power runs is 34.27 mW, 9.9% under sign-off's 38.02 mW; sign-off averages the
whole workload run and the power runs start after configuration.

Not run: the kit's extra DRC rules (sign-off runs the main rules at this size,
as at a release) and the stricter antenna deck for the SRAM inputs.
