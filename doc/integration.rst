Integration notes
=================

The refiner is delivered as one flat hard macro, 2,069.55 x 1,379.70 um from
release 1.6 (2,245.32 x 1,496.88 um for releases 1.0 to 1.5), with
its 12 SRAMs inside. This note is for the chip team: what the block needs
from the chip, what the hand-off files are, and where the figures come from.
The ports themselves are specified in the interface document. Figures below
come from the release run named in the README.

Outline and orientation
-----------------------

The die of release 1.6 is 2,069.55 um wide and 1,379.70 um tall (1.5:1,
2,855,358 um2; releases 1.0 to 1.5: 2,245.32 x 1,496.88 um), and
is meant to be placed unrotated (R0, the orientation of the DEF and the LEF
abstract), with ``win_*``, ``cur_*`` and ``vin_*`` on the north edge. A
mirrored placement works electrically but reverses the pin order that the
neighbours route to.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Layer
   * - north
     - ``win_data[63:0]`` over the west strip, ``vin_*``, ``cur_*``,
       ``win_valid`` and ``win_ready`` over the centre, ``win_data[127:64]``
       over the east strip
     - Metal2
   * - south
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in
       the west, ``clk`` and ``rst_n`` in the centre, ``vout_*`` in the east
     - Metal2
   * - west
     - ``pt_in_valid``, ``pt_in_data[271:0]``
     - Metal3
   * - east
     - ``pt_out_valid``, ``pt_out_data[271:0]``
     - Metal3

Every bus is in bit order along its edge. The pass-through bus enters and
leaves at the same heights, bit ``n`` of ``pt_in_data`` level with bit ``n``
of ``pt_out_data``, spread from y = 239.40 to 1,239.42 um in release 1.6
(246.96 to 1,246.98 um before) in eight stretches,
so the memory controller and the frame interpolator connect to it without
reordering. ``mvr_pins.csv`` and the pin order document give each pin's edge,
layer, centre and width.

Routing over the block
----------------------

No layer is free over the block. Its logic routes on Metal1 to Metal5, the
grid has TopMetal1 straps north to south and TopMetal2 straps east to west,
10 um wide, and the abstract obstructs all seven layers over the whole block
except a 5 um band inside the outline, where only the pins' own wires run.
The chip reaches a signal pin from outside the outline on the pin's layer.
The supply pins are TopMetal2 patches under the TopMetal2 obstruction; a
chip router may report its stripe on them as touching an obstruction, which
is the same net and is clean in the GDS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Insertion delay to the registers, slow / typical / fast
   * - ``clk``
     - 6.666 ns (150 MHz; 7.407 ns up to release 1.4)
     - 40 ns
     - 3.09 / 1.92 / 1.26 ns (1.4: 2.45 / 1.53 / 1.02 ns)
   * - ``ring_clk``
     - 37.037 ns (27 MHz)
     - 40 ns
     - 1.12 / 0.70 / 0.46 ns (1.4: 0.49 / 0.31 / 0.20 ns)

The two clocks are asynchronous to each other. The insertion delays are the
mean clock arrival at the block's registers, and the block's port budgets in
the interface document count from that arrival, not from the clock pin. The
hand-off's constraint files have the reference already resolved: each is
written per mode and corner with plain numbers, and
``mvr_port_reference.txt`` gives the register and the arrival they were
taken from. For example, in release 1.2 ``vin_data`` had an input budget of
2.6 ns, and at the slow corner the reference register's clock arrived
2.2977 ns (early) to 2.6141 ns (late) after the clock port, so
``mvr_func_slow.sdc`` set its -max input delay to 5.2141 ns and its -min to
2.2977 ns; each release's own numbers are in its ``mvr_port_reference.txt``. The numbers give a
path no credit for clock buffers that it shares with the reference register,
so they are slightly pessimistic. The chip's clock tree should deliver each
clock to the block's clock pin so that the block's registers see the same
edge as the neighbours' registers that talk to them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - The other domain meanwhile
   * - ``rst_n``
     - 4 ``clk`` cycles (26.7 ns at 150 MHz)
     - every buffer, slot and FIFO, the readies, ``vout_valid`` and
       ``pt_out_valid``; the core's configuration is marked as not landed
     - the ring keeps answering with its registers and sends the whole
       configuration again; no block starts until it has landed
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (148 ns)
     - the registers to their reset values, ``ring_out_valid``
     - the core keeps running with its last configuration and takes the
       reset values at the first block start after they land

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so the chip may release them at any time.
No port accepts a transfer in reset: the readies are low from the assertion
of ``rst_n`` until at least two ``clk`` cycles after its release, and the
ring ignores ``ring_in_*`` while ``ring_rst_n`` holds the node. ``rst_n`` must
be the core reset of the whole converter, because the memory controller's
return path and the frame interpolator are reset with it and the controller
holds ``pt_in_valid`` low until 3 ``clk`` cycles after the release.

Pass-through bus
----------------

The 272-bit read-return bus passes through two ``clk`` register stages with
no ready: a beat at ``pt_in_*`` at edge ``n`` leaves on ``pt_out_*`` from edge
``n + 2`` for one cycle. Its flops stand in 40 um columns along the west and
east edges, next to their pins. In reset ``pt_out_valid`` is low and
``pt_out_data`` holds its last valid beat, and a beat presented during reset
is lost, which the controller's own reset ensures does not happen.

Test
----

``test_mode`` opens every clock gate and takes both reset ports straight to
the flops, past their synchronizers; it must be held low in the system. In
test, ``scan_en`` selects shift (high) or capture (low), and both clocks run
at 40 ns from the tester. ``scan_en`` is timed in the shift mode: it may
arrive up to 10 ns after the clock edge and settles at every scan flop within
the cycle: at the slow corner its latest arrival at a scan flop is 11.9 ns
after the port, with 17.1 ns of setup slack, and its hold slack at the fast
corner is 0.151 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 561, 562, 561, 562, 561, 562, 561
   * - 7
     - ``ring_clk``
     - 98

Every functional flop of the block is on a chain (4,028 in all). Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, with ``scan_in`` sampled
and ``scan_out`` changing on the rising edge of the chain's clock. The
spare flops are on no chain (see below).

Spare cells
-----------

From release 1.3 the block holds 56 clusters of spare cells for metal-only
fixes, 784 cells in all with 112 spare scan flops, and 280 tie cells that
hold their inputs. The spare note describes them. For the chip they mean:

* The hand-off netlist and GDS carry every spare (instances
  ``spare_c*``), so LVS and timing at the chip see them. A netlist sweep
  at the chip would delete them, since they drive nothing: they must be
  kept.
* The spare flops are held in reset with their clock pin on a tie, so a
  chip-level timing check lists them as unclocked, on purpose. They are not
  part of any scan chain, and test generation should leave them out.
* A metal-only fix exchanges the names of a cell and its spare, so after a
  fix a ``spare_c*`` name may stand outside its cluster.

Supply and IR drop
------------------

The block has one supply, 1.2 V, entering only at ten pins on TopMetal2,
each 24 x 16.68 um at the die edge over the end of a TopMetal1 strap:

.. list-table::
   :header-rows: 1

   * - Net
     - North edge, centre x (um)
     - South edge, centre x (um)
   * - VDD
     - 408.60, 1,128.60, 1,848.60
     - 768.60, 1,488.60
   * - VSS
     - 738.60, 1,458.60
     - 378.60, 1,098.60, 1,818.60

The chip's grid must reach every pin. At sign-off's full-load power
(40.06 mW in release 1.5, typical corner; 35.64 mW in releases 1.2 to 1.4)
each net carries 33.38 mA, and 41.73 mA at 1.25 times that load. The
specification allows 2% (24 mV) of static drop on each rail at 1.25 times
full-load power, from the chip's supply to the block's cells, and the drops
add. In release 1.5 the block's own grid takes 4.18 mV on VDD and 7.54 mV on
VSS of it, which leaves 19.82 mV (1.65%) on VDD and 16.46 mV (1.37%) on VSS
for the chip's grid up to the block's pins (``mvr_ir.rpt``). In sign-off's
solution the two north VSS pins carry about 15 mA each and the three south
ones about 1 mA each, so the chip should not count on the south VSS pins to
share the current evenly. The grid's current density at 1.25 times full
load is at most a third of the kit's limits (32.2% on VSS Metal1), which the kit gives
for 105 C only; it gives none at 125 C.

Metal fill and density
----------------------

The block is delivered without metal fill, and the kit's density rules were
not run on it, so its per-layer densities are unmeasured. The chip's fill
must be added on the merged GDS around the block's own shapes (the abstract
obstructs every layer, so a fill step that honours the abstract would leave
the block empty), and the chip's density check then covers the block's area.
The fill must keep the kit's spacing to the block's wires and stay off the
SRAMs, whose layouts the kit provides.

Antennas
--------

Sign-off checks antennas by the technology LEF's rules on every net of the
block and found none. Because the kit's antenna deck counts a diode that only
a higher metal joins, a stricter copy of it, with diodes not counted, runs on
the block's GDS at every sign-off and found no marker. The abstract gives each
signal pin its antenna areas, so the chip's router can check its own nets
into the block.

Hand-off files
--------------

``make handoff`` builds these into ``build/handoff`` from the routed block
and the sign-off run on it, with ``SHA256SUMS`` and ``MANIFEST.txt``, which
names the commit and the run.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``mvr.gds``
     - layout, without fill, for the chip's GDS merge
   * - ``mvr.lef``
     - abstract: size, pins and obstructions, for placement and routing
   * - ``mvr.v``
     - routed netlist, for chip-level simulation and equivalence
   * - ``mvr_slow.lib``, ``mvr_typ.lib``, ``mvr_fast.lib``
     - timing views, for chip-level timing (see below)
   * - ``mvr_slow_1p08V_125C.spef`` and the typical and fast ones
     - the block's extracted parasitics, for flat chip-level timing
   * - ``mvr_func_*.sdc``, ``mvr_shift_*.sdc``
     - the block's constraints per mode and corner, plain SDC
   * - ``mvr_port_reference.txt``
     - the clock arrival that the port budgets count from
   * - ``mvr_pins.csv``
     - every pin with edge, layer, centre and width
   * - ``mvr_power.rpt``
     - power of the full-load, quarter-load and idle runs with their parts
   * - ``mvr_ir.rpt``, ``mvr_current_density.csv``
     - static drop per supply net and the grid's current density

Release 1.2 is a new layout of the 1.1 function, with the same outline, pins
and pin order as 1.0 and 1.1 and the 1.1 result rule, so chip integration
swaps the views and keeps the rest. Its clock tree, insertion delays and
timing and power views are new. Release 1.1 is an ECO on the 1.0 layout, with the same outline, pins, pin
order and clock tree. Each release's hand-off is rebuilt from its own
release commit (the README's table of releases), and ``make handoff`` builds
the set of the current sources. Only the result rule differs at the ports: a block whose second
pass alone is singular leaves with its first pass's offset, confidence 0 and
``singular`` clear, and ``SINGULAR`` no longer counts it. The ``ID`` register
reads 0x4D56 in both releases, so software that must know the rule takes the
release from the chip's own identification.

Timing views
~~~~~~~~~~~~

The views were written from the routed block with sign-off's parasitics, one
corner per session, from the functional constraints without port drivers.
Their setup and hold arcs include the block's on-chip variation derates,
while the clock-to-output arcs are nominal and take the chip's 5% derates.
Output tables count the output pin's own capacitance in the load. Held
against the same paths timed flat on the block, release 1.2's views differ
by at most 8.4 ps at the slow corner, 6.6 ps at typical and 4.8 ps at fast,
inside the bounds that ``make handoff`` holds them to (2 ps optimistic,
15 ps pessimistic). The views leave out the scan shift mode (``scan_en``
and ``test_mode`` have no arcs), the reset bound (the block bounds ``rst_n``
and ``ring_rst_n`` to one core period, 6.666 ns from release 1.5, from the
port to the synchronizers, and the
views hold a looser recovery arc instead), clock uncertainty, power and
noise. The fast view times the SRAMs with the kit's -55 C models, because the
kit has no -40 C view for them; no port path passes through an SRAM.

Release 1.4
-----------

Release 1.4 is a metal-only change of the 1.3 layout. Outline, pins, pin
order, ports, cells and their places stay those of 1.3, and only metal and
via masks change:

.. list-table::
   :header-rows: 1

   * - Masks
     - Against 1.3
   * - Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
     - changed (121 nets)
   * - all base layers, Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

The register ring gains ``REVISION`` at address 4 (0x0104) and ``CONTROL`` at
address 5, and addresses 6 and 7 still read 0 (interface document, section
"Register ring"). ``ID`` stays 0x4D56. Software tells the releases apart by
``REVISION``: 0 means 1.3 or earlier, 0x0104 means 1.4. ``CONTROL`` resets to
0, which gives the 1.3 results, so software that never writes it sees 1.3's
behaviour. Bit 0, ``SINGULAR_EITHER``, brings back the 1.0 result for a
block singular in either pass.

The change uses 41 spares, 38 gates and 3 flops, in six clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares used
   * - c04
     - 484, 131
     - 12 of 14; only its clock gate and ``xnor2`` stay free
   * - c08
     - 564, 210
     - 7
   * - c09
     - 763, 225
     - 4
   * - c21
     - 924, 551
     - 1
   * - c34
     - 1183, 951
     - 8
   * - c40
     - 1303, 1110
     - 9

Every other cluster stays whole, and 109 spare flops remain on a tied clock,
outside the chains. Every used spare keeps its ``spare_c*`` instance name,
so the base layers' cells keep theirs. The hand-off's
``mvr_register_map.txt`` names the register that each used flop became:
``spare_c04_0`` is ``u_registers.singular_either`` (``CONTROL``),
``spare_c04_1`` is ``u_registers.config_hold[16]`` and ``spare_c08_0`` is
``u_registers.cfg_singular_either``. Test patterns and any flow that looks
registers up by name need the map. The new registers join the scan chains, 4,031 flops in
all, so chains 0 and 7 grow:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, 1.3
     - Flops, 1.4
   * - 0
     - ``clk``
     - 561
     - 562
   * - 7
     - ``ring_clk``
     - 98
     - 100

Chains 1 to 6 keep their lengths. Every test pattern of 1.3 must be
regenerated for 1.4, since the bits after each insertion point move by 1 in
chain 0 and by 1 or 2 in chain 7.

The hand-off of 1.4 brings a new GDS, DEF, netlist, parasitics and timing
models. The abstract (LEF) is that of 1.3, since outline, pins and
obstructions are unchanged.

Release 1.5
-----------

Release 1.5 is the 1.4 function implemented anew, from RTL to GDS, with the
core clock at 150 MHz (6.666 ns), so that the converter's 144 Hz variant
gets one refined vector every 32 cycles from 72 Hz input frames. The ring
stays at 27 MHz and scan shift at 25 MHz. The block takes 1.4's place with
new views and keeps everything the chip routes to:

.. list-table::
   :header-rows: 1

   * - Item
     - Against 1.4
   * - outline, signal and supply pins, pin order, orientation
     - unchanged (``doc/pin_order.rst`` from the 1.5 DEF equals 1.4's apart
       from its source line)
   * - LEF abstract
     - new: the outline and pins are 1.4's, and the antenna values and the
       obstructions (880 rectangles against 798) follow the new wiring
   * - every mask (base layers, metal and vias)
     - new: the layout is a new implementation
   * - GDS, DEF, netlist, SPEF and Liberty at three corners, SDC per mode
       and corner
     - new, at 150 MHz
   * - full-load power (sign-off, typical corner)
     - 40.06 mW at 150 MHz (1.4: 35.64 mW at 135 MHz)
   * - supply current per net at full load, and at 1.25 times that load
     - 33.38 and 41.73 mA (1.4: 29.70 and 37.13 mA)
   * - ``REVISION``
     - 0x0104 in both: it gives the release of the function and register
       map, which 1.4 and 1.5 share; the speed grade is known from the
       chip's own identification
   * - ports, formats, register map, results
     - unchanged

The port budgets in the interface document stay in ns and still count
from the mean clock arrival at the block's registers, which is now
3.09 ns after the clock pin at the slow corner. The reset ports
are bounded to one core period, 6.666 ns, from the port to the
synchronizers. The minimum reset lengths stay in cycles: 4 ``clk`` cycles
(26.7 ns) for ``rst_n`` and 4 ``ring_clk`` cycles (148 ns) for
``ring_rst_n``.

The 144 Hz variant needs one vector every 32.15 cycles and the block gives
one every 32, so it may lose at most one frame of 32 cycles in 213 vectors.
A frame is lost when the next block's vector, window or current block is
not complete when the frame counter starts a block, or when ``vout_fifo``
has no room; the producers must keep at least one item ahead, as the
``workload`` run does, and the consumer of ``vout_*`` must not hold
``vout_ready`` low for longer than that headroom.

Spares: the 1.5 layout holds its own spare clusters, by the rules of 1.3,
all free (60 clusters, 840 cells, 120 of them flops, every register within 174.1 um of a cluster). The metal-only changes of 1.4 do not carry over,
since the 1.4 registers are now in the RTL; the chains hold 4,034
flops in all, seven of 562 on ``clk`` and one of 100 on ``ring_clk``, so
every test pattern must be made again for 1.5.

Release 1.6
-----------

Release 1.6 is the release 1.5 block, laid out anew from the same RTL in
the slot that the 144 Hz variant's chip gives the refiner: a 1.5:1 die of
at most 2,856,000 um2. It takes the chip's slot, not 1.5's place:

.. list-table::
   :header-rows: 1

   * - Item
     - Against 1.5
   * - outline
     - new: 2,069.55 x 1,379.70 um, 2,855,358 um2 (1.5: 2,245.32 x
       1,496.88 um), placed unrotated as before
   * - signal pins
     - same edges, layers and sequence along every edge, new coordinates
       (``doc/pin_order.rst`` and ``mvr_pins.csv`` from the 1.6 DEF); the
       pass-through pairs stay level, from y = 239.40 to 1,239.42 um
   * - supply taps
     - five VDD and five VSS on TopMetal2, 24 um wide, at new coordinates:
       north VDD, VSS, VDD, VSS, VDD at x = 335.16, 725.16, 1,055.16,
       1,385.16 and 1,715.16 um; south VSS, VDD, VSS, VDD, VSS at x =
       365.16, 695.16, 1,025.16, 1,355.16 and 1,685.16 um
   * - LEF abstract
     - new: outline, pins and obstructions of the 1.6 layout
   * - every mask (base layers, metal and vias)
     - new: the layout is a new implementation
   * - GDS, DEF, netlist, SPEF and Liberty at three corners, SDC per mode
       and corner
     - new
   * - clock arrival at the registers, slow corner (mean)
     - ``clk`` 2.90 ns (1.5: 3.09), ``ring_clk`` 1.31 ns (1.5: 1.12)
   * - full-load power (sign-off, typical corner)
     - 40.02 mW (1.5: 40.06 mW); 14.0 mW/mm2 over the die (1.5: 11.9)
   * - supply current per net at full load, and at 1.25 times that load
     - 33.35 and 41.69 mA (1.5: 33.38 and 41.73 mA)
   * - function, ``REVISION`` (0x0104), ports, formats, register map,
       port budgets in ns, clocks and modes
     - unchanged

The port budgets count from the mean clock arrival at the block's
registers, so the neighbours take the 1.6 timing views and the arrivals
above: ``clk`` arrives 0.19 ns earlier than on 1.5 and ``ring_clk`` 0.19 ns
later. The block draws about the same current from a die 15% smaller, so
the chip's grid over the slot carries 17% more current per area.

Spares: the 1.6 layout holds its own spare clusters by the rules of 1.3,
all free (51 clusters, 714 cells, 102 of them flops, every register and clock gate within 171.6 um of a cluster). Their names and places differ from 1.5's, and the
metal-only stage's change lists look them up at run time. The chains are
1.5's, 4,034 flops in eight chains, but their order follows the new
placement, so every test pattern must be made again for 1.6.

Macro instance names from the lean configuration's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL that adds the lean memory configuration puts each SRAM one scope
deeper, in its wrapper's block ``memory``. A hand-off built from it names the
twelve macros ``u_window_cache.win_bank0.memory.macro`` to
``win_bank7.memory.macro``, ``u_current_buffer.cur_bank0.memory.macro`` and
``cur_bank1.memory.macro``, and ``u_sequencer.vin_fifo.memory.macro`` and
``vout_fifo.memory.macro``, where release 1.6's hand-off, rebuilt from its
commit, has ``u_window_cache.win_bank0.macro`` and so on. Nothing else
changes in the full configuration: its netlist and DEF with ``.memory`` taken
out of these names are release 1.6's, checksum for checksum, and its GDS has
1.6's geometry. Chip scripts that name a macro instance (memory test lists,
parasitic or LVS name maps) must take the new paths with a hand-off from this
RTL.

Release 1.7
-----------

Release 1.7 is the release 1.6 layout with the register crossings mended by
metal alone (ECO notes, section "Release 1.7"). After a reset of either
side, each side of the configuration and status handshakes waits until its
synchronizers have settled before it captures or loads, so a transfer that
lands after a reset was loaded after it (interface, sections "Resets" and
"Clocks"). For the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Against 1.6
   * - outline, pins, supply taps, LEF abstract, base layers, Metal1 and the
       grid's top layers (TopVia1 to TopMetal2)
     - unchanged
   * - Metal2 to Metal5 and Via1 to Via4
     - changed on 33 nets along the north edge
   * - GDS, DEF, netlist, SPEF and Liberty at three corners
     - new; the SDC is unchanged
   * - cells
     - none added, removed or resized; 12 spares in clusters c39, c46 and
       c47 take on the change, among them 2 flops
   * - scan chains
     - chain 7 (``ring_clk``) holds 102 flops, with
       ``ring_settle_count[0]`` after ``u_ring_node.ring_out_data[6]`` and
       ``ring_settle_count[1]`` after ``u_registers.vectors[6]``; every test
       pattern of chain 7 must be made again
   * - register names
     - the two new flops keep their instance names ``spare_c39_0`` and
       ``spare_c39_1``; ``mvr_register_map.txt`` in the hand-off names
       their registers
   * - after ``rst_n``
     - the configuration lands with the first transfer loaded after the
       release, at most 7 ``ring_clk`` plus 37 ``clk`` cycles later, and
       holds every write made before the release
   * - after ``ring_rst_n``
     - ``VECTORS`` and ``SINGULAR`` read 0 until a snapshot loaded after
       the release lands
   * - ``REVISION`` (0x0104), ports, formats, register map, port budgets,
       clocks and modes
     - unchanged

On release 1.6 a ``THRESHOLD`` or ``CONTROL`` write made while ``rst_n``
held the core landed one handshake after the release, so the first blocks
could run with the values from before the write. From 1.7 the first block
after the release uses it. ``REVISION`` reads 0x0104 on both, so software
cannot tell them apart by the register.
