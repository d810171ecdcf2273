Release 1.5: the 1.4 function at 150 MHz
========================================

Release 1.5 implements the release 1.4 function anew, from RTL to GDS, with
the core clock at 150 MHz (6.666 ns) in place of 135 MHz (7.407 ns), on the
1.4 outline, pins and pin order. The converter's 144 Hz variant needs
4,665,600 refined vectors a second, one per 32.15 cycles at 150 MHz, which
the block's rate of one per 32 cycles meets. The ring stays at 27 MHz and
scan shift at 25 MHz. ``REVISION`` still reads 0x0104. The plan is in the
specification, section "Timing at 150 MHz", and its review in the design
review, rows G1 to G13.

``make signoff`` ran from a clean clone of commit 57f600b, with an empty
home, on 4 router threads and up to 8 sign-off cores, and exited 0 in 61
minutes (3,647 s). The clone was made at ed4c6df, built to GDS there, and
fast-forwarded to 7045db5, whose flow changes rebuilt it from the clock tree
on; a ``--record`` run of that layout renewed ``runs/signoff.csv``, which
57f600b commits, and the clone was fast-forwarded to it, so that ``make
signoff`` rebuilt nothing before sign-off. The release run ended
``SIGNOFF PASS mvr: 31 passed; not applicable: frozen, rebuilt, levels``,
with goals 7 of 7 and record 18 of 18 (DEF sha256 1bcdf462...). DRC with
the kit's extra rules passed (2,418 s), the strict antenna deck found 0
markers in 31 rule categories (1,370 s), every own check passed (floorplan,
scan shift, reset unknowns on the RTL and the final netlist, gated share,
power runs, strict antennas, spares), sign-off's own quarter and idle runs
read 37.1% and 6.1% of full load in standard cells, the metal-only stage's
six fault lists gave their expected verdicts, the pin order equals
``doc/pin_order.rst`` apart from its source line, and the hand-off was
written with its views held to the flat block. A clean-clone CI run
(``make ci``, 16 steps) passed on 57f600b in 45 minutes (2,678 s).

Folding 1.4 into the sources
----------------------------

Release 1.4 was a metal-only change whose RTL and bench were patches on the
1.3 sources. Commit eaf42af applied both patches to ``rtl/`` and ``tb/``, so
``tb/mvr_tb.sv`` equals the locked bench, and removed ``eco/1.4`` and the
1.3 rehearsal, which apply to the 1.3 sources and database and stay at
2930f6a and c5c482e. The 1.4 checks run on ``rtl/`` directly: ``make bench``
(17 runs), ``make control-mutants``, ``make control-proof`` and
``control-proof-faults``, the regenerated result-assembly mutants, and the
metal-only stage's fault lists on the release's own routed database, which
look their nets up at run time and gained two lists (a ninth load on a full
clock leaf, and a good list with ``tie_pin`` and ``new_net``). Sign-off's
fault for the closed threshold gate is judged on ``special_thr``, which the
12-run bench keeps. The lock check passed with the new lock.

Trial at 150 MHz
----------------

The 1.4 RTL was synthesized at 6.666 ns and laid out on the 1.4 floorplan
with the 1.4 flow (``runs/data/trial_150mhz_path_groups.txt``). At the slow
corner, with the flow's extraction of the time:

.. list-table:: Trial, worst setup by group (ns) and endpoints within 0.75 ns
   :header-rows: 1

   * - Group
     - Placed
     - Clock tree
     - Routed
     - Near, routed
   * - solver
     - +0.420
     - +0.118
     - -0.020
     - 161
   * - SRAM read
     - +0.248
     - +0.653
     - +0.528
     - 3
   * - interpolator
     - +0.914
     - +0.787
     - +0.608
     - 2
   * - lanes
     - +0.529
     - +0.459
     - +0.110
     - 69
   * - accumulator
     - +0.560
     - +0.531
     - +0.336
     - 42
   * - result assembly
     - +0.809
     - +0.613
     - +0.364
     - 11
   * - pass-through (input gate's enable)
     - +1.936
     - +0.097
     - +0.082
     - 96
   * - clock gate enables
     - +2.412
     - +0.496
     - +0.498
     - 2
   * - ring
     - +1.720
     - +0.608
     - +2.917
     - 0

Sign-off read the trial's routed database at +0.024 ns functional setup and
40.317 mW full-load power.

The plan and its review
-----------------------

The plan (specification, section "Timing at 150 MHz"; floorplan note,
section "Wire budgets at 150 MHz") was held against one reviewer before the
release run; the review's rows are G1 to G13. Its two high findings were
both taken up: power over the goal (G1), and the trial's lanes and
pass-through enable under +0.20 ns with routed slacks from a flow whose
extraction had a tenth of the LEF's cut resistance (G2). Its medium findings
each got a check or a correction: the clock tree stage now stops if the
pass-through gate with a delay in front would move up the root (G3), and
reports every SRAM clock's lead at its end, stopping under 1.2 ns (G4); the
specification's budgets were corrected for the derate and the columns'
leads; the integration notes state the 144 Hz variant's throughput
headroom (G5).

RTL
---

The solver was the only unit that the trial left short of the period. A
first cut registered its three long paths (six products, the reciprocal's
seed, the offsets' partial products; 434 flops, commit 81ee3d9) and met
+0.361 ns at sign-off, but its flops took 0.33 mW at full load. From commit
64c3fc7 the three stages load two cycles after the registers that feed
them instead, with one valid flop each; the functional constraints give
those paths two cycles, and assertions ``a_system_two_cycles``,
``a_offset_two_cycles`` and ``a_seed_two_cycles`` check in every RTL run
that the sources loaded two cycles before and not in between. The sums
must come at least seven cycles apart (``a_sums_spaced``); they come eight
or more.

.. list-table:: Latencies
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - solver, sums to result
     - 8
     - 11
   * - back end ``B`` (accumulator and solver)
     - 10
     - 13
   * - front end ``F``
     - 9
     - 9
   * - ``F + B`` (at most 32)
     - 19
     - 22
   * - loop, last product of pass 1 to first product of pass 2 (asserted)
     - 33
     - 33
   * - cycles per vector, workload
     - 32.000
     - 32.000

No unit but the solver changed. The SRAM access tallies of the window
cache, current buffer and sequencer now start their quiet window only once
no row, vector or result has come in (commit 93e6e3a): with the solver's
three extra cycles the window tally fired in ``either_change`` on a row held
in the skid buffer, which it counted before its write. The assertion
messages of ``threshold_captured`` and ``threshold_kept`` name
``SINGULAR_EITHER``.

The 1.5 RTL freeze is commit 81ee3d9, whose RTL made the first full pass at
6.666 ns to a routed layout. One RTL change came after it, with a reason
from a report: sign-off's power breakdown of that layout showed the
solver's registers at 0.725 mW against 0.397 mW in the trial, and commit
64c3fc7 replaced the registered stages by the two-cycle paths. No RTL
changed after 64c3fc7.

Implementation and closure
--------------------------

Outline, strips, pins and pin order are 1.4's, and no macro moved: the
trial's SRAM reads had +0.53 ns. The flow changed in four places, each
from a report:

* Extraction (ECO note, "Open items of 1.3"). Once routed, the database
  takes the LEF's cut resistance (20, 20, 20, 20, 4 and 2.2 ohm) in place of
  the tenth that the platform's RC settings write, and wire resistance
  comes from the extraction rules; the router's slow capacitance factor is
  fitted to 1.075, because its extractor counts its metal patches and via
  metal and has no option to leave them out. Writing the LEF's cuts at
  every stage also changed the global-route estimates, and one run's
  repairs there added 861 buffers; the estimates keep the platform's set.
* The pass-through input gate's enable. One delay cell in front of the
  gate, sized to its registers' room, moved its clock about 0.2 to 0.34 ns
  later, with the registers' arrival unchanged.
* The route stage's repair at global route ended on the shift mode, whose
  hold cells had taken up to 0.5 ns of functional setup in two runs; it
  now repairs the functional mode again, as the clock tree stage does.
* Power, in the clock tree: leaf buffers at most ``buf_4``, delay chains
  starting on a ``buf_2``, and hold margins of 0.03 ns.

Each run below went from the same synthesis and placement unless it says
otherwise, and was read by sign-off's slack and power checks (and the
flow's own log where a run stopped before sign-off):

.. list-table:: Closure runs, slow corner, functional setup; full-load power
   :header-rows: 1

   * - Run
     - What changed
     - Setup (ns)
     - Power (mW)
   * - trial
     - the 1.4 RTL at 6.666 ns, 1.4 flow
     - +0.024
     - 40.317
   * - 1
     - solver stages as registers; pass-through gate delay; setup margins
       0.25 (tree) and 0.15 ns (global route)
     - +0.361
     - 40.272
   * - 2
     - two-cycle solver; extraction corrected
     - -5.009 (sign-off's timer did not match one constraint pattern)
     - 40.796
   * - 3
     - pattern fixed; setup margins back to 0.1 and 0.05 ns
     - +0.324
     - 40.561
   * - 4
     - run 3 with power recovery (30%) after the tree's last repair
     - not signed off: no cell was resized
     -
   * - 5
     - run 3 with every clock buffer at most ``buf_4``
     - stopped: +0.042 at the tree, and the pass-through delay too long
     -
   * - 6
     - run 3 with leaf buffers at most ``buf_4``
     - +0.336
     - 40.256
   * - 7
     - run 6 with the trees behind the gates at ``buf_4`` too
     - stopped: +0.095 after the global-route repair
     -
   * - 8
     - run 6 with leaves of 4 loads or fewer at ``buf_2``
     - stopped: an SRAM clock led by 1.198 ns, under 1.2
     -
   * - 8b
     - run 6 with delay chains on ``buf_2`` and hold margins 0.03 ns
     - stopped: an SRAM clock led by 1.20 ns, under 1.2
     -
   * - 9
     - run 8 with the leads aimed 0.05 ns further
     - stopped: +0.071 routed (the global-route repair fell from +0.50 to
       +0.03)
     -
   * - 10
     - run 6 with the leads aimed further, delay chains on ``buf_2``, hold
       margins 0.03 ns
     - +0.130
     - 40.103
   * - 11
     - run 6 with the leads aimed further
     - +0.028
     - 40.227
   * - 12
     - run 10 with the functional repair after the shift repair at global
       route (the release's flow)
     - +0.304
     - 40.059
   * - 13
     - run 11 with the same repair
     - +0.219
     - 40.255
   * - 14
     - run 12 with leaves of 4 loads or fewer at ``buf_2``
     - +0.313 (hold +0.049)
     - 39.956
   * - 15
     - run 12 with setup aimed at 0.25 ns on extracted wires and the slack
       above it given back for area
     - stopped: shift setup -0.310 ns in the flow
     -

Run 12's flow is the release's. Run 14 read 0.1 mW less but its flow and
sign-off stood 57 ps apart in functional setup, over the 50 ps target, so
it was not taken. Runs 10 to 15 went from run 3's placement; the release
run rebuilt everything from its commit and reproduced run 12's layout.

Cells by unit
-------------

Synthesis gave 31,130 cells (1.4: 31,558), 4,034 registers (4,031), under
the locked ceiling of 62,000. By unit on the routed layouts, from the power
breakdown's classification (``runs/data/power_breakdown_1.4.csv`` and
``_1.5.csv``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers 1.4 / 1.5
     - Logic cells 1.4 / 1.5
     - Repair buffers 1.4 / 1.5
   * - solver
     - 482 / 485
     - 12,222 / 12,179
     - 2,164 / 1,819
   * - lanes
     - 480 / 480
     - 6,125 / 6,111
     - 581 / 629
   * - accumulator
     - 349 / 349
     - 1,899 / 1,816
     - 111 / 225
   * - interpolator
     - 141 / 141
     - 1,926 / 1,950
     - 164 / 179
   * - window cache
     - 882 / 882
     - 1,234 / 1,238
     - 1,486 / 1,383
   * - current buffer
     - 463 / 463
     - 343 / 351
     - 622 / 620
   * - sequencer
     - 523 / 523
     - 900 / 1,002
     - 446 / 433
   * - registers (ring side)
     - 134 / 137
     - 218 / 249
     - 115 / 59
   * - ring node
     - 24 / 24
     - 121 / 151
     - 5 / 20

The solver's three registers are its new valid flops; its logic is the
same arithmetic with two cycles on its long paths, and it needs 345 fewer
repair buffers. The ring side's three more registers are release 1.4's
``CONTROL``, its holding bit and the core copy, which 1.4 built from spare
flops and 1.5 synthesizes; its 31 more logic cells and the sequencer's 102
are the 1.4 decodes and the one-value rule as synthesis builds them, where
1.4 made them from 38 spare gates. The accumulator's and lanes' repair
buffers are the shorter period's.

Power
-----

Full-load power is 40.059 mW against the goal of 40.2 mW; 1.4 read 35.640
mW at 135 MHz, which scales to 39.60 mW. The workload's energy is 4,609 nJ
against 1.4's 4,541 nJ (+1.5%). By group
(``runs/data/power_breakdown_1.4_1.5.rst``): clock network 6.41 -> 6.87 mW,
pass-through bus 3.70 -> 4.09, registers 12.96 -> 14.81, logic 5.52 ->
6.26, repair buffers 2.20 -> 2.66, SRAM macros 4.66 -> 5.14. Against the
clock's 11%, the clock network rose 7% (its smaller leaves), the
pass-through bus and the macros 10%, registers and logic 13 to 14%, and
repair buffers 21%. Standard cells at
quarter load are 36.6% of full load by the power runs and 37.1% by
sign-off's own run, at idle 6.2% and 6.1%.

.. include:: data/power_breakdown_1.4_1.5.rst

Before and after
----------------

Sign-off figures of the release runs: 1.4 from the clean-clone run of
2930f6a at 135 MHz, 1.5 from the clean-clone run of 57f600b at 150 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, 135 MHz
     - 1.5, 150 MHz
     - Goal
   * - period (ns)
     - 7.407
     - 6.666
     - at most 6.666
   * - setup, slow corner, functional (ns)
     - +0.506
     - +0.304
     - at least +0.20
   * - setup, slow corner, shift (ns)
     - +0.962
     - +1.119
     - at least 0
   * - hold, every corner and mode (ns)
     - +0.079
     - +0.075
     - at least 0
   * - full-load power (mW)
     - 35.640
     - 40.059
     - at most 40.2
   * - clock, sequential, combinational, macro power (mW)
     - 6.93, 14.93, 9.12, 4.66
     - 7.40, 16.98, 10.55, 5.14
     -
   * - energy of the workload run (nJ)
     - 4,541
     - 4,609
     -
   * - quarter / full, standard cells: power runs, sign-off's run
     - 37.3%, 37.7%
     - 36.6%, 37.1%
     - at most 38.0%
   * - idle / full, standard cells: power runs, sign-off's run
     - 6.6%, 6.5%
     - 6.2%, 6.1%
     - at most 15%
   * - static IR drop
     - 0.44%
     - 0.50% (6.03 mV)
     - at most 1.6%
   * - synthesized cells
     - 31,558
     - 31,130
     - at most 62,000
   * - registers
     - 4,031
     - 4,034
     -
   * - standard-cell area (um2)
     - 632,719
     - 630,789
     -
   * - utilization (cells and macros over the core)
     - 55.6%
     - 55.5%
     -
   * - wire length (um)
     - 3,534,968
     - 3,739,181
     -
   * - clock insertion, slow corner (ns)
     - 2.47
     - 3.09
     -
   * - clock slew at typical (ps), port skew (ps)
     - 98.9, 319
     - 93.1, 303
     - 150, 500
   * - flops behind clock gates
     - 96.1%
     - 96.0% (3,874 of 4,034)
     - at least 90%
   * - cycles per vector, workload
     - 32
     - 32
     - at most 32

The flow's own timing of the release database against sign-off's, slow
corner for setup and fast for hold: functional setup +0.264 against +0.304
ns (40 ps under), shift setup +1.161 against +1.119 ns (42 ps over), hold
+0.076 against +0.075 ns (1 ps). On the trial, before the extraction was
corrected, the flow stood 44 ps under in functional setup and 84 ps over in
shift.

Timing by path group, 1.4 at 135 MHz against 1.5 at 150 MHz, worst setup at
the slow corner by the flow's (corrected) extraction, with the endpoints
within 0.75 ns; ``runs/data/path_groups_1.4_1.5.txt`` holds the tables of
both modes:

.. list-table:: Functional mode
   :header-rows: 1

   * - Group
     - 1.4 (ns)
     - near
     - 1.5 (ns)
     - near
   * - solver
     - +0.448
     - 68
     - +0.420
     - 15
   * - SRAM read
     - +0.881
     - 0
     - +0.603
     - 1
   * - interpolator
     - +1.364
     - 0
     - +0.903
     - 0
   * - lanes
     - +0.718
     - 3
     - +0.264
     - 67
   * - accumulator
     - +0.747
     - 1
     - +0.415
     - 35
   * - result assembly
     - +0.587
     - 3
     - +0.828
     - 0
   * - pass-through
     - +0.716
     - 1
     - +0.476
     - 19
   * - clock gate enables
     - +1.371
     - 0
     - +0.549
     - 1
   * - ring
     - +3.407
     - 0
     - +2.796
     - 0
   * - other
     - +1.204
     - 0
     - +0.576
     - 1

In the shift mode every group's worst path is a reset recovery through the
test bypass or ``scan_en``: +0.993 ns (1.4) and +1.160 ns (1.5) at worst.
The worst functional path of 1.5 runs in a lane, from
``gradient_y[7]`` to ``product_xy[18]`` of lane 3 (24 cells, 19 of them
logic), the 8x9 multiply of the product stage; the solver's worst is now the
reciprocal's Newton step (+0.420 ns), a single-cycle stage. Sign-off's
worst functional path is the same one, at +0.304 ns. Clock-pin slew is
sign-off's to judge: 93.1 ps at typical at the registers (its clocks check,
at most 150 ps), and the SRAM clock pins within their Liberty limit of
0.595 ns at the slow corner (its electrical check, 19 of 19). Every SRAM
clock led the registers' mean by at least 1.21 ns at the end of the clock
tree stage.

Tests
-----

Every run of the locked bench passes at 6.666 ns unchanged: sign-off's
bench (its 12 runs, 16 items), and ``make bench`` with all 17 runs of
``tests/bench_runs.txt``, among them the five locked runs that sign-off's
list leaves out; the workload gives 32.000 cycles per vector. Also passed on
the release RTL: the 68 model tests, the 18 unit bench runs (the back end
at latency 13, the control bench at F 9 and B 13 and at 150 MHz against the
ring's 27 MHz), the eight-lane and threshold 65535 runs, the result-assembly
mutants (7 of 7 caught), the ``CONTROL`` mutants (14 of 15 caught, the
fifteenth proved to change no port by ``make control-proof``, whose planted
faults both fail), the proofs of mutants 13 and 21 (``make
equiv-mutants``), and sign-off's coverage (99.2% lines, 97.6% branches),
mutants (27 of 30 and 19 of 20) and faults (6 of 6). The metal-only stage's
six fault lists gave their expected verdicts on the release database.
Synthesis is proved equal to the RTL, and sign-off's ``equiv``, ``rtl`` and
``gatesim`` (24 of 24) pass on the layout's netlist. Scan shifts through all
eight chains (4,034 flops: seven of 562 on ``clk`` and 100 on ``ring_clk``),
and no control output is unknown after reset in the RTL or the final
netlist. The floorplan check passes with 51.9% utilization at the floorplan.

Spares follow 1.3's rules: 60 clusters of 14 cells of 11 kinds, 15,568 um2
(2.54% of the standard-cell area), 120 flops, every input on a tie and every
output open, every functional register and clock gate within 174.1 um of a
cluster (limit 200 um).

Hand-off
--------

``make handoff`` wrote the 1.5 views at 150 MHz: GDS, DEF-based netlist,
LEF abstract, Liberty and SPEF at the slow, typical and fast corners (each
view written in a router session of its own corner), plain SDC per mode and
corner with the new period, the port reference, the pin order, and the
power, IR and current-density reports, with checksums and a manifest. Each
view was held against the same ports timed flat on the block, within 2 ps
optimistic and 15 ps pessimistic, and each SDC read back alone to the same
port delays. The abstract's outline and pins are 1.4's; its antenna values
and its obstructions differ, since the wiring below them is new (880
obstruction rectangles against 798), so the chip takes the new LEF too.

At full load each supply net carries 33.38 mA (41.73 mA at 1.25 times the
load). The block's grid drops 3.34 mV on VDD and 6.03 mV on VSS at full
load, and 4.18 and 7.54 mV at 1.25 times, which leaves the chip 19.82 mV
(1.65%) and 16.46 mV (1.37%) of the 2% per rail. As in 1.4, the two north
VSS pins carry about 15 mA each and the three south ones about 1 mA.

Open, thin or left alone
------------------------

- Power meets its goal by 0.14 mW (40.059 against 40.2 mW), and the
  workload's energy is 1.5% above 1.4's (4,609 against 4,541 nJ): 1.4 stood
  0.56 mW under its own goal. Layouts of one RTL differed by up to 0.5 mW
  with the flow's settings, mostly in repair buffers. Run 14 (small leaves
  on ``buf_2``) read 39.956 mW, but its flow and sign-off stood 57 ps apart
  in functional setup; a recovery on extracted wires (run 15) broke shift
  setup in the flow; neither is used.
- Flow against sign-off: 40 ps (functional) and 42 ps (shift) on the
  release database, inside 50 ps, with the capacitance factor fitted on
  the trial. The same factor reads the 1.3 database 59 ps under sign-off,
  so the agreement holds for this layout and is not exact by construction;
  the patches' and via metal's capacitance is left in the router's
  extraction, which has no option to leave it out.
- The three two-cycle paths in the solver are covered by RTL assertions in
  every run, not by a formal proof. They rely on sums at least seven cycles
  apart, and passes come eight or more apart.
- The lanes are now the worst functional group (+0.264 ns in the flow, 67
  endpoints within 0.75 ns), from the 8x9 multiply of the product stage; no
  lane RTL changed.
- The window round the mean for the pass-through registers was widened
  from 0.40 to 0.45 ns; sign-off's port skew is 303 ps against its 500 ps.
- The metal-only stage's gaps found while its fault lists were rewritten
  stay (verification notes): nets made by ``new_net`` go unchecked, a
  second driver on a net that an input port drives is not caught, the
  fanout check sits only in ``connect_pin``, the fault rule matches its
  text anywhere in the log, the test-enable check covers only spare clock
  gates, and three lists use fixed spare names.
- The 144 Hz variant's headroom (one frame of 32 cycles in 213 vectors) is
  stated in the integration notes; no run models that input rate.
- The scan chains differ from 1.4's (seven of 562 and one of 100); no test
  pattern set exists, and none was made.
- The front-end unit bench keeps its 10 ns clock, which none of its checks
  depend on.
- The kit's density rules were not run; the block is delivered without
  fill.
- The locked clock limit stays at 7.407 ns, a ceiling that 6.666 ns meets;
  the 150 MHz period is a goal of the release configuration. No locked
  limit misstates the requirements, and ``signoff/pending`` is empty.
