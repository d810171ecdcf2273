Floorplan
=========

The refiner is laid out flat, with its 12 SRAM macros in two strips across
the middle of the core and the logic in a centre column between them. This
note derives the sizes from the netlist and lists what the layout scripts in
``flow/`` build. The rules themselves are in the specification, section
"Floorplan".

Outline
-------

The outline is computed at every floorplan from the synthesized netlist, so
it follows the design. Every flip-flop is counted as its scan twin, because
the flops are swapped right after the floorplan (a scan flop with reset
takes 63.5 um2 against 49.0 um2). The core then takes

    core area = (cell area + macro area) / 0.52

and is 1.5 times as wide as tall, with both sides snapped to whole sites
(0.48 um) and rows (3.78 um). With the netlist of 31,819 cells (LANES = 4):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells, with scan flops
     - 520,733 um2
   * - macros, 10 of 784.48 x 118.78 um and 2 of 702.83 x 136.97 um
     - 1,124,339 um2
   * - core, 384 rows of 4,536 sites
     - 2,177.28 x 1,451.52 um
   * - die, margins of 33.60 um west, 34.44 um east and 22.68 um north and south
     - 2,245.32 x 1,496.88 um

The die is 1.5:1 as well, because the chip sees the die and not the core.
Its height is the core's plus six rows (22.68 um) at each of north and south,
which hold the supply pins on TopMetal2 clear of the TopMetal2 straps inside
the core. Its width is then 1.5 times that height, 2,245.32 um, and the
68.04 um left over from the core is split between west and east. The west
margin is a whole number of sites (70 x 0.48 um), so that the rows start on
the grid of the routing tracks, which count from the die's origin; the east
margin takes the remaining 34.44 um. The die is 3,360,975 um2.

Macro strips
------------

Each strip stacks six macros from north to south. Pairs face each other
across a pin channel, because the SRAM pins all lie on one long edge (the
south edge in R0). The upper macro of a pair is R0 with its pins down, the
lower one is MX with its pins up, and the next pair stands back to back
with it.

.. list-table::
   :header-rows: 1

   * - Strip
     - North to south
   * - west
     - ``vin_fifo`` R0, channel, ``win_bank0`` MX, ``win_bank2`` R0,
       channel, ``win_bank4`` MX, ``win_bank6`` R0, channel, ``cur_bank0`` MX
   * - east
     - ``win_bank1`` R0, channel, ``win_bank3`` MX, ``win_bank5`` R0,
       channel, ``win_bank7`` MX, ``cur_bank1`` R0, channel, ``vout_fifo`` MX

A strip is 5 x 118.78 + 136.97 + 3 x 80 + 2 x 10 = 991 um tall, with 80 um
channels and 10 um between backs. Every macro sits on a row boundary, which
makes the channels 81.6 um, and the strip is centred on the core again by
whole rows. This leaves about 225 um of core above and below the strips.

Across the core, from west to east, come a 60 um pass-through column, a
10 um keep-out, the 784.48 um macros, a 10 um keep-out and the centre column.
The narrower FIFO macros are aligned to the centre column, like the banks.
The centre column is therefore 2,177.28 - 2 x (60 + 10 + 784.48 + 10) =
448.3 um wide over the full core height.

Keep-outs and channels
----------------------

Every macro has a hard placement blockage 10 um beyond its outline, and the
rows under it and its keep-out are cut. The macros block Metal1 to Metal4,
so a channel is a wall for vertical wires: a cell placed in it sends all its
wires along the channel. A soft blockage over each channel keeps the placer
out and leaves room for repair buffers and, later, hold cells. Without them
the placer fills the channels with unrelated logic, and the global route
overflows at the inner end of every channel:

.. list-table:: Global route estimate, same netlist and settings
   :header-rows: 1

   * - Channels
     - Overfull gcells at global placement
     - Tightest area after placement
     - Tracks over 115% after placement
   * - open
     - 1,920
     - 133%
     - 837
   * - soft blockages
     - 1,050
     - 105%
     - 11

Most of the overfull gcells that remain lie in the west pass-through column
at global placement, and legalization clears them.

The capture flops of the read data therefore stand at the channel mouths,
in the centre column, and not inside the channels.

Wire budgets at 150 MHz
-----------------------

Release 1.5 keeps the outline, the strips, the channels and every pin. The
outline has been frozen since the first RTL freeze; the 1.5 netlist (cells
516,690 um2 with scan flops) would have asked for the same core at 52%, and
the frozen core holds it at 51.9% utilization, inside the floorplan check's
band of 51 to 57%.

The shorter period reaches the floorplan in three places:

* SRAM reads. Read data leaves a macro up to 5.45 ns after its clock, and
  the macro's clock leads the registers by at least 1.2 ns, which leaves
  about 1.85 ns at 6.666 ns for the wire from DOUT to the capture flop at
  the channel mouth, after that flop's setup and the uncertainty. A pin at
  the far end of a 784 um macro is some 400 um of Metal2 and Metal3 from
  the mouth, which the repair buffers once, and the trial of the 1.4 RTL at
  6.666 ns read +0.53 ns on its worst read. No macro moves.
* Pass-through bus. Both columns keep each register beside its pin, so the
  4.1 ns input and 3.7 ns output budgets leave the ports' paths about 2 ns
  of the cycle, most of it unused by a 60 um column. The path between the
  columns crosses the die on Metal5 in one full cycle, as before.
* Centre column. The solver's three two-cycle stages add three flops and no
  area; the column keeps its 1.4 layout of units.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Ports
   * - north
     - over the west strip
     - ``win_data[63:0]``
   * - north
     - over the centre column
     - ``vin_*``, ``cur_*``, ``win_valid``, ``win_ready``
   * - north
     - over the east strip
     - ``win_data[127:64]``
   * - south
     - under the west strip
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south
     - under the centre column
     - ``clk``, ``rst_n``
   * - south
     - under the east strip
     - ``vout_*``
   * - west
     - heights where both strips have a macro
     - ``pt_in_valid``, ``pt_in_data``
   * - east
     - the same heights as on the west
     - ``pt_out_valid``, ``pt_out_data``

Pins are spread evenly over their stretch in bit order, on Metal2 at the
north and south edges and on Metal3 at the west and east. The flops of the
two bus stages are held in the pass-through columns.

The pass-through bus (``pt_in_valid`` and ``pt_in_data[271:0]`` on the west,
``pt_out_*`` on the east) enters and leaves only at heights where a macro
stands in both strips, so that it crosses the strips straight over the
macros on Metal5 and leaves the channels to the macros. These heights are
the overlaps of each west macro with each east macro, merged into eight
stretches that do not overlap, 647.13 um in all between y = 245.70 um and
y = 1,248.29 um. The 273 pins go south to north in bit order, valid first
and ``pt_in_data[0]`` next, one every 2.37 um, and bit ``n`` leaves at the
same height on the east edge as it enters on the west, so neither neighbour
has to reorder the bus.

We spread the bus over all of these heights rather than keeping it in one
compact band, from a count of Metal5 tracks. Metal5 runs east to west at a
pitch of 0.42 um. Over a macro the grid's Metal5 stripes take 2 x 2 um every
20 um, which with their spacing leaves about 36 of the 47 tracks in every
20 um, or some 1,160 tracks over the 647 um of shared height. The bus needs
273 of them, a quarter. Packed onto every free track, it would need a band
of about 150 um, taller than any one shared stretch (at most 119 um), and it
would take every Metal5 track of that band across the centre column too,
where the logic routes its own east-west wires on Metal3 and Metal5. Spread,
it takes one track in nine over the centre column (two in nine from release
1.2, which routes the bus at twice the spacing, falling back to normal
spacing where the router meets congestion). In the first layout, which
had the bus bunched between y = 247 and 467 um by a fault in the pin script,
the global-route estimate after placement reported 235 overfull regions;
spread, it reported 30.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - Metal1
     - rails along the rows, 0.44 um
   * - Metal5
     - stripes over each macro, 2 um every 20 um for each net, joined to
       the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - TopMetal1
     - straps north to south, 10 um every 60 um for each net, out to the
       die edge
   * - TopMetal2
     - straps east to west, 10 um every 60 um for each net

The vias from the rails up to TopMetal1 are at most four cuts wide, so that
a strap costs Metal2 to Metal5 about 1.5 um of width and not 10 um. Supply
enters only at ten TopMetal2 pins, each 24 um wide over the end of a
TopMetal1 strap of its net, between the die edge and the core:

.. list-table::
   :header-rows: 1

   * - Edge
     - West to east
   * - north
     - VDD, VSS, VDD, VSS, VDD
   * - south
     - VSS, VDD, VSS, VDD, VSS

Fed at these pins alone, the grid's own estimate of static drop was 0.75%
on VDD and 0.65% on VSS for 77 mW (the slow corner at an activity of 0.2),
against the 1.6% that the specification allows at full load.

Scan
----

The flops are swapped for their scan twins after the floorplan, and a first
global placement orders them along a Hilbert curve over the die. Chains 0
to 6 take equal shares of the ``clk`` flops in that order and chain 7 takes
every ``ring_clk`` flop. The first stage of a synchronizer is always
stitched just ahead of its own second stage, so no chain ends on it and its
output reaches no other flop. Each chain starts at the end nearer the scan
ports. ``scan_out`` no longer comes from the tie of the RTL but from the
last flop of its chain.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and checks the outline
(the core's and the die's 1.5:1, the die within one site of width), the
strips, keep-outs, pin edges against the interface document, pin layers,
each bus in bit order along its edge, every bit of the pass-through bus at
one height on both edges, the supply pins, the chains and the pass-through
columns. It
accepts a utilization of cells and macros over the core of 51 to 57%.
Placement adds repair buffers to the 52% of the floorplan, and a value
outside the band means that the outline no longer fits the netlist.
