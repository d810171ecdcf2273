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

* SRAM reads. Read data leaves a bank up to 5.46 ns after its clock and a
  FIFO up to 5.57 ns (the largest entries of the slow corner's tables,
  5.73 and 5.85 ns with the 5% derate), and the macro's clock leads the
  registers by at least 1.2 ns, which leaves about 1.56 ns and 1.45 ns at
  6.666 ns for the wire from DOUT to the capture flop at the channel mouth,
  after that flop's setup and the uncertainty. A pin at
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

Release 1.6
-----------

Release 1.6 lays the 1.5 netlist out in the slot that the 144 Hz variant's
chip gives the refiner: a 1.5:1 die of at most 2,856,000 um2, 85% of the 1.5
die. The outline is derived from that bound and not from the 52% formula.
The die takes the tallest whole number of rows that the bound allows with
six rows of margin north and south, and is 1.5 times as wide:

.. list-table::
   :header-rows: 1

   * - Quantity
     - 1.5
     - 1.6
   * - die
     - 2,245.32 x 1,496.88 um, 3,360,975 um2
     - 2,069.55 x 1,379.70 um, 2,855,358 um2
   * - core
     - 2,177.28 x 1,451.52 um (384 rows)
     - 2,028.96 x 1,334.34 um (353 rows)
   * - margins west, east, north and south
     - 33.60, 34.44, 22.68, 22.68 um
     - 20.16, 20.43, 22.68, 22.68 um
   * - utilization of the netlist with scan flops
     - 51.9%
     - 60.6%

A trial laid the 1.5 netlist on this outline in the 1.5 arrangement (60 um
pass-through columns, 80 um channels, a placement density of 0.60) through
routing (``runs/data/trial_1.6.txt``, with its picture). It routed clean,
but the centre column was 300 um wide, the logic spread into the bands north
and south of the strips, and the global route's overfull edges went from 83
on 1.5 to 574, most of them south of the strips at the east strip's inner
end, where the current buffer's capture stage meets the lanes. Sign-off read
+0.205 ns of functional setup and 41.24 mW, 1.2 mW over 1.5, of which
0.6 mW was clock tree and delay cells and 0.4 mW repair buffers. The plan
below keeps the arrangement and sizes each part from what it holds.

Macros. The two strips, their order and their orientations stay as in 1.5:
the SRAM pins lie along one long edge, so pairs face each other across a
channel, and the pass-through bus crosses both strips straight over the
macros on Metal5. Twelve macros turned upright (R90) in one row would take
1,460 um of width and six channels, but their Metal4 supply pins would then
run east to west under the Metal5 stripes that must cross them, and two rows
of 784 um do not fit in 1,334 um.

Channels. Each window or current bank has 140 signal pins (64 ``A_DOUT``, 64
``A_DIN``, 8 ``A_ADDR`` and four controls) and 206 tied off; a FIFO has 118.
A channel's 280 signal wires leave through its mouth on the two east-west
layers, Metal3 and Metal5, at a pitch of 0.42 um, so they need 59 um of
channel at full use. The global router holds back half of Metal3 and 15% of
Metal5, which leaves 262 tracks in an 81.6 um channel, a little under the 280
wires; the trial's channels showed 149 tracks over that adjusted capacity,
all with free tracks beneath it. The channels therefore stay at 80 um.

Pass-through columns. Each column holds 274 or 273 scan flops (17,400 um2)
and their port buffers next to the 1,001 um of pin stretch. The trial's
60 um columns were 27% full. At 40 um they are about 40% full, which leaves
room for hold cells, and the centre column gains 40 um.

Centre column and bands. Across the core come a 40 um column, a 10 um
keep-out, the 784.48 um macros and another keep-out on each side, which
leaves a centre column of 340.0 um (1.5: 448.3 um). The strips are about
1,003 um tall as placed in a 1,334 um core. The lanes, accumulator and the
current buffer's capture stage sit south of the strips, by the current
banks and the output FIFO, and a centred strip left that band 172 um high
where 1.5 gave it 225. The strips therefore stand 13 rows (49.14 um) north
of the core's middle. Between the keep-outs and the core's edge this leaves
205.5 um south and 105.6 um north, where the registers, the input side of
the sequencer and the north pins' wires run.

The placement density target is 0.75 instead of 0.60, so that the logic
stays compact rather than spreading over the bands. The trials, each routed
and read by sign-off's slack and power checks, show the trend:

.. list-table::
   :header-rows: 1

   * - Trial
     - Columns, strips, density
     - Routed wire (m)
     - Functional setup (ns)
     - Power (mW)
   * - a
     - 60 um, centred, 0.60
     - 3.77
     - +0.205
     - 41.24
   * - d
     - 40 um, centred, 0.70
     - 3.58
     - +0.062
     - 40.35
   * - i
     - 40 um, 49 um north, 0.70, repair aimed at +0.30 ns
     - 3.75
     - +0.242
     - 40.30
   * - p
     - as i, density 0.75
     - 3.40
     - +0.347
     - 40.43
   * - u
     - as p, leaves of up to six pins on ``buf_2``
     - 3.42
     - +0.265
     - 40.15

A density of 0.80 filled the centre column to 72% and left fast-corner hold
at +0.011 ns. Power does not follow the wire: trial p had the least wire
but 0.7 mW more in the clock tree than trial i, whose builder had chosen
fewer ``buf_8`` drivers. Leaves of up to six clock pins now take a
``buf_2``, as the builder already gives some of them, which cut 0.28 mW on
p's placement (trial u). The run record lists every trial.

.. list-table:: Standard-cell density by region, routed trial u
   :header-rows: 1

   * - Region
     - Size (um)
     - Density
   * - centre column
     - 339.8 x 1,334.3
     - 69.2%
   * - north of the west and east strips
     - 844.4 x 105.6
     - 54.9%, 20.2%
   * - south of the west and east strips
     - 844.4 x 205.5
     - 55.1%, 51.5%
   * - pass-through columns
     - 40.0 x 1,023.3
     - 36.2%, 31.5%
   * - channels
     - 784.5 x 61.6
     - 10% to 13%

Pass-through bus. The strips keep their heights relative to each other, so
the bus keeps its eight shared stretches, 647.13 um, and one pin every
2.37 um. Over the macros Metal5 offers some 1,160 tracks in that height; the
273 nets at twice the spacing take about 550 of them. The crossing is
2,029 um instead of 2,177 um and stays inside one cycle.

SRAM reads at 150 MHz. The macros keep their width, so a pin at the far end
of a macro is still about 400 um of wire from a capture flop at the channel
mouth, inside the 1.57 ns wire budget of design review row G4. The current
buffer's capture flops stand in the south band under ``cur_bank0``, so the
current banks' reads are the longest. The tree now aims each SRAM clock
0.10 ns past its 1.2 ns lead (0.05 ns before), because in two trials a lead
fell by up to 0.07 ns after the step and the stage stopped at 1.18 and
1.19 ns. ``make clock-insertion`` checks every lead again on sign-off's
parasitics.

Grid and taps. The grid keeps its layers, widths and 60 um pitch, and the
five VDD and five VSS taps on TopMetal2 stand at sixths of the core's width
on the north and south edges. The core is 7% narrower, so each tap feeds
the same share of a smaller, denser block.

Spares, clock root and scan order. The spare clusters keep their 160 um
radius on a 20 um grid, which gives 51 to 55 clusters on the smaller die,
two flops in each. The clock root stays at ``clk`` in the middle of the
south edge, and the scan chains keep their Hilbert order over the die.

Timing on the routed trials. The worst functional paths were in the lanes:
``lane_count`` to the gradient registers, through a select that reaches all
four lanes, and the 8x9 multiplies of the product stage. On trial j the
select path ended on an ``a22oi_1`` driving 140 fF with a 1.8 ns
transition, which the router's extraction read 58 ps lighter than
sign-off. A transition limit of 1 ns (and of 0.8 ns) on every net in the
layout stages was tried on two trials. Their detailed routes had not
converged after 40 minutes (2,599 and 6,202 violations left), so the limit
was dropped. The repair on extracted wires aims at +0.30 ns of its own
view, which extracts without the slow corner's scale; on trial d's
placement (trial j) it took the routed functional setup from +0.028 to
+0.247 ns in the flow.

Checks
------

``scripts/check_floorplan.py`` reads the placed or routed DEF and checks the
outline (the die's area against its bound and its 1.5:1 within 1%), the
strips, keep-outs, pin edges against the interface document, pin layers,
each bus in bit order along its edge, every bit of the pass-through bus at
one height on both edges, the supply pins, the chains and the pass-through
columns. It reports the cell density of each region: the centre column, the
bands north and south of each strip, each channel and the pass-through
columns. The utilization bands are layout settings. For release 1.6 it
accepts 61 to 64% of cells and macros over the core once placed and 63 to
67% once routed; the 1.5 layout (55.5%, and a die 18% over the bound) fails
it.

Lean configuration
------------------

The lean configuration (``CONFIG=lean``) has the same netlist structure
with smaller macros: ten single-port banks ``RM_IHPSG13_1P_64x64_c2_bm_bist``
of 784.48 x 64.36 um and two FIFOs ``RM_IHPSG13_2P_64x32_c2`` of 702.83 x
74.87 um, 610,133 um2 in all against 1,124,339 um2. Its netlist has 31,043
standard cells (full: 31,130), 512,367 um2 with every flop counted as its
scan twin. Its settings are in ``flow/lean``, which stand in for the full
configuration's files of the same name, and ``make CONFIG=lean
place-trial`` builds and checks its placed trial under ``build/lean``.

Why not two strips. The banks are as wide as the full ones, so 1.6's strips
need 2 x (40 + 10 + 784.48 + 10) um of core beside a centre column, 2,029 um
with 1.6's 340 um column. A 1.5:1 die that wide is 1.6's die whatever the
macros' height, so a smaller die needs the macros in another arrangement.

Rows. Every data pin of a bank lies on its south edge in R0, spread from
x = 3 to 781 um (``A_DOUT`` 10.6 to 773.6 um), with the address and
controls in the middle. We therefore let the logic face that edge along its
whole length instead of reaching it through a channel mouth 400 um away.
The macros stand in six rows of two, a west and an east macro, north to
south:

.. list-table::
   :header-rows: 1

   * - Row
     - West, east
     - Pins face
   * - 0
     - ``cur_bank0``, ``cur_bank1``
     - north, band 1
   * - 1
     - ``win_bank0``, ``win_bank1``
     - south, band 2
   * - 2
     - ``win_bank2``, ``win_bank3``
     - north, band 2
   * - 3
     - ``win_bank4``, ``win_bank5``
     - south, band 3
   * - 4
     - ``win_bank6``, ``win_bank7``
     - north, band 3
   * - 5
     - ``vin_fifo``, ``vout_fifo``
     - south, band 4

Rows 0 and 1, 2 and 3, 4 and 5 stand back to back 10 um apart, so four
bands of logic lie along the pin edges: one at the north edge, two between
the pairs and one at the south edge. Each window row holds one row group,
bank 2g (word 0) on the west and bank 2g+1 (word 1) on the east, as in 1.6's
strips. The row-group select of a word bit then takes all four of its
inputs from one side, and ``win_data[63:0]``, which enters over the west
half of the north edge, is written to west banks only. A trial that paired
banks by word instead (word 0 in band 2, word 1 in band 3) crossed each band
from west to east and overflowed 1.7 times as much (trial f of the run
record). The current banks face the north band, where ``cur_data`` enters,
and the FIFOs the south band, ``vout_fifo`` on the east above the ``vout``
pins. Bands 2 and 3 face two rows of banks each (4 x 138 signal pins) and
hold the window reads, so they take 1.3 shares of the free height against
0.7 for bands 1 and 4.

Centre gap. Below Metal5, the only way north or south past a pair of rows
is the gap between its west and east macros, or the channel between the
macros' outer ends and the die's edge. The banks' LEF leaves Metal4 free
at about 30% of their width, but a Metal4 bar across the macro at y = 39.1
to 45.2 um (47.3 to 53.2 um in the FIFO) closes every such slot, so no
vertical track crosses a lean macro and the global router gives it no
vertical capacity. Metal2 and Metal4 give the gap about 2.5 tracks per um
after the router's adjustments (0.65 and 0.15), and about 320, 670 and 175
nets cross the three pairs, most of them the window capture flops of row
groups 2 and 3 on their way to the row-group select. A hard blockage over
the gap at each pair's height (``gap_blockage``) keeps every cell out of
it, repair buffers included, which a soft one let in at 7 to 9% density.
The gap is then wide enough at 193 um for the north pair and 223 um for
the others, where a gap with cells needed 252 um. The die's width follows
as

    core width = 2 x 784.48 + 2 x (55 + 10) + gap

with 55 um pass-through columns and 10 um keep-outs. The narrower FIFOs
stand inner-aligned on the gap, which leaves 81.65 um more at the outer
end of row 5.

Gap mouths. The bands' wires turn into a gap at its north and south ends,
where the cells' own wiring used the same tracks. Cells are therefore held
to 30% density within 60 um either side of each gap and 40 um into the
bands (``mouth_density``, ``mouth_extent``). Deeper or wider mouths crowd
band 2 between them, and its horizontal overflow grew.

Edges and bus. Besides the gap, the wires between two bands pass a pair in
the channel at its ends: the die margin, the pass-through column and the
keep-out. Where the bus crosses a pair, the column also holds its flops,
and 273 flops a side do not fit beside two pairs of rows in 40 um. They
spilled above and below the pairs and sent their wires along the column,
which overflowed by up to 970 tracks in some placements. The columns are
therefore 55 um wide, the north pair stands 80 um in from the core's edges
(``pair_insets``), and the bus leaves the middle pair's height free
(``bus_free_pairs``), since that pair is crossed by twice as many nets as
the others. The bus keeps 1.6's rule at the other two pairs: its pins stand
at the heights where a west and an east macro overlap, four stretches of
267.95 um in all (one pin every 0.98 um, against 2.37 um in 1.6), and it
runs over the macros on Metal5. Every pin keeps its edge and its place in
1.6's sequence; only the coordinates change. Because the north gap is
narrow, the north pins of the centre group spread over at least 200 um
(``centre_pin_stretch``).

Outline. The die is derived from the bound as in 1.6: 2,570,000 um2 gives
1,961.82 x 1,307.88 um (2,565,825 um2, 90% of 1.6's die) and a core of
1,921.44 x 1,262.52 um. The lean netlist fills 46.3% of it at the
floorplan. The placement density target is 0.60 rather than 1.6's 0.75:
at 0.75 the logic gathered around the gap and the bands' ends stayed
empty, while 0.60 brought the capture flops nearer to their pins. Targets
of 0.50, 0.55, 0.65 and 0.70 all overflowed more. The floorplan check accepts 44
to 49% of cells and macros over the core once placed.

Open. The placed trial at this die meets the timing criterion with
+0.456 ns, but its global route still exceeds the adjusted capacity by 62
tracks (10 to 334 over five seeds of the placer), nearly all in band 2
beside the gaps' edges, where the window data cross to the row-group
select and patch registers east of the gaps and the pixels come back to the
lanes west of them. A larger die does not lower it (65 and 74 tracks at
2.64 mm2) and a smaller one overflows the gaps again (2.49 mm2), so the
bound stays at 2,570,000 um2 until a trial reaches zero. The run record
``runs/2026-12-25-lean-trial.rst`` lists the trials.
