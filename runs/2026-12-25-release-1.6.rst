Release 1.6: the 1.5 block in 85% of its die
=============================================

Release 1.6 lays the release 1.5 block out anew, from the same RTL, in the
slot that the 144 Hz variant's chip gives the refiner: a 1.5:1 die of at
most 2,856,000 um2, 85% of the 1.5 die. Function, clocks, modes, port
budgets, pin edges and pin sequence are 1.5's, and ``REVISION`` still reads
0x0104. The outline is a derivative of the specification's, which releases
1.0 to 1.5 keep (specification, section "Derivative outline of release
1.6"). The plan is in the floorplan note, section "Release 1.6", and its
review in the design review, rows A1 to A15.

``make signoff`` ran from a clean clone of commit 2aa14c7, with an empty
home, on 4 router threads and up to 8 sign-off cores, and exited 0 after
48 minutes (2,851 s). The flow
rebuilt everything from synthesis. The release run ended ``SIGNOFF PASS
mvr: 31 passed; not applicable: frozen, rebuilt, levels``, with goals 8 of 8
(die area, period, functional and shift setup, hold, power and the common
goals) and record 18 of 18. ``runs/signoff.csv`` was renewed (commit
1b0be0e) by a ``--record`` run of trial u, the release's layout before the
route stage's clock step, and the release's figures lie within 2% of it.
DRC with the kit's extra rules passed (1,580 s), the strict antenna deck
found 0 markers in 31 rule categories (1,137 s), and every own check
passed: floorplan with its 1.6 window, scan shift through 8 chains (4,034
flops), reset unknowns on the RTL and the final netlist, gated share 96.0%,
power runs (quarter 37.4%, idle 6.8% of full load in standard cells),
spares. Sign-off's own quarter and idle runs read 37.9% and 6.7%. The
metal-only stage's twelve change lists gave their expected verdicts on the
1.6 database, the pin sequence equals 1.5's on every edge, the clock arrival
report found every SRAM lead at 1.29 ns or more, and the hand-off was
written with its views held to the flat block (DEF sha256 30c99609...).

A first release run, of e11ed9b, had ended the same way in sign-off (SIGNOFF
PASS, 40.161 mW, hold +0.064 ns) but exited 2 after 51 minutes (3,078 s):
sign-off's own quarter-load run read 38.1% of full load in standard cells
against the 38.0% limit. Its power breakdown showed the cause. The ungated
clock branch, which toggles at any load, had grown to 35 cells and
0.673 mW (1.5: 26 cells, 0.413 mW), most of it in ``buf_8`` drivers. Commit
2aa14c7 takes that branch's buffers below its first one down to ``buf_4`` in
the route stage's clock step on the routed database (19 buffers), which
left everything else of the layout as it was. A clean-clone CI run (``make
ci``, 17 steps) passed on e11ed9b in 34 minutes (2,029 s); 2aa14c7 changes
the route stage alone, which CI does not run.

Outline and plan
----------------

The bound gives a die of 2,069.55 x 1,379.70 um (2,855,358 um2, 1.5000:1)
and a core of 2,028.96 x 1,334.34 um (353 rows), against 2,245.32 x
1,496.88 um and 2,177.28 x 1,451.52 um on 1.5. The 1.5 netlist with its
scan flops fills 60.6% of the new core at the floorplan (51.9% on 1.5).

A first trial laid the 1.5 netlist on this outline in the 1.5 arrangement
(``runs/data/trial_1.6.txt``, its layout and congestion pictures beside it,
and the router's usage table in ``tools/logs``). It routed clean, but the
centre column was 300 um wide, the logic spread over the bands north and
south of the strips, the first global route had 670 edges over the adjusted
capacity (1.5: 88), and sign-off read +0.205 ns and 41.24 mW. The plan kept
the two strips and derived the rest from the bound: 80 um channels from the
SRAM pin count, 40 um pass-through columns from their flops, the strips 13
rows north so that the lanes' band south of them keeps 205 um, and a
denser placement. The review (rows A1 to A15) found power over the goal
with no answer (A9), the flow and sign-off apart by more than 50 ps on
three trials (A10), a clock lead checked only on estimated wires (A4), a
utilization window too wide to fail (A8) and statements of the plan that
the trials did not bear out (A15); each row gives what was done.

Trials
------

Every trial was a clone of main with the settings named, built from the 1.5
synthesized netlist (which the release synthesis reproduces) through the
route stage on 4 router threads, and read by sign-off's slack and power
checks alone (``--only slack,power``, clocks as well for x). "Flow" is the
route stage's own timing on extracted wires (``6_4_routed`` and
``6_4_shift``). Trials c, e, f, g, k, n, o and q were stopped or left
unsigned; their builds were not kept, and their figures are from the logs
read at the time.

.. list-table:: Trials of release 1.6 (setup at the slow corner, ns; power at full load, mW)
   :header-rows: 1

   * - Trial
     - What changed
     - Flow func / shift
     - Sign-off func / shift / hold
     - Power
   * - a
     - the 1.5 arrangement at the bound: 60 um columns, centred strips,
       density 0.60 (``runs/data/trial_1.6.txt``)
     - +0.168 / +0.576
     - +0.205 / +0.504 / +0.061
     - 41.24
   * - b
     - a with 40 um columns
     - detailed route stopped (40,000 violations after 10 minutes)
     -
     -
   * - c
     - a at density 0.70
     - -0.015 / +0.201
     - not run
     -
   * - d
     - 40 um columns, density 0.70
     - +0.028 / +0.189
     - +0.062 / +0.150 / +0.056
     - 40.35
   * - e
     - a at density 0.65
     - -0.105 / +0.264
     - not run
     -
   * - f
     - d with the repair on extracted wires aimed at +0.16 ns
     - +0.028 (the repair read +0.166 ns of its own view and did nothing)
     - not run
     -
   * - g
     - d at density 0.75
     - stopped at the clock tree: an SRAM clock led by 1.18 ns
     -
     -
   * - h
     - d at density 0.80, repair aimed at +0.16 ns
     - +0.191 / +1.059
     - +0.183 / +1.003 / +0.011
     - 40.84
   * - i
     - d with the strips 49.14 um north, repair aimed at +0.30 ns
     - +0.235 / +0.074
     - +0.242 / +0.175 / +0.058
     - 40.30
   * - j
     - d with the repair aimed at +0.30 ns
     - +0.247 / +0.192
     - +0.192 / +0.215 / +0.057
     - 40.35
   * - k
     - i with the strips 26.46 um north
     - stopped at the clock tree: an SRAM clock led by 1.19 ns
     -
     -
   * - m
     - i with SRAM leads aimed 0.10 ns past 1.2 ns
     - the same layout as i
     -
     -
   * - n, o
     - m with a transition limit of 1.0 and 0.8 ns on every net
     - detailed route stopped after 40 minutes (2,599 and 6,202 violations)
     -
     -
   * - p
     - m at density 0.75
     - +0.351 / +0.854
     - +0.347 / +0.807 / +0.047
     - 40.43
   * - q
     - p with the trees behind the gates at ``buf_4``
     - stopped: -0.146 after the global-route repair
     -
     -
   * - r
     - p with clock leaves of up to four pins on ``buf_2``
     - +0.265 / +0.736
     - +0.259 / +0.688 / +0.035
     - 40.26
   * - s, t
     - p and r with power recovery on the global routes
     - +0.241 / -0.840 and +0.231 / -1.327
     - power only: 40.25 (s)
     -
   * - u
     - p with clock leaves of up to six pins on ``buf_2``
     - +0.216 / +1.342
     - +0.265 / +1.286 / +0.065; clocks failed (166.6 ps at typical)
     - 40.15
   * - w
     - u at density 0.70
     - +0.224 / +0.293
     - +0.235 / +0.231 / +0.073
     - 40.42
   * - x
     - u with every register leaf over 100 um back on ``buf_4`` (33)
     - +0.216 / +1.342
     - +0.265 / clocks passed / +0.048
     - 40.22

The release is u with the leaves over 300 um back on ``buf_4`` (3 leaves).


Closure
-------

Power decided the release. The smaller core put the logic in a narrower
centre column and thinner bands, and the first layouts drew 0.3 to 1.2 mW
more than 1.5. A denser placement shortened the wire (3.77 m at 0.60, 3.40 m
at 0.75) but power followed the clock tree more than the wire: between
trials i and p the builder's ``buf_8`` drivers behind the gates went from 80
to 108 and the clock tree from 6.06 to 6.77 mW. Taking those drivers down
to ``buf_4`` cost 0.5 ns of setup at global route (trial q), and power
recovery on the global routes broke shift-mode setup (trials s and t), as in
release 1.5's run 15. Clock leaves of up to six pins on ``buf_2``, as the
builder already gives some of them, cut 0.28 mW (trial u, 40.149 mW), but
one leaf over 375 um left five register clock pins at 166.6 ps at the
typical corner, over the 150 ps limit. The route stage now takes register
leaves wider than 300 um back to ``buf_4`` on the routed database and routes
the moved cells and nets again; in e11ed9b's run that was 3 leaves and 10
nets, and power read 40.161 mW. The same step now holds the ungated
branch's buffers to ``buf_4`` (19 more), and the release reads 40.020 mW,
with sign-off's own quarter-load ratio at 37.9%. Those buffers made the
ungated registers later, so port skew rose from 332 to 416 ps (bound
500 ps), the registers' arrival spread from 0.48 to 0.75 ns, and hold fell
from +0.064 to +0.021 ns at the fast corner. Taking every register leaf
over 100 um back instead (33 leaves, trial x) had cost 0.067 mW.

Setup followed the repair on extracted wires. That repair extracts at
nominal capacitance, without the slow corner's scale, and read 0.09 to
0.14 ns more slack than the stage's report on the same database, so an aim
of +0.16 ns did nothing (trial f). Aimed at +0.30 ns it took trial d's
layout from +0.028 to +0.247 ns in the flow (trial j). The SRAM clock leads
are aimed 0.10 ns past 1.2 ns, since two trials stopped with leads of 1.18
and 1.19 ns. A transition limit of 1 ns on every net, tried against the
worst select path's 1.8 ns transition, kept the detailed route from
converging (trials n and o) and was dropped.

Before and after
----------------

Sign-off figures of the release runs: 1.5 from the clean-clone run of
57f600b, 1.6 from the clean-clone run of 2aa14c7.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
     - Limit or goal
   * - die (um), area (um2)
     - 2,245.32 x 1,496.88, 3,360,975
     - 2,069.55 x 1,379.70, 2,855,358
     - at most 2,856,000, 1.5:1
   * - core (um)
     - 2,177.28 x 1,451.52
     - 2,028.96 x 1,334.34
     -
   * - placed cells, cell area (um2)
     - 43,111, 630,789
     - 43,768, 634,797
     -
   * - utilization (cells and macros over the core)
     - 55.5%
     - 65.0%
     - 63 to 67% (floorplan check)
   * - cell density: centre column, north bands, south bands, pass-through
       columns
     - 56.1%; 32.4%, 15.0%; 28.3%, 25.2%; 30.0%, 28.6% (60 um columns)
     - 69.2%; 54.9%, 20.2%; 55.1%, 51.5%; 36.2%, 31.5%
     -
   * - wire length (m): Metal2, Metal3, Metal4, Metal5, all
     - 0.540, 1.040, 0.870, 1.289, 3.739
     - 0.552, 1.005, 0.794, 1.124, 3.475
     -
   * - vias
     - 334,766
     - 337,243
     -
   * - first global route: gcell edges over the adjusted capacity, tracks
     - 88, 101
     - 466, 667 (all with free tracks)
     -
   * - setup, functional and shift, slow corner (ns)
     - +0.304, +1.119
     - +0.265, +1.281
     - at least +0.20, 0
   * - hold, fast corner (ns)
     - +0.075
     - +0.021
     - at least 0
   * - full-load power (mW)
     - 40.059
     - 40.020
     - at most 40.2
   * - internal, switching, leakage (mW)
     - 25.919, 14.130, 0.010
     - 25.852, 14.158, 0.010
     -
   * - clock network, sequential, combinational, macros (mW)
     - 7.397, 16.976, 10.549, 5.137
     - 7.558, 16.861, 10.467, 5.134
     -
   * - workload energy (nJ)
     - 4,609
     - 4,605
     -
   * - quarter and idle standard-cell power over full load, power runs
       (sign-off's own run)
     - 36.6% (37.1%), 6.2% (6.1%)
     - 37.4% (37.9%), 6.8% (6.7%)
     - 38%, 15%
   * - static IR drop
     - 0.50% (6.03 mV)
     - 0.51% (6.12 mV)
     - 1.6%
   * - ``clk`` arrival at the registers, slow corner, mean (min to max)
     - 3.094 (2.791 to 3.239)
     - 2.901 (2.566 to 3.317)
     - no longer than 1.5's
   * - ``ring_clk`` arrival, slow corner, mean
     - 1.119
     - 1.309
     -
   * - clock skew, port skew (ps); clock slew at typical (ps)
     - 447, 303; 93.1
     - 751, 416; 120.0
     - port skew 500; slew 150
   * - wire capacitance, slow corner (pF)
     - 611.6
     - 586.6
     -

By region the router's overfull edges at the first global route lay in the
channels and their keep-outs (321 tracks), the centre column (101), the
pass-through columns (117) and the die margins beside them (116); the bands
had 3 (``make congestion-map``). Per layer the global route used 38% of
Metal2, 47% of Metal3, 30% of Metal4 and 33% of Metal5.

The routed layouts of both releases are ``runs/data/release_1.5_layout.png``
and ``runs/data/release_1.6_layout.png`` (the latter is also
``doc/layout.png``), with the 1.6 layout's wire demand in
``runs/data/release_1.6_rudy.png``.

Timing by path group in both modes, on both release databases, is in
``runs/data/path_groups_1.5_1.6.txt``. The worst functional path of 1.6
runs in lane 0, ``gradient_y[1]`` to ``product_yt[17]`` (sign-off +0.265 ns),
the 8x9 multiply of the product stage, as on 1.5; the accumulator is now
second (+0.265 ns in the flow, 39 endpoints within 0.75 ns). The worst shift
path is the reset recovery from ``rst_n`` through the test bypass to
``bank_control[6].address[0]`` (+1.281 ns).

Power by group against 1.5: the clock network rose 0.30 mW (its leaves and
the builder's branch drivers), while sequential and combinational power fell
0.12 and 0.08 mW with the shorter wire. The workload's energy is 0.3% above
1.5's.

Correlation
-----------

The route stage's capacitance factor stays at 1.075. ``make timing`` on the
release database read functional setup +0.216 ns with the flow's extraction
against +0.265 ns at sign-off (49 ps under) and shift setup +1.332 against
+1.281 ns (51 ps over); hold agreed within 2 ps. With sign-off's parasitics
in the flow's timer the same paths read +0.264 and +1.295 ns, so the
difference is the extraction, not the timer. The two modes part in
opposite directions, as on 1.5 (40 ps under, 42 over): the functional worst
is a lane's multiply, on short nets that the router's extraction reads
heavier, and the shift worst a reset tree of long buffered nets that it
reads lighter. A larger factor would bring shift in and push functional
further out, so no single value puts 1.6 within 50 ps in both modes, and
the factor was not refitted (1.3 reads 59 ps under with it, 1.5 40 and 42
ps). Shift misses the 50 ps target by 1 ps; it is listed below.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the 1.6 layout
   * - floorplan (``scripts/check_floorplan.py``)
     - pass: die 2,855,358 um2 under its bound, 1.5000:1, 65.0% in the
       63 to 67% band, strips, keep-outs, pins, pass-through pairs level
       from y = 239.40 to 1,239.42 um, supply pins, chains
   * - pin sequence (``make pin-order-check``)
     - same sequence as 1.5 on all four edges (230, 273, 74 and 273 signal
       pins); 5 VDD and 5 VSS taps; the fault case stops as expected
   * - scan shift, reset unknowns (RTL and netlist), gated share
     - pass; 96.0% (3,874 of 4,034)
   * - power runs
     - quarter 37.4%, idle 6.8% of full load in standard cells
   * - sign-off's own quarter and idle runs (``make signoff-power``)
     - quarter 13.751 mW, 37.9% in standard cells (limit 38.0%); idle
       2.332 mW, 6.7% (e11ed9b's run: 38.1%, over)
   * - spares (``scripts/spare_report.py``)
     - 51 clusters of 14 cells of 11 kinds, 13,232 um2 (2.14% of cell
       area), 102 flops, every register and clock gate within 171.6 um
       (limit 200 um)
   * - strict antenna deck
     - 0 markers in 31 rule categories
   * - DRC with the extra rules
     - 0 markers
   * - metal-only stage (``make eco-faults``)
     - 12 of 12 as expected on the 1.6 database; the lists picked spares
       c39 and c46 here (c52 and c44 on 1.5)
   * - clock arrival (``make clock-insertion``)
     - ``clk`` 2.566 to 3.317 ns, mean 2.901, skew 0.751; SRAM leads
       1.29 ns or more; ``ring_clk`` mean 1.310 ns

Hand-off
--------

``make handoff`` wrote the GDS, DEF, netlist, LEF abstract, Liberty and
SPEF at three corners, SDC per mode and corner, the pin list with the new
coordinates, the port reference and the power, IR and current-density
reports, with checksums and a manifest naming 2aa14c7 and the sign-off run.
The Liberty views agree with flat timing of the block within the 2 ps
optimistic and 15 ps pessimistic bounds. The integration notes' section for
1.6 lists what changes for the chip (outline, pin and tap coordinates, the
abstract, every mask, the timing views, power and its density) and what
does not.

What stays open
---------------

* Flow against sign-off in the shift mode: 51 ps, over the 50 ps target;
  functional 49 ps. The cause is above; no factor fixes both.
* Power meets its goal by 0.18 mW, the quarter-load ratio by 0.1 point
  (sign-off's own run) and hold by 21 ps; layouts of the same netlist
  differed by up to 0.7 mW in the clock tree alone.
* ``ring_clk`` now arrives 0.19 ns later at its registers (1.310 ns against
  1.119 ns). ``clk``'s mean arrival is 0.19 ns earlier, but its latest
  register, on the ungated branch, is 0.08 ns later than 1.5's (3.317
  against 3.239 ns).
* Clock leaves that drive only clock gates keep a ``buf_2`` whatever their
  span (one is 1.2 mm long); their slew is within the kit's limits and
  sign-off's electrical check, but is not held to the register pins' 150 ps.
* The reset tree is a chain of buffers grown by timing repair (row A14).
* No region's density is limited by a check (row A2); the pass-through
  columns' width of 50 um was not tried (row A3).
* The two trials that stopped at 1.18 and 1.19 ns of lead and the trials
  with the transition limit were not kept.
* Density rules were not run, no test patterns exist for the new chain
  order, and the 144 Hz input rate is not modeled by any run.
* The metal-only stage's remaining weaknesses are listed in the
  verification notes.
