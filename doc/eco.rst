ECOs
====

The refiner's function has changed three times after its first sign-off,
each time on the routed database of the release before, so that the rest of
the layout stays as it was signed off. Release 1.1 changed the result of a
block whose second pass alone is singular, as an ECO on the 1.0 layout.
Release 1.4 adds ``REVISION`` and ``CONTROL`` to the ring and lets software
choose between the two rules, by metal alone from the 1.3 spare cells.
Release 1.7 mends the register crossings after a reset of either side, by
metal alone from the 1.6 spare cells.

Release 1.7
-----------

Release 1.7 changes ``mvr_registers`` alone. After a reset, each side of
the two handshakes now waits until its synchronizers hold values sampled
after the reset before it captures or loads (interface, sections "Resets"
and "Clocks"):

* the ring side counts three ``ring_clk`` cycles after ``ring_rst_n``
  (``ring_settle_count``). Until then the configuration sender takes its
  acknowledge as high (``config_acknowledge_seen``), so the holding register
  stays still through a ring reset and the three cycles after it, and the
  status receiver acknowledges a request without capturing it;
* the core side's configuration receiver captures only once the status
  sender has left its 32-cycle settle state after ``rst_n``.

A request that a side finds open after its own reset was loaded before that
reset, so it is acknowledged without a capture, and the sender loads its
register again and sends a new transfer. ``cfg_valid`` is set by a capture
only, so no block starts on a configuration from before a core reset.

The sources hold the mended RTL. The layout's base is release 1.6's:
``eco/1.7/base.patch`` takes a copy of ``mvr_registers.sv`` back to 1.6, the
flow lays out the synthesis of that copy, and ``make release-def`` finds
1.6's DEF. The stage then applies ``eco/1.7/changes.tcl`` to that routed
database (``make release-layout``, into ``build/release``), and sign-off
judges the result as release 1.7 with ``signoff/mvr.toml``, whose
``[frozen]`` table starts from the 1.6 DEF, keeps base layers, pins, pin
order, outline, ports and the grid's top layers, and allows no cell to be
added, removed or resized. ``REVISION`` still reads 0x0104.

Synthesized difference
~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the mended RTL adds two registers,
``u_registers.ring_settle_count[1:0]`` (``dfrbpq_1``), to 1.6's 4,034, and
gives 31,294 standard cells against 31,130. As for 1.4, synthesis optimizes
the whole netlist afresh, so the count says little about the change. On the
layout's own nets the change needs one new term in four places:

.. list-table::
   :header-rows: 1

   * - Layout net or cell
     - Function in 1.6
     - Change
   * - ``u_registers.config_acknowledge_sync.q`` into ``_54254_``,
       ``_54340_`` and ``_54342_``
     - the synchronized acknowledge in the sender's state machine and load
     - replaced by ``config_acknowledge_seen``, the acknowledge or a ring
       side not yet settled
   * - ``_28285_`` (``nor2b``), pin A
     - ``status_acknowledge``; the gate gives the status capture
     - ``status_acknowledge`` or a ring side not yet settled
   * - ``_28136_`` (``nor2b``), pin A
     - ``config_acknowledge``; the gate gives the configuration capture,
       which every capture-enabled cell takes through ``_01148_``
     - ``config_acknowledge`` or ``_27340_``
   * - ``_27340_`` (``_54328_``, ``nor2``)
     - ``status_state == SEND_SETTLE``
     - unchanged, one load more

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The list uses 12 spares in three clusters near the registers along the
north edge:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Used
     - What the spares carry
   * - c39
     - 315, 1,251
     - 7
     - both flops of the count, on the ring leaves 6 and 5 of their chain
       neighbours, their next state (an ``o21ai`` as NAND2 with an
       inverter, and a ``mux2`` as OR2), the ``nand2`` for the unsettled
       state and a ``buf_2`` that takes it 250 um east
   * - c46
     - 255, 1,285
     - 2
     - the status capture's ``mux2`` as OR2, and a ``buf_2`` that takes
       ``_27340_`` 330 um east
   * - c47
     - 575, 1,304
     - 3
     - the sender's ``mux2`` as OR2 for ``config_acknowledge_seen``, and a
       ``nor2`` with an inverter for the configuration capture

``ring_settle_count[0]`` enters chain 7 after ``u_ring_node.ring_out_data[6]``
and ``ring_settle_count[1]`` after ``u_registers.vectors[6]``, so chain 7
holds 102 flops. The flops keep their spare names (``spare_c39_0`` and
``spare_c39_1``), and ``register_map.txt`` beside the DEF, copied into the
hand-off, names their registers.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - spares used
     - 12, 10 gates and 2 flops, in 3 clusters
   * - pins moved, new nets, nets routed again
     - 49, 12, 33
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
   * - run time of the stage
     - under 30 s
   * - masks changed against 1.6
     - Metal2 to Metal5 and Via1 to Via4, on 33 nets
   * - masks unchanged
     - base layers, Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - ``make release-equiv``
     - the layout netlist equals the synthesis of the mended RTL, register
       by register with ``scan_en`` at 0
   * - ``make release-netlist-checksum``, ``make release-def``
     - the base netlist and DEF are 1.6's

The run record (``runs/2026-12-26-release-1.7.rst``) gives the sign-off
figures.

Release 1.1
-----------

This is the plan and result of release 1.1, kept as its history. The patches,
make rules and ECO stage that it names are in the release commit 3b072b4;
from release 1.2 on, the change is part of the sources.

Release 1.1 changes what the refiner hands out for a block whose second pass
alone is singular. Up to 1.0 such a block left with offset 0, confidence 0
and the singular bit set, so a good first-pass offset was thrown away. From
1.1 it keeps the first pass's offset:

.. list-table::
   :header-rows: 1

   * - First pass
     - Second pass
     - Offset
     - Confidence
     - ``singular``
   * - singular
     - any
     - 0
     - 0
     - 1
   * - solved
     - singular
     - the first pass's offset, already in -8..8
     - 0
     - 0
   * - solved
     - solved
     - clamp(o1 + o2, -8, 8)
     - from ``exp2``
     - 0

``ref_x`` and ``ref_y`` take the new offset with the same saturation. Ports,
the rate of one vector per 32 cycles, the 34-cycle pass loop, resets and
every port budget stay as they are. The ``SINGULAR`` status register keeps
its 1.0 definition, the refined vectors handed out with ``singular`` set, so
from 1.1 on it counts the blocks whose first pass is singular. A block that
falls back to its first pass leaves with ``singular`` clear and is not
counted.

The change is made as an ECO on the signed-off 1.0 routed database. The 1.0
RTL, testbench, constraints and layout scripts stay as they are, so that
``make`` still rebuilds the 1.0 database.

The RTL change
~~~~~~~~~~~~~~

Only the first stage of the result assembly in ``mvr_sequencer`` changes.
The second pass's result is already combined there with the block's context
entry, which holds the first pass's ``singular`` bit and its warp (the first
pass's offset, or 0 if it was singular):

.. code-block:: systemverilog

    final_singular   <= context_singular[final_index];
    final_confidence <= block_singular ? 4'd0 : confidence;   // as in 1.0
    final_offset_x   <= block_singular ? warp_x : clamped_x;
    final_offset_y   <= block_singular ? warp_y : clamped_y;

A first pass that is singular stores a warp of 0, so the first row of the
table still gives offset 0. An assertion in the sequencer checks that a
context entry with ``singular`` set holds a warp of 0 whenever the result
assembly reads it. The second stage, which forms ``ref_x`` and ``ref_y`` from
``final_offset_x`` and ``final_offset_y``, is unchanged.

So 11 registers get a new next-state function: ``final_singular``,
``final_offset_x[4:0]`` and ``final_offset_y[4:0]``. No register, port, clock
gate or memory is added or removed, and no other register's function
changes.

Files
~~~~~

The patches in ``eco/`` apply to a copy of the project in ``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - the result assembly and its assertion, as above
   * - ``model.patch``
     - the reference model's result rule, and a model test for each row
   * - ``bench.patch``
     - the top-level testbench, the control unit bench and the case
       generator, with sets that reach each new row at both offset limits and
       at the threshold edge

``make eco-src`` builds the copy and regenerates its test cases from the
patched model.

Layout
~~~~~~

The ECO stage (``flow/eco.tcl``) works on the 1.0 routed database. Its
inputs are the patched RTL's synthesis and a patch netlist that
``scripts/eco_patch.py`` derives from it:

1. Random simulation of both synthesized netlists, from the same values on
   every register output, port and memory output, finds the registers whose
   next state differs. These must be exactly the 11 above, or the stage
   stops.
2. The D-input cones of those registers are taken from the patched
   synthesis. Walking back from each D input, a net whose simulated values
   equal those of a net in the 1.0 routed netlist is taken from the layout
   instead, so only logic that the layout lacks is copied.
3. The stage adds the copied cells, moves each changed register's D input to
   its new cone, and removes 1.0 cells that then drive nothing.
4. New cells are placed legally with every 1.0 cell locked. Filler cells give
   way where the new cells go.
5. Only nets whose pins changed lose their wires. Global routing in its
   incremental mode and detailed routing then route them.
6. Timing is repaired on the changed logic alone, and filler is put back.

No floorplan, placement, clock tree or full routing is redone. A database is
saved after each step. The proof that the ECO netlist equals the patched RTL
decides whether the simulated match in step 2 was right.

Estimate
~~~~~~~~

Each ``final_offset`` bit needs a two-input multiplexer between the warp and
the clamped sum in place of the 1.0 AND with the inverted ``block_singular``.
The warp, the clamped sum and ``block_singular`` exist in 1.0, though
synthesis may have merged the AND into the clamp, in which case the clamp is
copied too. ``final_singular`` needs the context multiplexer output, which
1.0 has inside ``block_singular``. The estimate, made before the first run,
is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Bound
   * - cells added, logic and repair buffers
     - 15 to 40
     - 80
   * - cells removed, filler aside
     - 10 to 30
     - 60
   * - 1.0 cells moved
     - 0
     - 0
   * - nets rerouted
     - 40 to 120
     - 250

The bounds are the ECO sign-off's goals. Filler cells removed where new cells
go and put back after them are counted apart.

Sign-off
~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/mvr_eco.toml``. It
includes the same locked limits, takes design and testbench from the patched
copy, the patched RTL's synthesis as ``files.synth`` and the ECO's DEF and
GDS. Its ``[frozen]`` table starts from the 1.0 routed database and keeps the
ports, pins, pin order, outline and clock tree. Every target of the
specification is judged again on the ECO database, with the project's own
checks.

Result
~~~~~~

The first run of the stage, against the estimate made above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Run
   * - registers whose next state changes
     - 11
     - 11, found by simulation of both syntheses
   * - cells added
     - 15 to 40 (bound 80)
     - 36: 12 inverters and 24 gates, no repair buffer
   * - cells removed, filler aside
     - 10 to 30 (bound 60)
     - 15
   * - 1.0 cells moved or resized
     - 0
     - 0
   * - nets rerouted
     - 40 to 120 (bound 250)
     - 97 by sign-off's count; the stage took the wires off 68
   * - filler cells taken out around the new cells
     - not estimated
     - 132, with the gaps filled again after routing

Twelve of the added cells are inverters. Where the patched synthesis needs a
net whose complement the layout already has, the stage adds an inverter
rather than copying the logic, and a net that already drives its share of
the fanout limit of 8 is taken in complement from another driver. The worst
path into the changed registers lost 0.40 ns against 1.0 and keeps 0.33 ns
of setup slack at the slow corner, above the design's worst path, so the
stage repaired nothing. The run record of release 1.1 gives the figures and
the runs behind them.

Release 1.4
-----------

This is the plan and result of release 1.4, kept as its history. The files
of ``eco/1.4`` that it names (``rtl.patch``, ``bench.patch``,
``changes.tcl``, ``release.mk``, ``bench.mk``, ``runs.txt`` and
``registers.txt``), the configuration ``signoff/mvr_1.4.toml`` and the
``r14-*`` make targets are in commit 2930f6a, which rebuilds the release
from the 1.3 sources and database. From release 1.5 (commit eaf42af) the 1.4
RTL and bench are part of the sources, and the stage and its fault lists
run on main's own routed database.

Release 1.4 adds the ``REVISION`` register and ``CONTROL.SINGULAR_EITHER``,
which brings back the 1.0 result for a block singular in either pass
(specification, section "Result control"). It is made by metal alone on the
1.3 routed database, from the spare cells that 1.3 placed for such a change,
with the stage of the spare note. The 1.4 RTL and testbench are kept as
patches on the 1.3 sources (``eco/1.4/rtl.patch`` and
``eco/1.4/bench.patch``), which ``make r14-src`` applies to a copy in
``build/r14/src``, so the 1.3 tree builds as before. The sign-off
configuration ``signoff/mvr_1.4.toml`` (mvr-1.4) starts its ``[frozen]``
table from the 1.3 routed DEF, keeps base layers, pins, pin order, outline,
ports and the grid's top layers, and allows no cell to be added, removed or
resized.

The RTL change
~~~~~~~~~~~~~~

The bit is applied at the narrowest point, the result assembly in
``mvr_sequencer``, where the second pass's singular flag already meets every
field of the result, on the registers that the 1.1 change touched. A
singular first pass already gives offset 0 and ``singular`` set, so the first
pass's flag stays out of it:

.. code-block:: systemverilog

    assign singular_fallback = cfg_singular_either & second_singular;

    final_singular <= context_singular[final_index] | singular_fallback;
    final_offset_x <= (block_singular ? warp_x : clamped_x) & {5{~singular_fallback}};
    final_offset_y <= (block_singular ? warp_y : clamped_y) & {5{~singular_fallback}};

``final_confidence`` is unchanged, because it is already 0 for any singular
pass. In ``mvr_registers`` the bit has a register on the ring side
(``singular_either``, read as ``CONTROL``), bit 16 of the holding register
``config_hold`` and a core copy, ``cfg_singular_either``, captured with the
threshold. The read adds ``REVISION`` and ``CONTROL``. The assertion
``fallback_one_value`` checks every result against the one value of the bit
kept from the assembling edge.

Synthesized difference
~~~~~~~~~~~~~~~~~~~~~~

``make r14-synth`` synthesizes the 1.4 RTL with the 1.3 script and
constraints. Against the 1.3 synthesis, three registers are added, all
``dfrbpq_1``: ``u_registers.singular_either``,
``u_registers.config_hold[16]`` and ``u_registers.cfg_singular_either``.
Fourteen change their next state: ``u_sequencer.final_singular``,
``final_offset_x[4:0]`` and ``final_offset_y[4:0]``, and for the read data
``u_ring_node.held_byte[0]``, ``held_byte[2]`` and ``ring_out_data[0]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - cells
     - 31,583
     - 31,570
   * - registers
     - 4,028
     - 4,031

The whole-netlist counts say little about the size of the change, because
synthesis optimizes the netlist afresh and the kinds move by far more than
the change (``xnor2`` -219, ``xor2`` +203, ``inv_1`` +157, for example). A
count by cones, which copies the new cones of the 17 registers from the 1.4
synthesis wherever the 1.3 layout lacks the net, asks for 79 cells. Mapped by
hand onto the layout's own nets, the change takes 38 gates.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

Every cluster holds two ``sdfrbpq_1``, a ``slgcp_1``, a ``mux2_1``, three
``inv_1``, one each of ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``a22oi_1`` and ``xnor2_1``, and a ``buf_2`` (spare note, section "Kinds and
counts"). The list of changes, ``eco/1.4/changes.tcl``, uses six clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Used
     - What the spares carry
   * - c04
     - 484, 131
     - 12
     - the ``CONTROL`` flop and holding bit 16, their next state (a
       ``mux2``, and an ``a22oi`` with an inverter), a ``buf_2`` copy of
       ``reg_address[0]``, the read decode (``nor2``, ``nand2``, ``o21ai``
       and two inverters) and an ``a21oi`` as NOR2 in the write decode; the
       clock gate and ``xnor2`` stay free
   * - c08
     - 564, 210
     - 7
     - the core copy's flop and its ``mux2`` (select ``net2499``, the
       capture's complement), and the write decode (``nand2``, ``nor2``, and
       ``o21ai``, ``a21oi`` and ``a22oi`` as NAND2)
   * - c09
     - 763, 225
     - 4
     - the ``CONTROL`` write enable (``nor2``), the read of ``CONTROL``
       (``nand2``), the read term of addresses 0 and 4 (``a21oi`` as NOR2)
       and bit 8's high-beat term (``a22oi`` as NAND2)
   * - c21
     - 924, 551
     - 1
     - a ``buf_2`` repeater half way along ``SINGULAR_EITHER``, which runs
       about 1.4 mm from c08 to c34
   * - c34
     - 1183, 951
     - 8
     - ``fallback_n`` (``o21ai``) and ``fallback`` (inverter),
       ``final_singular`` (``mux2``), offset x bits 0 to 2 (``nor2``, and
       ``a21oi`` and ``a22oi`` as NOR2) and x bit 3 (``nand2`` and inverter)
   * - c40
     - 1303, 1110
     - 9
     - a second ``fallback`` (inverter), y bits 0 to 2 (``nor2``, and
       ``a21oi`` and ``a22oi`` as NOR2), y bit 3 (``mux2``), y bit 4
       (``nand2`` and inverter) and x bit 4 (``o21ai`` as NAND2 and inverter)
   * - all
     -
     - 41
     - 38 gates and 3 flops

Spares cannot change the kind mix. Offset bits 0 to 2 are driven by
inverters in 1.3, so each takes a NOR of its inverter's input with
``fallback``, and bits 3 and 4, driven by ``a22oi`` and ``a21oi``, need an AND
with ``fallback_n``. An ``a21oi`` or ``a22oi`` with paired inputs serves as a
NOR2, an ``o21ai`` with A1 and A2 paired, or an ``a21oi`` or ``a22oi`` with
its B inputs on the tie, as a NAND2, and an AND is a NAND with an inverter or
a ``mux2`` with the complement on A1. No kind was missing.

The second pass's singular flag is no single net in the layout. It folds into
``block_singular = or3(det[31], context_singular[final_index], net15000)``,
so the change takes ``det[31] | net15000``, a negative determinant or one
from 0 to the block's threshold. The first random-simulation net match took
``_03081_``, the first pass's compare, for it, because uniformly random
determinants never fall in the small positive range. The matcher now draws
the determinant's upper half mostly zero. The match stays a weakness of the
method, and the equivalence proof decides.

``ID`` (0x4D56) and ``REVISION`` (0x0104) both have bits 2 and 8 set, so the
``ID`` term of those bits (a served read at address 0) widens to a served
read with address bits 1 and 0 low. Bit 8's ``ID`` term ``_01553_`` also
feeds four high bits, so bit 8 takes a term of its own. Bit 0 adds a served
read at address 5 with ``CONTROL`` set. ``reg_address[0]`` had room for one
more load only, so the ``buf_2`` copy carries it to the new decodes.

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Spare
     - Clock leaf (loads, 1.3 to 1.4)
     - Reset
     - Chain (flops, 1.3 to 1.4)
   * - ``u_registers.singular_either`` (``CONTROL``)
     - ``spare_c04_0``
     - ``clknet_leaf_6_ring_clk`` (7 to 8)
     - ring reset (``net13635``)
     - 7 (98 to 100), between ``threshold[0]`` and ``threshold[4]``
   * - ``u_registers.config_hold[16]``
     - ``spare_c04_1``
     - ``clknet_leaf_9_ring_clk`` (7 to 8)
     - constant 1 (``net1006``), as the other holding bits
     - 7, between ``config_hold[0]`` and ``config_hold[15]``
   * - ``u_registers.cfg_singular_either``
     - ``spare_c08_0``
     - ``clknet_leaf_3__00861_`` (4 to 5), the threshold capture's gated
       clock
     - core reset (``net6080``)
     - 0 (561 to 562), between ``cfg_threshold[0]`` and ``cfg_threshold[1]``

Each new flop is on the clock leaf of its chain neighbours, so the new scan
links have no leaf-to-leaf skew, and no clock gate is used. The two ring
leaves reach the fanout limit of 8. The scan enable is ``net1538`` in
chain 7 and ``net1272`` in chain 0.

The stage
~~~~~~~~~

``make r14-layout`` runs ``flow/metal_eco.tcl`` with ``eco/1.4/changes.tcl``
on the 1.3 routed database. Two commands join those of the spare note:

``use_gate SPARE NET {PIN NET ...}``
    A free spare gate drives ``NET`` from its output, and each input named
    moves from its tie to a net. Inputs left out stay on the tie, at 0.

``use_flop SPARE REGISTER {CLK NET RESET_B NET D NET SCE NET} AFTER``
    A free spare flop becomes the synthesized register ``REGISTER``. Its
    output drives a new net of the register's name, and it enters the scan
    chain right after ``AFTER``: ``AFTER``'s scan output goes to its SCD and
    its output to the SCD of the flop that followed. The flop keeps its
    instance name, and the stage writes ``register_map.txt`` (instance and
    register) beside the DEF. A flop given the register's name reads to
    sign-off's ``frozen`` check as a cell removed and one added (3 and 3 on
    the first 1.4 sign-off run, against goals of 0), so names stay with the
    base layers and the map carries the register's name to the
    equivalence proof (``make r14-equiv-layout``), to the path report and to
    the hand-off (``mvr_register_map.txt``). Sign-off's own ``equiv`` and
    ``rtl`` checks pair the flops with their registers without the map. The
    setting ``eco_flop_names`` in ``flow/eco_settings.tcl`` gives the
    register's name to the flop instead.

``connect_pin CELL/PIN NET``
    A pin moves to a net, as before. The stage stops on a second driver or
    a ninth load, which holds the fanout limit of 8. An input port counts
    as a driver of its net and an output port as a load.

Besides its checks from 1.3 (no cell added, removed or moved, and no router,
antenna or wiring fault), the stage stops when:

* a used flop's clock root differs from that of its chain neighbours on
  either side (design review, row S9);
* any clock gate that drives a net, spare or not, has a test enable that
  does not lead to ``test_mode`` through buffers and inverters without
  inversion (row S10);
* a net that the change brings, whether from ``new_net``, ``use_gate``,
  ``use_flop`` or any other command, has other than one driver, or no load;
* a net on either side of a pin that the list moved has two drivers, loads
  and no driver, or more than eight loads, or was removed;
* a net that the list names neither exists nor starts with ``eco``, so a
  misspelt layout net stops the stage instead of making a new one.

The stage finds the moved pins by comparing every pin's net after the list
with the routed database, so a pin moved by plain database calls is
checked and its nets are routed again, as with ``connect_pin``. Release 1.4's
stage checked the test enable of spare gates alone, counted no ports, and
checked fanout only in ``connect_pin``.

From release 1.5 the stage prints ``metal_eco: routed clean`` at its end,
once the router's, antenna and wiring checks are clean. The message that
stops it is also written to ``reports/eco_stop.txt``. It takes a fix's own
list in ``ECO_CHANGES``, which has no default, and writes into
``build/metal_eco`` unless ``ECO_DIR`` names another folder.

``make eco-faults`` runs the stage on the change lists of
``tests/eco_faults``, on the release's routed database. The lists look their
spares and nets up at run time from register pins, ports and spare ties
(``tests/eco_faults/lookup.tcl.inc``), so no list names a cell or net that
the flow made. Each names in one ``# expect:`` line either ``routes``, where
the stage must end with ``metal_eco: routed clean``, or the message that
must stop it. The message is a pattern in which ``*`` stands for a
looked-up name, and it must match the whole of ``eco_stop.txt``, so a list
that stops on another check, or cannot run, fails:

.. list-table::
   :header-rows: 1

   * - List
     - Fault
     - Expected
   * - ``clock_of_other_chain``
     - a new ``CONTROL`` bit from the spare flop nearest ``threshold[0]``, on
       a ``clk`` leaf, in the ``ring_clk`` chain 7
     - stops on the clock check
   * - ``gate_test_enable_tied``
     - the spare clock gate nearest ``threshold[0]`` on ``ring_clk``, with
       its test enable on the tie
     - stops on the test-enable check
   * - ``gate_test_enable_inverted``
     - the spare clock gate nearest ``status_state[0]`` on ``clk``, whose test
       enable is ``test_mode`` through a spare inverter
     - stops on the test-enable check
   * - ``gate_test_enable_design``
     - the design's clock gate nearest ``status_state[0]``, with its test
       enable moved to a spare tie
     - stops on the test-enable check
   * - ``gate_test_enable_good``
     - the spare gate of ``gate_test_enable_inverted`` with its test enable
       on ``test_mode``, clocking a spare flop of its cluster
     - routes clean
   * - ``fanout_ninth_load``
     - the clock of a spare flop near ``status_state[0]`` on a ``clk`` leaf
       that already has eight loads
     - stops on the fanout check of ``connect_pin`` (design review, row M8)
   * - ``fanout_direct_connect``
     - the same clock pin joined to the same leaf by a plain database
       connect
     - stops on the check of moved pins
   * - ``port_second_driver``
     - a spare inverter's output on the net of the ``test_mode`` input port
     - stops on two drivers in ``connect_pin``
   * - ``port_ninth_load``
     - spare inputs on the net of the ``cur_ready`` output port, up to eight
       cells, so the port is the ninth load
     - stops on the fanout check of ``connect_pin``
   * - ``new_net_unloaded``
     - a spare inverter driving a net of ``new_net`` with no load
     - stops on the new-net check
   * - ``undriven_loads``
     - the driver of ``status_state[0]``'s data input moved to a new net
     - stops on the check of moved pins, with the data input undriven
   * - ``tie_and_new_net``
     - a constant 1 from a spare inverter on its own tie, taken by the
       nearest spare ``nand2``, whose other input moves to the nearest tie
       with room by ``tie_pin``
     - routes clean

``clock_of_other_chain`` and the tied, inverted and good gate lists come
from release 1.4, which ran them as ``make r14-eco-faults`` on the 1.3
database in about 7 s. The good list then stopped on a new net with no
load, and now routes clean. All twelve give their expected verdicts on the
release 1.5 routed database, and ``make signoff`` runs them on every
release. What the checks cover and leave open is given in the verification
notes (sections "Metal-only stage" and "Known weaknesses").

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - spares used
     - 41, 38 gates and 3 flops, in 6 clusters
   * - new nets
     - 41
   * - nets routed again
     - 110
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
   * - run time of the stage
     - about 1 minute
   * - masks changed against 1.3
     - Metal2, Metal3, Metal4, Metal5 and Via1 to Via4, on 121 nets
   * - masks unchanged
     - base layers (sign-off's frozen check, 9 of 9 items), Metal1, TopVia1,
       TopMetal1, TopVia2, TopMetal2
   * - ``make r14-equiv``
     - the 1.4 synthesis equals the 1.4 RTL
   * - ``make r14-equiv-layout``
     - the layout netlist equals the 1.4 synthesis, register by register
       with ``scan_en`` at 0
   * - scan chains 0 to 7
     - 562 562 561 562 561 562 561 100; the scan shift check passes
   * - functional setup and hold (sign-off)
     - +0.506 ns and +0.0786 ns (1.3: +0.506 and +0.078 ns)

Metal1 carries none of the change's routing, and ``scripts/layer_changes.py``
does not list it.

Open items of 1.3
~~~~~~~~~~~~~~~~~

Flow extraction against sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Taken up in release 1.5 (below). The measurements are those of 1.3.

The release 1.3 run record left the flow's timing 57 ps below sign-off in
functional setup (sign-off +0.506 ns) and 69 ps above it in shift setup
(sign-off +0.963 ns), untraced. With sign-off's own SPEF the router's timer
reads +0.5056 ns, so the gap lies in the extraction. Two causes were
measured:

* Resistance. The router's extraction takes resistance from the database,
  where the platform's RC settings (``set_layer_rc``) have overwritten the
  LEF's values. Vias read 2.0, 0.4 and 0.22 ohm where the LEF and sign-off
  have 20, 4 and 2.2 ohm, and Metal1 to Metal5 read 1.2 to 12 times
  sign-off's wire resistance. Overall the flow's resistance is 0.59 of
  sign-off's.
* Capacitance. The router's extractor counts the router's metal patches and
  via metal, which sign-off's extractor (OpenRCX) leaves out: +23% on nets
  under 1 fF, +8% at 1 to 5 fF and +1.5% above 20 fF. The flow's slow-corner
  factor of 1.08 (sign-off 1.12) offsets this only on long nets.

.. list-table:: Gap in worst setup slack, flow minus sign-off (ps)
   :header-rows: 1

   * - Part
     - Functional
     - Shift
   * - resistance
     - +7
     - +43
   * - corner factor
     - +44
     - +38
   * - extra capacitance
     - -108
     - -19
   * - timer
     - -1
     - +8
   * - total
     - -57
     - +69

On the worst functional path the whole gap lies in the data path, 58 ps
slower in the flow over 30 nets. The clock trees come out about 30 ps faster
in the flow at both launch and capture, and cancel.

Resistance can be made exact by resetting the cut resistances to the LEF's
and extracting without the database's values. Capacitance can only be
matched by a fitted factor: 1.06 puts both modes within 50 ps (functional
+0.464 ns and shift +1.007 ns, against sign-off's +0.506 and +0.963 ns, in a
scratch run from the 1.3 final database). Changing the flow's extraction
would reroute and change 1.3's layout, which must stay as released and on
which 1.4 is built, so the change is not applied. It stays a known difference: the
flow's slack is pessimistic in the functional mode by 42 to 57 ps and
optimistic in shift by 44 to 69 ps.

Release 1.5 lays the design out afresh at 6.666 ns, so the flow's extraction
can change without touching a released layout. A routed design now gets the
LEF's cut resistance in the database before it is extracted
(``use_lef_cut_resistance`` in ``flow/wire_rc.tcl``), and wire resistance
comes from the extraction rules, as in sign-off. The estimates up to global
routing keep the platform's set. Written at every stage, the LEF's cuts also
moved the global-route estimates, and the setup repairs at global routing
added 861 buffers in a trial. The router's extractor still counts its metal
patches and via metal, and has no option to leave them out, so the slow
corner's capacitance factor is fitted to 1.075.

.. list-table:: Trial database at 6.666 ns, flow against sign-off
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.5
   * - extracted resistance, of sign-off's
     - 0.60
     - 0.995
   * - worst functional setup, flow minus sign-off
     - -44 ps
     - -49 ps
   * - worst shift setup, flow minus sign-off
     - +84 ps
     - +48 ps
   * - hold
     -
     - within 5 ps
   * - the router's timer with sign-off's SPEF
     -
     - within 4 ps

On the 1.3 database the same factor reads 59 ps under sign-off in functional
setup, outside the 50 ps. For the figures on the 1.5 routed database, see
the release 1.5 run record.
