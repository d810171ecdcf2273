Lean configuration: placed trial of the outline
===============================================

The lean configuration is laid out for the first time, as a placed trial
that sizes its outline. Its floorplan is described and derived in the
floorplan note, section "Lean configuration". Every figure below comes from
``make CONFIG=lean place-trial`` at commit e5c850e (build/lean/place), with
ROUTER_CPUS=8-11 and 4 router threads, unless a trial letter names another
run. That commit's files give trial p, and its run reproduced trial p's
figures exactly.

Netlist
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Full (release 1.6)
     - Lean
   * - standard cells, synthesized
     - 31,130
     - 31,043
   * - registers
     - 4,034
     - 3,976
   * - cell area, flops as scan twins
     - 516,690 um2
     - 512,367 um2
   * - macros
     - 10 x 784.48 x 118.78 um, 2 x 702.83 x 136.97 um, 1,124,339 um2
     - 10 x 784.48 x 64.36 um, 2 x 702.83 x 74.87 um, 610,133 um2

The cell counts are synthesis's (``build/lean/synth/reports/results.txt``
lists 31,055 cells with the 12 macros), the areas the floorplan step's.

Arrangement and outline
-----------------------

Six rows of a west and an east macro, pairs back to back, four bands of logic
along the pin edges, a centre gap between the west and east macros, 40 um
pass-through columns, the bus at the macros' heights:

.. image:: data/lean_trial_layout.png

``data/lean_trial_rudy.png`` shows the wire demand. The die is 1,961.82 x
1,307.88 um (2,565,825 um2 under a bound of 2,570,000, 1.5000:1), 90% of
1.6's 2,855,358 um2, with a core of 1,921.44 x 1,262.52 um and a 252.32 um
centre gap. Cells and macros fill 46.3% of the core at the floorplan and
48.2% once placed.

.. list-table:: Cell density by region, placed
   :header-rows: 1

   * - Region
     - Size (um)
     - Density
   * - band 1 (north)
     - 1,841.4 x 137.3
     - 27.2%
   * - band 2
     - 1,841.4 x 252.1
     - 39.5%
   * - band 3
     - 1,841.4 x 252.1
     - 38.9%
   * - band 4 (south)
     - 1,841.4 x 129.9
     - 37.1%
   * - centre gaps, north to south
     - 252.3 x 160.0, 160.0, 171.3
     - 2.7%, 1.7%, 0.6%
   * - pass-through columns, west and east
     - 40.0 x 1,262.5
     - 34.7%, 34.3%

The floorplan check (``scripts/check_floorplan.py --config lean``) passed
every check: utilization, aspect, area, rows and their facing, keep-outs,
850 signal pins on their edges and layers, bus order, 273 level pass-through
pairs (y = 163.38 to 1,137.36 um), supply pins, 8 scan chains of 553 to 554
flops and 100 on ``ring_clk``, and the bus flops in their columns.
``scripts/pin_sequence.py doc/pin_order_1.5.rst`` on the placed DEF found
1.5's (and 1.6's) sequence on all four edges, with 5 VDD and 5 VSS pins.

Timing and congestion
---------------------

Placed setup at the slow corner, with scan flops, clock gates, derates and
uncertainty, ideal clocks: worst +0.355 ns, total 0.00 ns (global
placement -1.046 ns, after design repair -0.685 ns). By path group
(``data/lean_trial_path_groups.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ns)
     - Total (ns)
   * - solver
     - 1,102
     - +0.537
     - 0
   * - sram_read
     - 640
     - +0.355
     - 0
   * - interpolator
     - 337
     - +0.703
     - 0
   * - lanes
     - 1,104
     - +0.549
     - 0
   * - accumulator
     - 713
     - +0.724
     - 0
   * - result
     - 239
     - +1.045
     - 0
   * - pass_through
     - 1,370
     - +1.957
     - 0
   * - clock_gates
     - 68
     - +2.637
     - 0
   * - ring
     - 524
     - +2.702
     - 0
   * - other
     - 3,783
     - +1.008
     - 0

The SRAM reads are the worst group, as in 1.6: the worst ends on
``capture_stage[5].captured[31]`` from ``win_bank5``.

Global route with the project's layer adjustments, final report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
   * - 3_gpl
     - 80
     - 81
     - 27
     - 268
     - 456
   * - 4_place
     - 55
     - 29
     - 5
     - 5
     - 94

After placement the 94 tracks lie on 70 gcell edges: 25 in the keep-outs
beside the centre gap, 18 in the pass-through columns, 13 in band 3, and
the rest in ones and twos. Release 1.6's placement, built again from this
commit, reads 113 over 81 edges at the same stage.

Trials
------

All trials ran ``make CONFIG=lean place`` on the same netlist, on 4
threads, in working copies between commits a885afe and e5c850e, and differ
only in the lean settings named (trials d, n, o, r and s also in the code
for flush macros that e5c850e keeps as settings). Only trial p's settings
were committed, and its run at e5c850e matched it. Overflow is the 4_place
global route's total. Every trial met the timing criterion, so its total
negative slack (0.00 ns in each) is left out.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (mm2)
     - Util.
     - Gap (um)
     - Change and reason
     - WNS (ns)
     - Overflow
   * - a
     - 2.222
     - 53.7%
     - 116
     - first rows arrangement, density 0.75, equal bands
     - +0.461
     - 5,697
   * - b
     - 2.222
     - 53.7%
     - 116
     - soft blockage over the gap, which a held 791 overfull edges
     - +0.580
     - 5,686
   * - c
     - 2.222
     - 53.7%
     - 116
     - b with routability-driven placement: the same placement
     - +0.580
     - 5,686
   * - d
     - 2.222
     - 53.7%
     - 216
     - macros flush, bus in the bands: bands and die margin overflowed
     - +0.476
     - 7,174
   * - e
     - 2.492
     - 47.7%
     - 224
     - b on a wider die: gap nearly clear, bands overflow at its mouths
     - +0.354
     - 1,500
   * - f
     - 2.492
     - 47.7%
     - 224
     - banks paired by word: each band crossed west to east
     - +0.456
     - 2,604
   * - g
     - 2.222
     - 53.7%
     - 116
     - f on b's die
     - +0.367
     - 8,201
   * - h
     - 2.492
     - 47.7%
     - 224
     - e with density 0.60, to spread the logic along the pin edges
     - +0.588
     - 429
   * - i
     - 2.492
     - 47.7%
     - 224
     - e with band shares 0.7/1.3/1.3/0.7
     - +0.318
     - 164
   * - j
     - 2.492
     - 47.7%
     - 224
     - h and i together
     - +0.458
     - 158
   * - k
     - 2.222
     - 53.7%
     - 116
     - j on b's die
     - +0.585
     - 2,761
   * - l
     - 2.348
     - 50.7%
     - 167
     - j between the two
     - +0.320
     - 2,000
   * - m
     - 2.292
     - 52.0%
     - 175
     - j with 25 um pass-through columns
     - +0.270
     - 1,815
   * - n
     - 2.348
     - 50.7%
     - 167, 267, 167
     - l with the middle pair flush and the bus off it
     - +0.386
     - 1,609
   * - o
     - 2.492
     - 47.7%
     - 224, 324, 224
     - n on j's die: die margin beside the middle pair overflows
     - +0.364
     - 1,432
   * - p
     - 2.566
     - 46.3%
     - 252
     - j on a wider die; committed (e5c850e)
     - +0.355
     - 94
   * - q
     - 2.641
     - 44.9%
     - 281
     - j on a wider die still
     - +0.344
     - 130
   * - r
     - 2.348
     - 50.7%
     - 167, 228, 167
     - n with the middle pair 20 um in from the core's edges
     - +0.361
     - 789
   * - s
     - 2.222
     - 53.7%
     - 116, 176, 116
     - r on b's die
     - +0.315
     - 3,943

Trial a showed the first limit: the gap carried 2,883 of the 5,697 tracks,
and about 440, 400 and 210 nets crossed the three pairs of rows. Blocking
the gap to cells (b) did not change the total, because the crossings
themselves needed the tracks. A wider gap (e) cleared it and moved the
overflow into the bands at the gap's mouths, where the window capture flops
of row groups 2 and 3 gather on their way north. Spreading the logic (h)
and giving the middle bands more height (i) each removed most of that. From
2.49 mm2 on (j, p, q) the overflow no longer falls with the die and stays
at 94 to 158 tracks, while below it the gap overflows again (k, l, m).

Proposed outline
----------------

Every trial met the timing criterion (placed worst slack no worse than
-0.333 ns at the slow corner), the smallest die included. No trial met the
second, a global route without overflow, so the trial does not yet give the
lean release its bound. The smallest die measured with the overflow at its
floor is trial p's: a bound of 2,570,000 um2, a die of 1,961.82 x
1,307.88 um, 46.3% at the floorplan and 48.2% placed, +0.355 ns placed at
the slow corner, and 94 tracks over after placement against release 1.6's
113. It is the proposed bound until a trial reaches zero, and it is 90% of
1.6's die against the first estimate of 70%: the macro area falls by 46%,
but the die's width is set by two 784.48 um banks and the centre gap, which
the crossings between bands need.

Not done
--------

* No trial reached a global route without overflow. The residue from 2.49
  to 2.64 mm2 lies in the keep-outs beside the gap and in the pass-through
  columns. Trial r (the middle pair 20 um in from the core's edges) cut a
  2.35 mm2 die's overflow from 2,000 to 789 tracks and is the next thing to
  try, with its die margin and keep-outs looked at.
* No clock tree, route or sign-off of the lean configuration, and no hold
  figures. The 1.6 record shows setup about 0.6 ns worse at global route
  than after the tree, which the trial's +0.355 ns does not cover.
* The design review rows L for the floorplan are not written.
* The power grid, supply taps and spares were not checked on the lean die
  beyond the placed design's own checks (supplies connected, macros legal).
