Release 1.4: REVISION and SINGULAR_EITHER by metal alone
=========================================================

Release 1.4 adds two registers to the refiner: ``REVISION`` (address 4,
reads 0x0104) and ``CONTROL`` (address 5), whose bit 0, ``SINGULAR_EITHER``,
brings back the release 1.0 result for a block that is singular in either
pass. The change was made on the signed-off 1.3 routed database from its
spare cells, in the metal masks alone: no cell of the base layers was added,
removed, resized or moved. The specification (section "Result control"),
the interface document and the ECO note (section "Release 1.4") describe it.

``make signoff`` ran from a clean clone of commit 2930f6a, with an empty
home, on 4 router threads and up to 8 sign-off cores, and exited 0 in
126 (7,546 s) minutes. It rebuilt 1.3 from RTL to GDS and signed it off as
before (``SIGNOFF PASS mvr: 31 passed; not applicable: frozen, rebuilt, levels``, DEF sha256 16b4c6b5...), then
made the 1.4 patched copy, synthesized it, ran the metal-only stage on the
1.3 routed database and signed 1.4 off as a release on its own configuration
(``signoff/mvr_1.4.toml``): ``SIGNOFF PASS mvr-1.4: 31 passed; not applicable: rebuilt, levels, faults``. DRC with the kit's extra rules,
every own check on the 1.4 netlist and GDS, sign-off's own quarter and idle
power runs, the 1.4 copy's model tests, unit benches, bench runs and
mutants, the stage's fault lists and the pin order check passed, and the 1.4
hand-off was written.

The 1.4 part took from the metal-only stage (about one minute, 110 nets
routed again, no router, antenna or wiring fault) through its release run,
the extra DRC rules (2,161 s, 0 markers), the copy's tests, the stage's fault
lists, the own checks, sign-off's quarter and idle power runs and the
hand-off. The 1.4 hand-off holds GDS, netlist, SPEF and Liberty
at three corners, SDC per mode and corner, the pin order, power, IR and
current-density reports and ``mvr_register_map.txt``; its LEF abstract is
byte for byte the 1.3 one (sha256 5922fd16...). Its timing views agree with
the flat block within 2 ps optimistic and 15 ps pessimistic. A clean-clone
CI run (``make ci``, 20 steps) passed on 2930f6a in 39 minutes.

The change
----------

The RTL change (``eco/1.4/rtl.patch``) sits where the result is assembled.
One net, ``singular_fallback = cfg_singular_either & second_singular``, clears
the offset and sets ``singular`` on the edge of ``final_clk``; the
confidence is already 0 for any singular pass, and ``SINGULAR`` counts bit 31
as it leaves. The bit rides to the core in bit 16 of the configuration
holding register, and the core copy resets to 0 on the core reset.

Synthesis of the 1.4 RTL (``make r14-cones``) has 3 registers more (4,031)
and 14 whose next state changes: ``final_singular``, ``final_offset_x[4:0]``
and ``final_offset_y[4:0]`` in the sequencer, and ``held_byte[0]``,
``held_byte[2]`` and ``ring_out_data[0]`` in the ring node for the read
data. The whole netlist moves by kind because synthesis maps it afresh
(31,583 cells before, 31,570 after). Copying the new cones onto the 1.3
layout would take 79 cells; the hand-made change list takes 38 gates and 3
flops.

``eco/1.4/changes.tcl`` uses 41 spares in six clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - What
   * - c04 (484, 131 um)
     - 12: 2 sdfrbpq_1, mux2, 3 inv, nand2, nor2, a21oi, o21ai, a22oi, buf_2
     - ``CONTROL`` and holding bit 16, their next states, the read decode
       and part of the write decode
   * - c08 (564, 210 um)
     - 7: sdfrbpq_1, mux2, nand2, nor2, a21oi, o21ai, a22oi
     - the core copy and its next state, the write decode
   * - c09 (763, 225 um)
     - 4: nand2, nor2, a21oi, a22oi
     - the write enable, the read of ``CONTROL``, the address 0 and 4 term
       and the bit 8 term
   * - c21 (924, 551 um)
     - 1: buf_2
     - repeater on ``SINGULAR_EITHER`` half way to the sequencer
   * - c34 (1183, 951 um)
     - 8: mux2, 2 inv, nand2, nor2, a21oi, o21ai, a22oi
     - the fallback term, ``singular`` and offset x bits 0 to 3
   * - c40 (1303, 1110 um)
     - 9: mux2, 3 inv, nand2, nor2, a21oi, o21ai, a22oi
     - offset y bits 0 to 4 and x bit 4

By kind: 3 ``sdfrbpq_1``, 4 ``mux2_1``, 8 ``inv_1``, 2 ``buf_2``, 5
``nand2_1``, 5 ``nor2_1``, 5 ``a21oi_1``, 4 ``o21ai_1`` and 5 ``a22oi_1``
(533 um2). No kind was missing: NOR2 and NAND2 came from ``a21oi``,
``a22oi`` and ``o21ai`` with paired or tied inputs, AND from a NAND and an
inverter or from a mux. 743 spares stay free, among them 109 flops; c04
keeps only its clock gate and ``xnor2``.

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Spare
     - Clock (leaf, loads before and after)
     - Reset
     - Chain, length 1.3 to 1.4
   * - ``u_registers.singular_either`` (``CONTROL``)
     - ``spare_c04_0``
     - ``clknet_leaf_6_ring_clk``, 7 to 8
     - ring reset
     - 7, 98 to 100, after ``threshold[0]``
   * - ``u_registers.config_hold[16]``
     - ``spare_c04_1``
     - ``clknet_leaf_9_ring_clk``, 7 to 8
     - none (tied high, as the other holding bits)
     - 7, after ``config_hold[0]``
   * - ``u_registers.cfg_singular_either``
     - ``spare_c08_0``
     - ``clknet_leaf_3__00861_`` (the threshold capture's gated clock), 4 to 5
     - core reset
     - 0, 561 to 562, after ``cfg_threshold[0]``

Each new flop shares the clock leaf of its chain neighbours, so the new scan
links see no leaf-to-leaf skew. The flops keep their spare instance names;
``register_map.txt`` beside the DEF names their registers.

The stage
---------

``flow/metal_eco.tcl`` on the 1.3 database::

    metal_eco: u_registers.singular_either$_DFFE_PP0P_ on ring_clk, as its chain
    metal_eco: u_registers.config_hold\[16\]$_DFFE_PP_ on ring_clk, as its chain
    metal_eco: u_registers.cfg_singular_either$_DFFE_PP0P_ on clk, as its chain
    metal_eco: 41 new nets, 3 spare flops used
    metal_eco: 110 nets routed again
    metal_eco: 0 router violations
    metal_eco: 0 antenna violations
    metal_eco: 0 wiring faults

``scripts/layer_changes.py`` against the 1.3 DEF::

    Via1          111 nets
    Metal2        118 nets
    Via2          116 nets
    Metal3        117 nets
    Via3           61 nets
    Metal4         61 nets
    Via4           36 nets
    Metal5         38 nets
    layers changed: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4; nets changed: 121
    held layers unchanged: TopVia1 TopMetal1 TopVia2 TopMetal2

The change added 9,131 um of wire (3,525,837 to 3,534,968 um). Metal1 and
every layer below it are unchanged, and so are TopVia1, TopMetal1, TopVia2
and TopMetal2. Metal5 changed on 38 nets, and cannot be held: the router
moves neighbouring wires there (as in the 1.3 rehearsal).

The stage's own checks were seen to stop it on bad change lists
(``make r14-eco-faults``)::

    clock_of_other_chain: stopped as expected: metal_eco: u_registers.singular_either$_DFFE_PP0P_ is clocked by 'clk' in a chain of 'ring_clk'
    gate_test_enable_good: stopped as expected: metal_eco: clock gate spare_c08_2 has its test enable on test_mode
    gate_test_enable_inverted: stopped as expected: metal_eco: clock gate spare_c08_2 has its test enable off test_mode
    gate_test_enable_tied: stopped as expected: metal_eco: clock gate spare_c04_2 has its test enable off test_mode

The spare report was seen to fail on six faulty copies of the change list
(``make r14-spare-faults``), and the pin order check on a DEF with the
``clk`` pin moved by 40 um.

Proofs: the 1.4 synthesis equals the 1.4 RTL, and the 1.4 layout's netlist,
renamed by the register map, equals the 1.4 synthesis register by register
with ``scan_en`` at 0 (``make r14-equiv``, ``make r14-equiv-layout``, both
EQUIVALENT).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 1.3, same clean run
     - 1.4
     - Target of 1.4
   * - full-load power, ``power_mw``
     - 35.630 mW
     - 35.640 mW
     - at most 36.2 mW
   * - quarter over full, standard cells: power runs / sign-off's own run
     - 37.2% / 37.7%
     - 37.3% / 37.7%
     - at most 38.0% by both
   * - idle over full, standard cells: power runs / sign-off's own run
     - 6.6% / 6.4%
     - 6.6% / 6.5%
     - at most 15%
   * - setup, slow corner, func / shift
     - +0.506 / +0.963 ns
     - +0.506 / +0.962 ns
     - at least +0.20 / 0 ns
   * - hold, worst corner and mode
     - +0.078 ns
     - +0.079 ns
     - at least 0
   * - static IR drop
     - 0.44%
     - 0.44% (5.32 mV)
     - at most 1.6%
   * - cell area, utilization
     - 632,719 um2, 55.6%
     - unchanged
     - no cell added, removed or resized
   * - wire length, vias
     - 3,525,837 um, 335,968
     - 3,534,968 um, 336,438
     -
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 121
     - 0, 0, 0
   * - port skew
     - 319 ps
     - 318 ps
     - at most 500 ps
   * - lines, branches covered; mutants caught (all, control)
     - 99.2%, 97.6%; 90%, 95%
     - 99.2%, 97.6%; 90%, 90%
     - 90%; 85%, 70%
   * - routed DEF, sha256
     - 16b4c6b5...
     - b734b7f9...
     -

The new paths (``make r14-paths``, sign-off's parasitics of the release
run)::

    change_paths: func slow setup slack 0.578 ns from u_sequencer.final_index[0]$_DFFE_PP0P_/Q to u_sequencer.final_offset_y[2]$_DFF_P_/D
    change_paths: func fast hold slack 0.167 ns from ring_in_data[0] to u_ring_node.ring_out_data[0]$_DFF_PP0_/D
    change_paths: shift slow setup slack 37.790 ns from spare_c04_0/Q to u_registers.threshold[4]$_DFFE_PP0P_/SCD
    change_paths: shift fast hold slack 0.153 ns from u_sequencer.final_singular$_DFF_P_/Q to u_window_cache.capture_stage[1].captured[9]$_DFF_P_/SCD

The worst setup path into the changed result registers runs through the
fallback gating and keeps 0.578 ns; the block's worst path is still the
solver's (+0.506 ns), as in 1.3. The path from ``config_hold[16]`` to the
core copy is a crossing under ``max_delay`` and keeps 6.3 ns.

Tests
-----

On the 1.4 copy (``make signoff`` ran each): the model tests (68) pass and
leave every 1.3 case set byte for byte; the unit benches pass 18 of 18, with
the control bench's register model given ``REVISION`` and ``CONTROL`` by the
patch; the bench passes all 17 runs (the 12 locked ones with the bit at 0,
and ``registers``, ``either``, ``either_change``, ``either_flight`` and
``either_resets``); the five new runs fail on the 1.3 RTL, each first on a
register read; 14 of the 15 mutants of the new logic are caught (7 by the
assertion ``fallback_one_value`` first), and the fifteenth, the core copy
without its reset, is proved to change no port (``make r14-mutant-proof``:
``second_needs_config`` and ``copy_after_capture`` PASS). The locked bench
left unpatched fails 9 of its 12 runs on the 1.4 RTL, each first on a read
of address 4, whose 1.3 model reads 0 where ``REVISION`` now reads 0x0104;
its ``ring_reset`` run also writes 0xFFFF to address 5, which sets the bit,
so the patch writes 0xFFFE there to keep the bit at 0.

Sign-off's bench holds at most 12 runs, so the 1.4 description lists the
five new runs and seven locked ones (section "First runs, and what
changed"). On the layout: scan shift passes on the 1.4 netlist with chains of 562,
562, 561, 562, 561, 562, 561 and 100 flops (1.3: 561, 562, 561, 562, 561,
562, 561 and 98), 4,031 flops, and 109 spare flops on their tied clocks;
reset unknowns, floorplan, gated share (3,874 of 4,031, 96.1%), the strict
antenna deck and the spare report (41 used, 743 free, reach 173.2 um) pass
on the 1.4 netlist, DEF and GDS.

First runs, and what changed
----------------------------

- The first full 1.4 sign-off (a ``--record`` run) failed two checks. Its
  design check allows at most 12 bench runs, and the list had 17. The 1.4
  description now lists the five new runs with seven locked ones
  (``workload``, ``quarter``, ``idle``, ``special``, ``special_thr``,
  ``buffer_ahead``, ``full``); the other five locked runs run in
  ``make r14-bench``. A first choice of seven (with ``core_reset``,
  ``ring_reset`` and ``thr_change`` in place of ``special``,
  ``buffer_ahead`` and ``full``) left sign-off's mutants at 25 of 30, under
  85%.
- Its goals failed with 3 cells added and 3 removed: the three used flops
  had been renamed after their registers, which ``frozen`` counts as a
  removal and an addition. An ``except`` list does not change those figures
  (tried). The flops now keep their names, and a map carries the register
  names; ``frozen`` then counted 0 and 0, and sign-off's ``equiv`` and
  ``rtl`` passed with the spare names.
- A first net match by random simulation took the first pass's singular
  compare (``_03081_``) for the second's: with uniformly random
  determinants the range 0 to the threshold never occurs. The matcher now
  draws the determinant's upper half mostly zero; the change uses
  ``res_det[31] | net15000``, and equivalence decides.
- The first change list put nine loads on ``reg_address[0]`` and on
  ``_01530_``; a spare buffer and another gate kind hold the fanout limit
  of 8.

Open, thin or left alone
------------------------

- The locked bench itself, unpatched, does not pass on the 1.4 RTL: its
  1.3 register model reads 0 at address 4 (9 of 12 runs fail on that
  read). The 1.4 bench is the locked bench with that model brought to 1.4,
  and all 12 locked runs pass in it with the bit at 0.
- Five locked runs (``gaps``, ``core_reset``, ``ring_reset``,
  ``thr_change``, ``resets``) are outside sign-off's 1.4 bench, because it
  takes 12 runs; they pass in ``make r14-bench``, also in CI.
- Test patterns: chains 0 and 7 grow by 1 and 2 flops, so every 1.3
  pattern set must be made again for 1.4. The project has no pattern set,
  and none was made.
- The used flops keep their spare names (``spare_c04_0``, ``spare_c04_1``,
  ``spare_c08_0``); ``mvr_register_map.txt`` in the hand-off names their
  registers.
- Reach of the free spare flops, for information: c04's two flops are used,
  so 60 registers near the ring node lie 200 to 331.5 um from the nearest
  free spare flop. Every register stays within 173.2 um of a cluster.
- Metal5 changed on 38 nets and cannot be held.
- The core copy's reset cannot be seen at the ports (proved); the
  specification keeps it, and no simulation can show it.
- The proof of ``second_needs_config`` was not seen to fail by its own
  engine within its time-out on a planted fault; a bounded search on the
  same harness finds that fault's counterexample at step 235
  (``make r14-mutant-proof-faults``).
- Flow against sign-off: traced (ECO note, "Open items of 1.3"). The
  router's extraction takes the database's wire and cut resistance, which
  the platform's ``setRC.tcl`` overwrites (vias a tenth of the LEF's), and
  counts the router's patches and via metal, so small nets read up to 23%
  more capacitance; its slow factor of 1.08 (sign-off 1.12) offsets this on
  long nets only. The functional gap is -57 ps and the shift gap +69 ps; a
  factor of 1.06 with the LEF's cut resistance brings both within 50 ps in a
  scratch run (+0.464 / +1.007 ns against +0.506 / +0.963). Not applied:
  the flow's extraction feeds routing, and changing it would change the 1.3
  layout that 1.4 is built on.
- Density rules are still not run; the threshold 65535 runs stay outside
  sign-off's bench.

``doc/spares_used.png`` is the picture that ``make r14-spare-image`` draws
from the 1.4 DEF, scaled to 1,400 pixels and 64 colours for the repository.
