First route
===========

The placed design (31,819 cells of the synthesized netlist, LANES = 4) was
taken through the clock trees, routing and the GDS merge by the flow's own
stages (``make cts``, ``make route``, ``make gds``, 4 threads each), and then
signed off in full. From the placed database to GDS takes about a minute,
half of it in routing. The whole sign-off run took 9.5 minutes with
``-j 8``, most of it in DRC and LVS.

Clock trees
-----------

``clk`` has 3,944 sinks at its root (105 flops and 76 clock gates on the port
net, the rest behind the gates) and ``ring_clk`` has 98. The tree is built
with clusters of at most 8 sinks, buffers of size 2 to 16 and a skew bound of
120 ps. Figures are the placement estimate at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
   * - ``clk``
     - 892
     - 10 to 12
     - 2,058 to 2,172
     - 114
   * - ``ring_clk``
     - 21
     - 3
     - 517 to 521
     - 4

A distance between trunk buffers made the tree worse. At 100 um the builder
took 151 um, built 17 to 23 levels and reached 2.8 ns of latency, and at
400 um it built 15 to 18 levels. Without a distance it spaces its own trunk.
A skew bound of 250 ps let the builder spend skew on purpose up to 265 ps,
while 120 ps held it to 114 ps for about the same number of hold cells.

Hold into the SRAMs (review finding R9)
---------------------------------------

With a balanced tree the SRAM clocks arrive with the registers, and the write
data misses the macros' long hold time (A_DIN needs 1.03 ns at the slow
corner). The flow therefore moves each of the 12 SRAM clock gates from its
leaf net to the nearest net of the ``clk`` tree that arrives at least 1.3 ns
earlier and has fewer than 8 loads. The gates land on the first three levels
of the tree, 180 to 1,120 um away. The SRAM inputs have over 5 ns of setup to
spare, and the read path gains the same time.

.. list-table:: Worst hold slack at the SRAM inputs (ns)
   :header-rows: 1

   * - Step
     - A_DIN slow
     - A_DIN fast
     - A_ADDR slow
     - A_ADDR fast
   * - ideal clocks
     - -0.45
     - -0.18
     - -0.08
     - -0.02
   * - balanced tree
     - -0.59
     - -0.28
     - -0.35
     - -0.20
   * - SRAM clock gates moved up the tree
     - +0.59
     - +0.30
     - +0.76
     - +0.37
   * - after repair at both corners
     - +0.58
     - +0.28
     - +0.61
     - +0.28
   * - routed
     - +0.58
     - +0.28
     - +0.61
     - +0.28

No delay cell went in at an SRAM input, against the 1,600 that the review
estimated for a balanced tree, and every SRAM input keeps over 0.1 ns of hold
at both corners. The final netlist has 590 hold cells: 34 came in after the
tree and the rest at global route, none on extracted wires. Most of them sit
behind input ports, whose budgets have a minimum delay of 0 from the mean
clock arrival.

Two repairs beyond the functional mode turned out to be needed. In the shift
mode the test bypass takes both reset ports straight to every flop within
one core period, which the functional mode never times, and after placement
that reset tree missed its bound by 0.63 ns (recovery at
``u_sequencer.reserved_count[3]``). The clock tree stage and the route stage
therefore repair the functional mode, then the shift mode, then the
functional mode again. Sign-off also wants a buffer at every port, and 196
ports met logic directly (``pt_out_data``, ``pt_in_valid``, ``cur_valid``
and others). The clock tree stage now puts a buffer of its own at each port
but the clocks (842 of them), and the repairs keep them.

Routing
-------

Global routing keeps the placement's layer adjustments (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15) with signals on Metal2 to Metal5. It ends
without overflow: 472 gcell edges are over the adjusted capacity by 742
tracks, all with free tracks left, at the inner ends of the west strip's pin
channels as at placement, so nothing was changed. Antenna repair put 75
diodes in at global route, and the detailed router cured the other 382 nets
with bridges and 9 diodes. Detailed routing went from 1,790 markers in its
first pass to none, with 3.56 m of wire and 313,208 vias. Plain fillers go in
after the last repair, and the GDS merge checks that every placed cell has a
layout and that the top has vias (367,889 via instances).

.. list-table:: Timing through the flow, worst slack (ns), TNS 0 throughout
   :header-rows: 1

   * - Step
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - placement, ideal clocks
     - +0.653
     - not timed
     - not timed
     - not timed
   * - clock tree, after repair
     - +0.556
     - +0.152
     - +2.385
     - +0.052
   * - global route, before repair
     - +0.579
     - -0.057
     - +2.314
     - -0.038
   * - global route, after repair
     - +0.592
     - +0.255
     - +2.243
     - +0.071
   * - detailed route, extracted
     - +0.667
     - +0.233
     - +2.212
     - +0.073
   * - sign-off
     - +0.913
     - +0.274
     - +2.251
     - +0.079

Note that the router's extraction, when it is the first one in a session
(as on a database just read), gives the clock tree about half the latency
that the placement estimate, the extraction inside the route stage and
sign-off give (1.04 ns against 2.03 ns at ``u_window_cache.write_data[58]``),
and showed a hold miss of 0.12 ns at A_DIN that sign-off does not see. We
judge timing by the route stage's figures and by sign-off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - First routed layout
     - Final layout
   * - verdict
     - FAIL
     - PASS (29 checks passed)
   * - electrical
     - 196 ports meet logic with no buffer
     - passed
   * - slack
     - passed, setup +0.375, hold +0.088
     - passed, setup +0.913, hold +0.079
   * - drc, lvs, routing
     - passed, 0 markers
     - passed, 0 markers
   * - power, IR drop
     - 36.9 mW, 0.47%
     - 38.0 mW, 0.49%
   * - cell area, utilization
     - 611,030 um2, 54.9%
     - 616,970 um2, 55.1%
   * - clock latency, skew, port skew
     - 2.15, 0.34, 0.14 ns
     - 2.41, 0.34, 0.24 ns

The first layout also left ``mutants`` open, which passed on the final run
with the bench's newer cases, and failed ``record``, for want of a row in ``runs/signoff.csv``; the final
run wrote that row. A layout between the two failed ``structure``,
``equiv``, ``gatesim`` and ``power``: the first port buffers took the
port's net away from the port, so the netlist's wire of the port's name
joined the buffer's input and output. The buffers now leave each port on its
own net. DRC ran with the kit's main rules only (``extra_rules = false``, as
at a release over 10,000 cells). The stricter antenna deck for the SRAMs'
pins was not run, and no antenna cell stands beside their inputs yet.
