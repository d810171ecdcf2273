Spare cells
===========

From release 1.3 the refiner carries spare cells in its base layers, so that
a fix found late in chip integration or on silicon can be made in the metal
masks alone. This note is for whoever makes that fix. It gives what the
spares are, where they stand, how they are held while unused, and the steps
of a metal-only change, which release 1.3's rehearsal followed. Figures are
those of the release 1.3 layout, from its run record.

Kinds and counts
----------------

Every cluster holds the same cells. The kinds come from what a fix needs:

* The release 1.1 change, made as an ECO on the 1.0 layout, added 36 cells:
  12 ``inv_1``, 6 ``o21ai_1``, 5 ``nand2_1``, 5 ``a21oi_1``, 3 ``nor2_1``,
  2 ``a22oi_1`` and one each of ``nor3_1``, ``nand3_1`` and ``nand2b_1``.
  These come from the patch netlist of that ECO, rebuilt from its commit.
* A new register needs a reset scan flop of the kind the design uses
  (``sdfrbpq_1``), a mux to hold its value, and a clock gate for a bank of
  such registers (``slgcp_1``, the design's gate).
* An exclusive-nor and a buffer cover the compare and drive fixes that the
  1.1 change did not need.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area of each, um2
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.5
   * - ``sg13g2_slgcp_1``
     - 1
     - 30.8
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
   * - ``sg13g2_inv_1``
     - 3
     - 5.4
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 7.3
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.1
   * - ``sg13g2_a22oi_1``
     - 1
     - 10.9
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.5
   * - ``sg13g2_buf_2``
     - 1
     - 9.1
   * - all spares of a cluster
     - 14
     - 259.5 in all
   * - ``sg13g2_tielo``, holding the inputs
     - 5
     - 7.3

A three-input gate is built from two of these, and a ``nand2b`` from a
``nand2`` and an inverter. A logic 1 comes from a spare inverter on a tie.
The tie cells are not counted in the spare area. The list is set in
``flow/spare_settings.tcl``.

Where the clusters stand
------------------------

The clusters are placed by where the registers are. The step in
``flow/spares.tcl`` runs at the end of the clock tree stage, after its last
repair, when the registers and clock gates stand where they will stay. It
counts them on a 20 um grid and picks cluster sites greedily: each time the
grid square that covers the most registers not yet covered within 160 um
(Manhattan), until every register and gate is covered. A cluster that meets
a macro keep-out, another cluster or a fixed cell steps aside by a row or
2 um at a time. Once all are placed, a register or gate more than 175 um
from every cluster gets a cluster of its own. The target on the routed
layout is 200 um from a cell's centre to its cluster's centre, measured by
``make spare-report``, which is one of the own checks of ``make signoff``.

The registers decide the map: the centre column, the two pass-through
columns, the bands north and south of the macro strips, and the capture
registers and SRAM clock gates in the channels between the macros each get
their own clusters. A few clusters therefore stand inside the channels,
under the soft blockages that keep the placer's logic out, which is
intended. The release layout has 56 clusters (one added by the second
pass), 784 spare cells of 14,530 um2 and 112 spare flops, with 280 tie
cells. The worst register is 173.2 um from its cluster.

A cluster is a block of four rows about 30 um wide, the fourth holding the
last tie. Its cells are placed legally and fixed, so the legalizations, the
repairs and the router move the functional cells around them and never the
spares. ``make spare-image`` draws the layout with each cluster framed.

Holding the spares
------------------

Every spare input is on a tie-low cell of its own cluster, at most eight
inputs a tie, which is the fanout limit. Ties 0 to 3 of a cluster carry
eight loads and tie 4 carries four. Outputs are left unconnected. A metal
change undoes a tie by moving the input to its new net, and the tie cell
stays in place.

The spare flops are held in reset with their clock pin low, so each holds 0
from power-up and draws no clock power. They are not on the clock tree and
not in a scan chain, because they are placed after the tree is built. The
scan shift check and the gated share leave out a flop whose clock is on a
tie. The spare clock gate's clock, enable and test enable are all low.
Nothing in a cluster toggles, and its leakage is about 3.5 nW at the
typical corner.

Spare flops lie outside the scan chains, so their own faults are not tested
while they are unused. That costs the functional logic nothing, since no
spare drives anything. A spare that a change puts to use must join a chain
of its own clock, chains 0 to 6 for ``clk`` and chain 7 for ``ring_clk``.

The spare gates and their ties are kept from repair, which would otherwise
remove or resize them.

Rules for a change
------------------

* A used flop takes a clock pin on a net of its own clock. Every net holds
  at most eight loads, and many leaf nets of the tree are full, so a bank of
  new registers is better clocked through the cluster's clock gate, hung on
  a branch net that has room.
* A used flop takes ``scan_en`` on SCE, the chain's previous flop on SCD
  and the reset on RESET_B. A used clock gate takes ``test_mode`` on SCE,
  or its registers will not shift.
* A fix that seems to need the falling edge is retimed to the rising edge.
  A falling-edge flop between rising-edge ones would act as a lock-up
  latch and shorten the chain by a shift.
* A metal-only change can add no diode and no delay cell. Long new nets
  must be checked for antennas, and a hold miss can only be mended with the
  cluster's buffer and inverters.

A metal-only change
-------------------

``flow/metal_eco.tcl`` makes the change on the routed database. It reads a
list of changes, a Tcl file that calls these commands:

``swap_cell CELL [SPARE]``
    The free spare of the same master nearest to ``CELL`` (or the one named)
    takes over every connection of ``CELL``, and ``CELL`` takes the spare's
    ties. The two exchange names, so a register keeps its name for the
    equivalence check, the scan chains and test patterns, and the freed
    cell becomes a spare by name too, though it stands outside its cluster.
    A register's scan input and output go with it, so its chain runs
    through the spare.

``new_net NET``
    A net for a spare's output, which has none while the spare waits.

``connect_pin CELL/PIN NET``
    A pin moves to an existing net. The stage stops if the net then has two
    drivers or more than eight loads.

``tie_pin CELL/PIN``
    A pin goes back onto the nearest spare tie with room.

The steps of a fix are:

1. Synthesize the fixed RTL and find the changed registers' logic, as for
   the release 1.1 change. Pick spares in the clusters nearest that logic
   and write the list of changes.
2. Run ``make metal-eco ECO_CHANGES=FILE ECO_DIR=build/FIX``. The list must
   be given, and without ``ECO_DIR`` the change goes to ``build/metal_eco``.
   The stage takes the whole wire off every net whose pins changed and
   routes those nets again with the global router's incremental mode, kept
   off Metal5, and the detailed router. It stops if a cell was added, removed
   or moved, or on any router, antenna or wiring fault.
   ``scripts/layer_changes.py`` then lists the changed nets by layer against
   the release DEF and fails if one of the grid's top layers changed. A clean
   change ends with ``metal_eco: routed clean``.
3. Give the fix its own sign-off configuration, with the locked limits, the
   fixed RTL's synthesis as ``files.synth`` and a ``[frozen]`` table like
   those of the rehearsal and of release 1.4, and run it with the scan
   shift, reset and strict antenna checks on the fix's netlist and GDS.

The detailed router also moves neighbouring wires where it needs room, on
any layer up to Metal5, so a change cannot promise to keep Metal5 or the
lower layers. The layer list of step 2 gives the masks that change.

The stage stays on main with its fault lists, which ``make eco-faults`` runs
on the release's routed database (ECO document, section "Release 1.4").

The rehearsal
-------------

The rehearsal ran these steps on the 1.3 database. Its list
``eco/rehearsal.tcl``, the target ``make rehearsal`` and its configuration
``signoff/mvr_rehearsal.toml`` apply to the 1.3 sources and database, so
they left main in release 1.5 and are rebuilt from commit c5c482e. The list
swaps four cells for spares of the same master, so the function does not
change:

.. list-table::
   :header-rows: 1

   * - Cell
     - Where
     - Spare
     - Distance
   * - ``_35527_`` (``nand2_1``)
     - centre column
     - ``spare_c51_7``
     - 11.9 um
   * - ``rebuffer15553`` (``inv_1``)
     - east pass-through column
     - ``spare_c45_6``
     - 31.2 um
   * - ``_55178_`` (``mux2_1``)
     - south band
     - ``spare_c08_3``
     - 53.5 um
   * - ``u_interpolator.horizontal_bottom[3][10]`` (``sdfrbpq_1``)
     - centre column, scan chain
     - ``spare_c22_1``
     - 26.3 um

The configuration's ``[frozen]`` table starts from the release DEF and
keeps base layers, pins, pin order, outline, ports and the grid's top layers
(TopMetal1, TopMetal2 and their vias). The rehearsal's figures are in the
release 1.3 run record.

Spares in use
-------------

A change that builds new logic from spares lists them in its change list
with ``use_gate`` and ``use_flop``, as release 1.4 does in
``eco/1.4/changes.tcl`` (commit 2930f6a) and release 1.7 in
``eco/1.7/changes.tcl``. A used flop is found under the
register's name if the change gave it that name, and under its spare name
otherwise, as in release 1.4; a flop that keeps its spare name must drive a
net from its output and have its clock off the tie. The spare report reads
such a list with ``--changes FILE``, and the release's own checks pass it when
``SPARE_CHANGES`` is set. A line that names a spare or a register missing
from the layout, or a ``use_`` line that cannot be read, fails the inputs.

Used spares still count in the kinds, area and flop checks, and in the
cluster boxes, so the cluster centres and the reach check stay as placed.
The checks then differ as follows:

.. list-table::
   :header-rows: 1

   * - Check
     - With a change list
   * - inputs, outputs
     - Made on the free spares alone.
   * - used
     - Every used gate drives a net with at least one other pin. Every used
       flop is of the cluster's flop kind and stands within or against the
       box of the cells of its cluster that keep their spare names, ties
       included.

The report adds a table of the used cells by cluster and kind, with the used
and free totals and their area, and the reach from every register to the
nearest cluster that still has a free flop. That last figure is for the
next change and is not held to the 200 um limit. On the 1.4 layout 41 spares
are used in six clusters (533 um2, 3 of them flops), c04 has no free flop
left, and the worst register is 331.5 um from a free flop, with 60 beyond
200 um. On the 1.7 layout, release 1.6's with ``eco/1.7/changes.tcl``, 12
spares are used in clusters c39, c46 and c47 (234 um2, 2 of them flops), c39
has no free flop left, and the worst register is 182.8 um from a free flop,
with none beyond 200 um.

For release 1.4, ``make r14-spare-image`` drew
``build/r14/layout/spares_used.png`` with the used cells in magenta and a
wide frame and a count on each cluster that gives cells. ``make
r14-spare-faults`` ran the report on faulty copies of the 1.4 list (a free
spare named as used, a missing spare or register, a line that cannot be
read, a flop outside its cluster and a flop of another kind) and failed
unless each was caught. Both targets are in commit 2930f6a, and the spare
report's ``--changes`` option stays on main.
