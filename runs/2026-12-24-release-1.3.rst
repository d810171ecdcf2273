Release 1.3: spare cells for metal-only changes
===============================================

Release 1.3 is a new implementation, synthesis to GDS, of the 1.2 RTL on the
same outline and pins, with clusters of spare cells in its base layers, so
that a later fix can be made in the metal masks alone. A rehearsal on the
1.3 routed database swaps four cells for spares by metal alone and passes
its own sign-off.

``make signoff`` ran from a clean clone of commit c5c482e, with an empty
home, on 4 router threads and up to 8 sign-off cores, and passed in 63
minutes (3,779 s). The release run ended ``SIGNOFF PASS mvr: 31 passed; not
applicable: frozen, rebuilt, levels``, its record check passing 17 of 17
figures against the ``--record`` run of the same DEF (sha256 16b4c6b5...).
DRC with the kit's extra rules passed, the strict antenna deck found 0
markers in 31 rule categories (1,627 s), every own check passed (the spare
report among them), the power runs read 37.2% at quarter load and 6.6% at
idle, sign-off's own runs 37.7% and 6.4%, and the hand-off was written.
``make rehearsal`` from the same checkout ended ``SIGNOFF PASS
mvr_rehearsal: 32 passed; not applicable: rebuilt, levels``, and its scan
shift, reset and strict antenna checks passed (4,476 s, beside the release
run).

The clone was made at 4399cce, whose release sign-off passed but whose
floorplan own check failed: it counted the spare flops as scan flops in no
chain. The check was fixed in c5c482e, the clone fast-forwarded to it, and
both targets run again; make rebuilt nothing before sign-off, since no
layout input had changed. A clean-clone CI run (``make ci``, 13 steps)
passed on c5c482e in 17 minutes.

The spare plan
--------------

The kinds come from the release 1.1 change. Its patch netlist, rebuilt from
commit 3b072b4 (``make route eco`` there), added 36 cells: 12 ``inv_1``,
6 ``o21ai_1``, 5 ``nand2_1``, 5 ``a21oi_1``, 3 ``nor2_1``, 2 ``a22oi_1`` and
one each of ``nor3_1``, ``nand3_1`` and ``nand2b_1``. A new register needs
the design's reset scan flop, a mux to hold it and the design's clock gate.
Each cluster holds 2 ``sdfrbpq_1``, 1 ``slgcp_1``, 1 ``mux2_1``, 3
``inv_1``, one each of ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``a22oi_1``, ``xnor2_1`` and ``buf_2`` (259.5 um2), and 5 tie-low cells
that hold its 36 inputs. The spare note gives the plan, and the design
review rows S5 to S17 the one-reviewer review of it.

``make spare-report`` on the release DEF::

    PASS clusters: 56 clusters
    PASS kinds: every cluster holds the 14 cells of 11 kinds listed
    PASS area: 14,529.7 um2 of spares, at least 9,300 wanted
    PASS flops: 112 spare flops and latches, at least 64 wanted
    PASS inputs: 2,016 spare inputs, each on a net of one tie cell
    PASS outputs: 784 spare outputs, all unconnected
    PASS reach: worst 173.2 um (u_interpolator.warp_pixels\[7\]$_DFF_P_, ...
    spares: 56 clusters, 784 cells, 14,530 um2 (2.36% of 615,510), 112 flops;
    ties 280; reach worst 173.2 um (limit 200), 0 over

The spare area is 2.34% of release 1.2's standard-cell area (620,178 um2).
By region, the worst reach is 171.7 um in the east pass-through column,
168.0 and 172.0 um in the north and south bands, and at most 173.2 um in
the centre column. The same report on the release 1.2 DEF fails five
checks (no clusters, kinds, area, flops or reach), as it should.

.. image:: ../doc/spares.png

``doc/spares.png`` is the routed layout with each cluster framed, written by
``make spare-image`` (``flow/spare_image.tcl``).

Where the spares go in, and why
-------------------------------

Six trial layouts, each synthesis to GDS from main with the change named,
were judged by sign-off's power and timing checks and the spare report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares inserted
     - Clusters
     - power_mw
     - Setup, func
     - Reach, worst
   * - t1
     - after global placement, placed and legalized with the rest
     - 57
     - 36.056
     - +0.428
     - 455 um (clusters pulled apart)
   * - t2
     - after global placement, legal and fixed
     - 57
     - 37.402
     - +0.548
     - 239.4 um, 5 over
   * - t3
     - at the clock tree stage, before its last repair
     - 55
     - 35.652
     - +0.353
     - 208.6 um, 1 over
   * - t4
     - as t3, 150 um radius on a 10 um grid
     - 69
     - 35.792
     - +0.318
     - 203.6 um, 1 over
   * - t5
     - as t3, 160 um with the second pass at 175 um
     - 57
     - 35.668
     - +0.129
     - 208.6 um, 1 over
   * - t6
     - after the clock tree stage's last repair, as t5
     - 56
     - 35.630
     - +0.506
     - 173.2 um, 0 over

Spares inserted at placement changed the placement enough that the clock
tree came out differently from 1.2's, costing 0.4 to 1.8 mW, and the tree
step then moved capture registers and SRAM clock gates out of reach: one
capture flop moved 450 um to its channel's mouth. Inserted once the tree is
built, the tree is 1.2's and the power stays within 0.03 mW of it. The last
functional repair of the tree stage still pulls the SRAM clock gates, which
left the window bank 6 gate 208.6 um from its cluster in t3 to t5, so the
release inserts after it. t6 is the release: its DEF equals the release
DEF, sha256 16b4c6b5....

Release 1.2 against 1.3
-----------------------

Sign-off's figures for the 1.2 release run (e902467) and the 1.3
``--record`` run, on the same DEF as the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - power_mw, full load
     - 35.641
     - 35.630
   * - clock power, mW
     - 6.926
     - 6.926
   * - leakage, mW
     - 0.0104
     - 0.0105
   * - quarter load, standard cells over full load (power runs / sign-off's run)
     - 37.2% / 37.7%
     - 37.2% / 37.7%
   * - idle, standard cells over full load (power runs / sign-off's run)
     - 6.6% / 6.4%
     - 6.6% / 6.4%
   * - setup, slow corner, func / shift
     - +0.598 / +1.050 ns
     - +0.506 / +0.963 ns
   * - hold, fast corner, both modes
     - +0.079 ns
     - +0.078 ns
   * - static IR drop, VSS
     - 0.443% (5.32 mV)
     - 0.443% (5.32 mV)
   * - cell area
     - 620,178 um2
     - 632,719 um2
   * - placed cells
     - 42,304
     - 43,220
   * - utilization
     - 55.20%
     - 55.60%
   * - wire length, all / Metal5
     - 3,513,563 / 1,202,173 um
     - 3,525,837 / 1,207,017 um
   * - clock latency / skew / port skew
     - 2.457 / 0.451 / 0.283 ns
     - 2.467 / 0.477 / 0.319 ns

The tree is 1.2's until the spares go in. Placing 784 spares and 280 ties
over a legal placement pushed about 200 cells aside by up to about 20 um,
and the routing stage's repairs took up the rest. The cell area grew by
12,541 um2, a little less than the spares and ties (16,562 um2), because
the repairs came out smaller. Setup fell by 0.092 ns and stays 0.306 ns
above the release's +0.20 ns; its worst path runs in the solver, from ``u_solver.system_nv[1]`` to
``u_solver.offset_y[30]``; 1.2's worst path was in the solver too. The spares
themselves draw leakage only.

The rehearsal
-------------

``make rehearsal`` ran ``flow/metal_eco.tcl`` with ``eco/rehearsal.tcl``
on the release database. Each of four cells was taken over by the nearest
free spare of its master, in four clusters::

    metal_eco: spare_c51_7 takes over _35527_ (sg13g2_nand2_1), 11.9 um away
    metal_eco: spare_c45_6 takes over rebuffer15553 (sg13g2_inv_1), 31.2 um away
    metal_eco: spare_c08_3 takes over _55178_ (sg13g2_mux2_1), 53.5 um away
    metal_eco: spare_c22_1 takes over u_interpolator.horizontal_bottom\[3\]\[10\]$_DFF_P_ (sg13g2_sdfrbpq_1), 26.3 um away
    metal_eco: 20 nets routed again
    metal_eco: 0 router violations
    metal_eco: 0 antenna violations
    metal_eco: 0 wiring faults

The nand sits in the centre column, the inverter in the east pass-through
column, the mux in the south band and the register, on a scan chain, in
the centre column. The four were picked among the cells of their kind nearest a cluster whose
nets carry no Metal5 wire. The register's chain now runs through the
spare's scan input and output, and the cell and the spare exchanged names,
so the register keeps its name.

``scripts/layer_changes.py`` against the release DEF::

    Via1           20 nets
    Metal2         22 nets
    Via2           22 nets
    Metal3         22 nets
    Via3            8 nets
    Metal4          8 nets
    Via4            2 nets  net15121 u_registers.config_hold\[7\]
    Metal5          2 nets  net15121 u_registers.config_hold\[7\]
    layers changed: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4; nets changed: 22
    held layers unchanged: TopVia1 TopMetal1 TopVia2 TopMetal2

The 20 touched nets were routed on Metal2 to Metal4, since the change's
global route keeps off Metal5. The detailed router moved two neighbouring
nets that run on Metal5, one beside the pass-through inverter and one
beside the mux, so Metal5 and Via4 changed too. Sign-off's frozen check
also counts the Via1 enclosures on the cells' Metal1 pins as Metal1
changes (16 in a trial). The masks that change are therefore Metal1 to
Metal5 and Via1 to Via4, and TopMetal1, TopMetal2 and their vias are held.
Holding Metal5 was tried with six other choices of the pass-through
inverter and the mux: each moved one or two neighbouring Metal5 wires, and
the stage's held-layer check failed as it should::

    held layers changed: Via4 Metal5
    make: *** [flow/flow.mk:139: build/rehearsal/final.def] Error 1

The rehearsal's sign-off (``signoff/mvr_rehearsal.toml``, with
``--record``) ended ``SIGNOFF PASS mvr_rehearsal: 31 passed; not
applicable: rebuilt, levels, record``. Its frozen check::

    base_layers 0 changes, pins 0, pin_order 0, outline 0, ports 0
    layer/TopVia1 0, layer/TopMetal1 0, layer/TopVia2 0, layer/TopMetal2 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 8,
    nets_rerouted 22

The 8 cells that it counts as moved are the four swapped cells and their
spares, whose names were exchanged; the base layers, which it compares by
master and place, are unchanged. Equivalence with the synthesized netlist
passed (``equiv``, 6 of 6, with ``scan_en`` and ``test_mode`` held at 0),
and so did ``rtl``. On the rehearsal netlist, setup is +0.506 ns
(functional) and +0.961 ns (shift) at the slow corner and hold +0.078 ns at
the fast corner, the release's figures within 2 ps; power is 35.631 mW.
The scan shift check passed (8 chains, 4,028 flops, the swapped register's
chain through its spare), as did the reset check on the netlist and the
strict antenna deck on the GDS (0 markers in 31 rule categories, 1,777 s).

From the clean checkout of c5c482e, ``make rehearsal`` passed again: 32
checks passed, its record check among them, and the strict antenna deck
found 0 markers (1,614 s).


Open items of release 1.2
-------------------------

* P7, the window bank 7 SRAM clock gate. The gate is not moved by the
  step that moves a late gate up the root, which only reconnects its clock
  pin. After the tree the legalizations of the two delay rounds and the
  shift-mode and functional setup repairs pull the gate and its buffer
  towards the core, by 80, 86, 107 and 110 um, so its macro clock no longer
  leads the registers by the 1.2 ns that the step wants, and it goes up the
  root. Seven of the twelve SRAM gates end 296 to 433 um from their pins.
  The long wire lies behind the gate: 2.1 fF from the gate to its buffer
  (0.39 uW at full load) and 50.4 fF from the buffer to the SRAM's pin
  (3.50 uW), toggling only in the SRAM's access cycles; the twelve SRAM
  buffers switch 27.6 uW in all. A trial that held every gate and buffer at
  its pins, from the 1.2 placement, sent 7 of 12 gates up the root with
  clock wire that toggles in every cycle: +0.70 mW at full load and setup
  down from +0.584 to +0.356 ns by the router's timer. The gates stay where
  the repairs leave them, and the comment in ``flow/cts.tcl`` now says why.
* The bus's spacing rule, measured from the routed wires by
  ``make ndr-spacing`` (``scripts/ndr_spacing.py``). On the 1.3 DEF, 695 of
  the 2,017 rule nets keep twice the spacing along their whole length, 512
  lose it over more than 10 um and 20 over more than 100 um; 97.3% of their
  888,769 um of wire keeps it, and none is under the layers' own minimum.
  On the 1.2 DEF it was 697 of 2,019 nets and 97.3%. The nets that the
  global router named in its warnings are barely worse than the rest (2.8%
  against 2.6% of length under the rule). The rule is lost mostly on the
  port nets and ``pt_in_data`` in the crowded input column.
* Shift-mode setup, +1.663 (1.1) to +1.050 ns (1.2). The path is ``rst_n``
  to ``u_pass_through.stage_valid``, a recovery check bounded by a
  ``set_max_delay`` that ignores clock latency, so the clock arrival at the
  endpoint does not enter it. The reset tree delay grew from 2.801 to
  3.530 ns, from 17 to 30 stages, because placement times only the
  functional mode, where ``test_mode`` switches the ``rst_n`` branch off,
  and left ``stage_valid`` 21 levels deep; the tree stage's shift repair
  then upsized the chain rather than reshaping it. The depth is a matter of
  placement: in 1.3 the same check reads +0.963 ns, with the worst shift path now
  ``rst_n`` to ``u_sequencer.vin_read_address[7]``. It passes, and was not
  traced further.
* The input-pin delay cells on the pass-through bus. They are port buffers
  that the functional hold repair at global route resizes, because 147 of
  the 273 ``pt_in`` ports were under its 0.05 ns margin there, though none
  was negative. With them swapped back to ``buf_4`` on the 1.2 database and
  sign-off's parasitics, fast-corner hold is +0.035 ns at the least and
  setup improves, so the repair overshoots by about 0.1 ns. The clock lead
  of the input column cannot remove them: it is 0.20 ns at the slow corner
  and about 0.07 ns at the fast one, and leads of 0.25 and 0.30 ns failed
  the tree step's window in 1.2's trials. They cost no power (96.2 uW
  against 99.3 uW as ``buf_4``) and about 140 um2, so they stay: 175 in
  1.2, 177 in 1.3.
* Threshold 65535. ``scripts/gen_cases.py`` now writes the ``thr_max`` set
  (64 blocks at threshold 65535, with determinants of 65535 and 65536 in
  either pass, 18 singular, 22 that keep the first pass's offset and 24
  solved), and ``make bench-thr-max`` runs it through the locked bench, built
  against a case folder that holds ``thr_max`` under the names that the
  ``special_thr`` and ``thr_change`` runs load. Both runs pass, and both
  fail with one expected word changed. Two faults of the threshold compare
  that wrap at 65535 pass all 12 existing runs and fail these two. The
  runs are outside sign-off's bench, so its coverage and mutants do not see
  them.
* ``runs/signoff.csv`` was written anew by the ``--record`` runs of the
  release and the rehearsal, and holds rows of those two configurations
  only.


What failed or was not checked
------------------------------

* Timer correlation (``make timing`` with the ``--record`` run's
  parasitics): functional setup reads +0.449 ns on the flow's extraction
  against +0.506 ns by sign-off, 57 ps apart and so over the 50 ps that the
  project allows; with sign-off's SPEF the router's timer reads +0.506 ns,
  so the whole difference is the flow's extraction of the solver path, on
  the pessimistic side. Hold is 4 ps apart (+0.082 against +0.078 ns), and
  shift-mode setup 69 ps (+1.032 against +0.963 ns; +0.970 with sign-off's
  SPEF). The extraction's difference on these paths was not traced.
* The first run of trial t1 failed sign-off's power check: the gate-level
  simulation stopped because a tie cell and its output net had the same
  name. The tie nets are named ``spare_cNN_low_K`` since.
* Spares inserted at placement (t1, t2) cost 0.4 to 1.8 mW and left
  registers out of reach; t3 to t5 left one SRAM clock gate 203.6 to
  208.6 um from its cluster. The release inserts after the tree stage's
  last repair (t6).
* Setup in t3 to t6 read +0.353, +0.318, +0.129 and +0.506 ns. The spread
  comes from the cells that the spares push aside after the tree is built
  and from the routing stage's repairs of them; it was not traced further,
  and the release is t6, 0.306 ns above the target.
* The metal-only stage's first run could not connect a spare, because the
  spares are held against repair; the stage now lifts that hold on the cells
  and nets that it changes. The first rehearsal netlist, with the freed
  register keeping its name, failed sign-off's equivalence check (17
  registers differ or have no partner); the stage now exchanges names.
  Sign-off's frozen check could not read the router's database as its start
  (a newer schema), so the start is the release DEF.
* Routing the change on Metal2 and Metal3 only, by the router's layer
  range, gave 120,174 router violations, since the rest of the design then
  lay outside it; the change is kept off Metal5 by the global route
  instead, and Metal5 still changed through neighbouring wires.
* ``new_net``, ``connect_pin`` and ``tie_pin`` are not exercised: the
  rehearsal only swaps cells. A new register built from spares (review
  row S8) has no run.
* The rules of review rows S9 and S10 (a clock slot of the register's own
  clock, a chain of its own clock, SCE of a used clock gate on
  ``test_mode``) are written in the spare note and checked by no script.
* Reach is Manhattan from cell centre to cluster centre, through the
  macros, as the target states; a channel gate behind a macro can need
  about 390 um of wire to a cluster 173.5 um away.
* The spare report was not run on the rehearsal's DEF: a used spare drives
  its net there, which the report's outputs check counts as a fault.
* Density rules were not run.
* The 36 cells of the 1.1 change were counted from its patch netlist,
  rebuilt at 3b072b4 (``make route eco``), whose ECO stage again added 36
  cells; its figures were not compared further with the 1.1 record.

