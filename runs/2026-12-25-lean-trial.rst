Lean configuration: placed trial of the outline
===============================================

The lean configuration is laid out for the first time, as a placed trial
that sizes its outline. Its floorplan is described and derived in the
floorplan note, section "Lean configuration". Every figure below comes from
``make CONFIG=lean place-trial`` at commit ff6d9d3 (build/lean/place), with
ROUTER_CPUS=8-11 and 4 router threads, unless a trial letter names another
run. That commit's files give trial am, and a run of the same target in a
fresh clone of ff6d9d3 (ROUTER_CPUS=4-7) wrote the same placed DEF (sha256
9f09f840...c15f) and the same congestion and path group reports. Trials a
to s and their committed trial p (e5c850e) are kept below for the record.
The full configuration's placement, rebuilt from floorplan to placement in
a fresh clone of 4398387, gives the same placed DEF as before these changes
(sha256 007d4ffe...548d) and the same floorplan check output.

Netlist
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Full (release 1.6)
     - Lean
   * - standard cells, synthesized
     - 31,130
     - 31,043
   * - registers
     - 4,034
     - 3,976
   * - cell area, flops as scan twins
     - 516,690 um2
     - 512,367 um2
   * - macros
     - 10 x 784.48 x 118.78 um, 2 x 702.83 x 136.97 um, 1,124,339 um2
     - 10 x 784.48 x 64.36 um, 2 x 702.83 x 74.87 um, 610,133 um2

The cell counts are synthesis's (``build/lean/synth/reports/results.txt``
lists 31,055 cells with the 12 macros), the areas the floorplan step's.

Arrangement and outline
-----------------------

Six rows of a west and an east macro, pairs back to back, four bands of
logic along the pin edges and a centre gap between the west and east macros
of each pair. The pass-through columns are 55 um wide, the north pair stands
80 um and the others 65 um in from the core's edges, and the bus keeps to
the heights of the north and south pairs, leaving the middle pair's height
free:

.. image:: data/lean_trial_layout.png

``data/lean_trial_rudy.png`` shows the wire demand. The die is 1,961.82 x
1,307.88 um (2,565,825 um2 under a bound of 2,570,000, 1.5000:1), 90% of
1.6's 2,855,358 um2, with a core of 1,921.44 x 1,262.52 um. The centre gaps
are 192.80, 222.56 and 222.56 um wide, north to south, and take no cells.
Cells and macros fill 46.3% of the core at the floorplan and 48.0% once
placed.

.. list-table:: Cell density by region, placed
   :header-rows: 1

   * - Region
     - Size (um)
     - Density
   * - band 1 (north)
     - 1,811.4 x 137.3
     - 31.6%
   * - band 2
     - 1,811.4 x 252.1
     - 43.0%
   * - band 3
     - 1,811.4 x 252.1
     - 42.6%
   * - band 4 (south)
     - 1,811.4 x 129.9
     - 21.0%
   * - centre gaps, north to south
     - 192.8 x 160.0, 222.6 x 160.0, 222.6 x 171.3
     - 0.0%
   * - pass-through columns, west and east
     - 55.0 x 1,262.5
     - 25.4%, 25.0%

The floorplan check (``scripts/check_floorplan.py --config lean``) passed
every check: utilization, aspect, area, rows and their facing, keep-outs,
850 signal pins on their edges and layers, bus order, 273 level pass-through
pairs (y = 162.96 to 1,137.36 um), supply pins, 8 scan chains of 553 to 554
flops and 100 on ``ring_clk``, and the bus flops in their columns.
``scripts/pin_sequence.py doc/pin_order_1.5.rst`` on the placed DEF found
1.5's (and 1.6's) sequence on all four edges, with 5 VDD and 5 VSS pins.

Timing and congestion
---------------------

Placed setup at the slow corner, with scan flops, clock gates, derates and
uncertainty, ideal clocks: worst +0.456 ns, total 0.00 ns (global
placement -0.719 ns, after design repair -0.774 ns). By path group
(``data/lean_trial_path_groups.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ns)
     - Total (ns)
   * - solver
     - 1,087
     - +0.692
     - 0
   * - sram_read
     - 640
     - +0.456
     - 0
   * - interpolator
     - 339
     - +1.152
     - 0
   * - lanes
     - 1,099
     - +0.669
     - 0
   * - accumulator
     - 708
     - +0.856
     - 0
   * - result
     - 258
     - +1.027
     - 0
   * - pass_through
     - 1,372
     - +1.942
     - 0
   * - clock_gates
     - 70
     - +2.113
     - 0
   * - ring
     - 523
     - +3.787
     - 0
   * - other
     - 3,784
     - +1.065
     - 0

The SRAM reads are the worst group, as in 1.6: the worst ends on
``context_entry[1].vector[30]`` from ``vin_fifo``.

Global route with the project's layer adjustments, final report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
   * - 3_gpl
     - 3
     - 1
     - 1
     - 56
     - 61
   * - 4_place
     - 8
     - 43
     - 4
     - 7
     - 62

After global placement the bus over the south pair is short of Metal5
tracks (56 over a macro, 31 of them at x = 1,800 um), which placement
clears. After placement the 62 tracks lie on 56 gcell edges: 39 in band 2,
horizontal, along the east and west edges of the centre gaps, 12 vertical
and 8 horizontal in the keep-outs beside the gaps and 3 in band 1. The
worst 100 um squares are (1,100, 700) with 16, (1,100, 1,000) with 15,
(1,100, 800) with 10 and (800, 1,000) with 8. The pass-through columns and
the die margin hold none.

Why north-south wires use only the gaps
---------------------------------------

The lean banks' LEF leaves about 30% of the x positions free of Metal4, in
3.33 um slots between the obstructions, but each slot is closed by a
horizontal Metal4 obstruction at y = 39.085 to 45.205 um (47.305 to
53.15 um in the FIFO). No Metal4 track crosses either macro, and the
router reports a vertical capacity of 0 in every gcell over a macro. The
power grid adds nothing to this: over the macros it has only Metal5
stripes (2 um every 20 um) on the macros' own Metal4 supply pins. Wires
between two bands therefore pass a pair in its centre gap or in the
channel between the core's edge and the macros (die margin, pass-through
column and keep-out), and nowhere else.

Trials
------

Trials a to s ran ``make CONFIG=lean place`` on the same netlist, on 4
threads, in working copies between commits a885afe and e5c850e, and differ
only in the lean settings named (trials d, n, o, r and s also in the code
for flush macros that e5c850e kept as settings, which ff6d9d3 replaced by
``pair_insets`` and ``bus_free_pairs``). Trial p's settings were
committed at e5c850e. Overflow is the 4_place global route's total. Every
trial met the timing criterion, so its total negative slack (0.00 ns in
each) is left out.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (mm2)
     - Util.
     - Gap (um)
     - Change and reason
     - WNS (ns)
     - Overflow
   * - a
     - 2.222
     - 53.7%
     - 116
     - first rows arrangement, density 0.75, equal bands
     - +0.461
     - 5,697
   * - b
     - 2.222
     - 53.7%
     - 116
     - soft blockage over the gap, which a held 791 overfull edges
     - +0.580
     - 5,686
   * - c
     - 2.222
     - 53.7%
     - 116
     - b with routability-driven placement: the same placement
     - +0.580
     - 5,686
   * - d
     - 2.222
     - 53.7%
     - 216
     - macros flush, bus in the bands: bands and die margin overflowed
     - +0.476
     - 7,174
   * - e
     - 2.492
     - 47.7%
     - 224
     - b on a wider die: gap nearly clear, bands overflow at its mouths
     - +0.354
     - 1,500
   * - f
     - 2.492
     - 47.7%
     - 224
     - banks paired by word: each band crossed west to east
     - +0.456
     - 2,604
   * - g
     - 2.222
     - 53.7%
     - 116
     - f on b's die
     - +0.367
     - 8,201
   * - h
     - 2.492
     - 47.7%
     - 224
     - e with density 0.60, to spread the logic along the pin edges
     - +0.588
     - 429
   * - i
     - 2.492
     - 47.7%
     - 224
     - e with band shares 0.7/1.3/1.3/0.7
     - +0.318
     - 164
   * - j
     - 2.492
     - 47.7%
     - 224
     - h and i together
     - +0.458
     - 158
   * - k
     - 2.222
     - 53.7%
     - 116
     - j on b's die
     - +0.585
     - 2,761
   * - l
     - 2.348
     - 50.7%
     - 167
     - j between the two
     - +0.320
     - 2,000
   * - m
     - 2.292
     - 52.0%
     - 175
     - j with 25 um pass-through columns
     - +0.270
     - 1,815
   * - n
     - 2.348
     - 50.7%
     - 167, 267, 167
     - l with the middle pair flush and the bus off it
     - +0.386
     - 1,609
   * - o
     - 2.492
     - 47.7%
     - 224, 324, 224
     - n on j's die: die margin beside the middle pair overflows
     - +0.364
     - 1,432
   * - p
     - 2.566
     - 46.3%
     - 252
     - j on a wider die; committed (e5c850e)
     - +0.355
     - 94
   * - q
     - 2.641
     - 44.9%
     - 281
     - j on a wider die still
     - +0.344
     - 130
   * - r
     - 2.348
     - 50.7%
     - 167, 228, 167
     - n with the middle pair 20 um in from the core's edges
     - +0.361
     - 789
   * - s
     - 2.222
     - 53.7%
     - 116, 176, 116
     - r on b's die
     - +0.315
     - 3,943

Trial a showed the first limit: the gap carried 2,883 of the 5,697 tracks,
and about 440, 400 and 210 nets crossed the three pairs of rows. Blocking
the gap to cells (b) did not change the total, because the crossings
themselves needed the tracks. A wider gap (e) cleared it and moved the
overflow into the bands at the gap's mouths, where the window capture flops
of row groups 2 and 3 gather on their way north. Spreading the logic (h)
and giving the middle bands more height (i) each removed most of that. From
2.49 mm2 on (j, p, q) the overflow no longer falls with the die and stays
at 94 to 158 tracks, while below it the gap overflows again (k, l, m).

Trials t to at ran the same target on the same netlist, two at a time on
cores 4-7 and 8-11, in working copies between 227321a and ff6d9d3. Each
changes what the one before it showed wrong. The overflow columns give the
global route's total after global placement (3_gpl) and after placement
(4_place), in tracks, and the worst slack is the placed one; every trial's
total negative slack after placement was 0.00 ns. Dies are 2.566 mm2
(bound 2,570,000 um2), 2.641 mm2 (2,645,000) and 2.492 mm2 (2,495,000).

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (mm2)
     - Change
     - Why
     - WNS (ns)
     - 3_gpl
     - 4_place
     - Where it overflowed
   * - t
     - 2.566
     - p with the middle pair 20 um from the core's edges and the bus off it
     - p's residue lay beside the middle pair
     - +0.348
     - 762
     - 285
     - die margin and keep-outs at the middle pair's west end, 197
   * - u
     - 2.566
     - p with the bus off the middle pair, macros as in p
     - t's wires had no other way past the pair's ends
     - +0.299
     - 152
     - 72
     - none in the columns; band 3 at the middle gap's south-west corner, 22
   * - v
     - 2.566
     - p with the middle pair's west macro 30 um further in, bus kept
     - room beside the pair instead of moving the bus
     - +0.431
     - 158
     - 94
     - the narrower gap's south-west corner, 37
   * - w
     - 2.566
     - u with the middle pair 15 um further out (gap 283 um)
     - u's corner
     - +0.375
     - 168
     - 78
     - the same corner, 38
   * - x
     - 2.566
     - u with cells at most 30% dense 100 um either side of each gap and
       60 um into the bands (mouths)
     - at u's corner the turning wires met the cells' own wiring
     - +0.352
     - 25
     - 58
     - band 2 along the gaps' edges, 40
   * - y
     - 2.566
     - x with w's middle pair
     - x's residue beside the gap
     - +0.451
     - 86
     - 438
     - the west end of the middle pair, 307
   * - z
     - 2.566
     - x with band shares 0.6/1.4/1.3/0.7
     - more tracks in band 2
     - +0.428
     - 475
     - 122
     - band 2 east of the gaps, 103
   * - aa
     - 2.566
     - x with the patch and interpolator registers held within 150 um of
       the gaps in band 2
     - the row-group select and patch stood 500 um east of the gaps
     - +0.343 (-5.5 placed globally)
     - 3,311
     - 2,695
     - the lanes moved to the west end: columns 837, die margin 478 (on
       u: 1,990)
   * - ab
     - 2.566
     - x with density 0.55
     - x's band 2
     - +0.449
     - 232
     - 193
     - band 2 east of the gaps, 152
   * - ac
     - 2.566
     - x with the north and south pairs 65 um in (the FIFOs then stood
       outer-aligned)
     - draw 2 of x overflowed the east column at the north pair
     - +0.308
     - 102
     - 37
     - the north gap (223 um), 21
   * - ad
     - 2.641
     - x with 55 um columns (macro inset 65 um), gaps 251 um
     - the bus flops outgrow 40 um columns at the pairs' heights and push
       their wires into the bands
     - +0.342
     - 130
     - 51
     - band 2 west of the gaps, 28
   * - ae
     - 2.641
     - ad with band shares 0.6/1.45/1.35/0.6
     - ad's band 2
     - +0.416
     - 125
     - 65
     - band 2 east of the gaps, 37
   * - af
     - 2.641
     - ad with the mouths at 45%
     - x's mouths crowd band 2 between them
     - +0.441
     - 97
     - 79
     - band 2 and the keep-outs beside the gaps
   * - ag
     - 2.641
     - ad with a hard blockage over the gaps
     - repair buffers filled 7 to 9% of the gaps in x and ad
     - +0.320
     - 81
     - 48
     - band 2 west of the gaps, 33
   * - ah
     - 2.641
     - ag with mouths of 60 x 40 um
     - af's finding, with the gaps now empty
     - +0.345
     - 41
     - 45
     - band 2 beside the gaps, 31
   * - ai
     - 2.641
     - ag without mouths
     - whether ag still needs them
     - +0.364
     - 154
     - 80
     - band 3 and the keep-outs at the middle gap's corners
   * - aj
     - 2.641
     - ag with mouths of 100 x 130 um at 40%
     - thinning band 2 beside the gaps over its whole height
     - +0.238
     - 127
     - 22
     - draw 2: 571, columns at the middle pair
   * - ak
     - 2.566
     - ah with the placer's routability target at 0.9
     - band 2
     - +0.340
     - 156
     - 64
     - band 2 beside the gaps, 47
   * - al
     - 2.566
     - ah with density 0.65, 0.70, 0.55 and 0.50
     - band 2
     - +0.305 to +0.565
     - 39 to 826
     - 71, 295, 74, 216
     - band 2 beside the gaps
   * - am
     - 2.566
     - ah with the north pair 80 um in (north gap 193 um); committed
       (ff6d9d3)
     - draws 2 of x and ag overflowed the east column at the north pair
     - +0.456
     - 61
     - 62
     - band 2 at the gaps' east edge, 39
   * - an
     - 2.566
     - am with mouths of 100 x 80 um
     - am's band 2
     - +0.366
     - 124
     - 216
     - band 2 east of the gaps, 195
   * - ao
     - 2.566
     - am with 15 um keep-outs
     - keep-outs at the gaps' corners
     - +0.476
     - 77
     - 60
     - band 2 beside the gaps, 44
   * - ap
     - 2.566
     - am with band shares 0.6/1.5/1.3/0.6
     - band 2
     - +0.512
     - 97
     - 83
     - band 2 at the gaps' east edge, 73
   * - aq
     - 2.492
     - am on a smaller die (gaps 164, 194, 194 um)
     - the step down
     - +0.456
     - 206
     - 80
     - draws 2 and 3: 175 (east column), 427 (middle gap)
   * - ar
     - 2.641
     - am on a larger die (gaps 221, 251, 251 um)
     - whether the die still sets the overflow
     - +0.413
     - 16
     - 65
     - draw 2: 74, band 2 beside the gaps
   * - as
     - 2.566
     - am with the patch registers fenced in 120 x 100 um over the middle
       gap's north mouth (a working-copy change)
     - the select and patch stood east of the gaps
     - +0.353
     - 29
     - 36
     - draws 2 and 3: 226 and 111, band 2 at the gaps' east edge and band 1
   * - at
     - 2.566
     - as with the interpolator's registers in the same fence, 200 x 150 um
     - as moved the crossing to the patch's outputs
     - +0.234
     - 150
     - 92
     - draw 2: 114, band 2 at the gaps' east edge

Because the residue moved between regions from one change to the next, the
settings were also placed with other seeds of the global placer
(``place_seed``). The 4_place overflow by draw:

.. list-table::
   :header-rows: 1

   * - Settings
     - Die (mm2)
     - Seed 1
     - 2
     - 3
     - 4
     - 5
   * - p (e5c850e)
     - 2.566
     - 94
     - 463
     - 648
     -
     -
   * - u
     - 2.566
     - 72
     - 71
     - 969
     -
     -
   * - x
     - 2.566
     - 58
     - 148
     - 66
     -
     -
   * - ad
     - 2.641
     - 51
     - 30
     -
     -
     -
   * - ag
     - 2.641
     - 48
     - 7
     -
     -
     -
   * - ag
     - 2.566
     - 48
     - 1,197
     -
     -
     -
   * - ah
     - 2.641
     - 45
     - 55
     - 21
     -
     -
   * - ah
     - 2.566
     - 60
     - 66
     -
     -
     -
   * - am (ff6d9d3)
     - 2.566
     - 62
     - 34
     - 10
     - 334
     - 16
   * - ap
     - 2.566
     - 83
     - 204
     - 9
     - 6
     -

Every draw met the timing criterion (placed worst slack +0.053 ns at the
lowest). p's 94 tracks were its best draw: its other draws overflowed the
columns beside the middle pair by 400 to 650 tracks.

What the trials showed. p's residue beside the middle pair was not a
shortage of gap. That pair's ends carried the bus flops, which leave little
room for the wires between bands 2 and 3 that run along the die's edges,
and standing the pair closer to the edges (t) only made it worse. Taking
the bus off that pair's height (u) cleared the columns in one draw, but the
draws of p and u still overflowed them by up to 970 tracks: the 273 flops
of each column do not fit beside two pairs in 40 um, spill into the bands
and send their wires along the columns. 55 um columns (ad) and the north
pair 15 um further in (am) removed that. Next came the gap's corners, where
the wires of the bands turn into the gap. A density limit at the mouths
(x) thinned the cells' own wiring there, and a hard blockage over the gaps
(ag) kept out the repair buffers that the soft one let in, so the gaps took
the crossings at 193 to 223 um where p needed 252 um. What is left, 10 to
62 tracks in four of five draws, lies in band 2 beside the gaps'
edges: the band carries the window data west to east to the row-group
select and patch registers (x = 1,400 to 1,600 um), and the interpolated
pixels back west to the lanes (x = 440 to 1,260 um), across both gap
edges, and the lanes' own wiring meets the wires that turn into the gaps.
Neither more height for band 2 (z, ae, ap), nor other densities (ab, al),
nor the placer's routability target (ak) lowered it. Holding the patch and
interpolator registers near the gaps with a fence over band 2's whole height
(aa) pushed the lanes to the die's west end, and a small fence over the
middle gap's mouth (as, at) moved the crossing rather than removing it:
the data of the east banks 5 and 7 come up the middle gap west of the east
macros and must still reach the east half of the select, and the pixels
still go back west to the lanes.

The die no longer sets the overflow above 2.57 mm2: am on 2.641 mm2 (ar)
read 65 and 74 tracks against 62 and 34, while on 2.492 mm2 (aq) the gaps
(164 to 194 um) and the east column overflowed again in two of three draws.

Proposed outline
----------------

Every trial met the timing criterion (placed worst slack no worse than
-0.333 ns at the slow corner). No trial met the second, a global route
without overflow after the adjustments, in every draw, so the trial still
does not give the lean release its bound. The committed trial keeps trial
p's bound of 2,570,000 um2 and its die of 1,961.82 x 1,307.88 um, the
smallest at which the overflow stays at its floor, with the figures above:
46.3% at the floorplan and 48.0% placed, band densities of 21.0 to 43.0%,
61 tracks over after global placement and 62 after placement (10 to 334 over
five draws, against p's 94 to 648), and a placed worst slack of +0.456 ns,
the SRAM reads the worst group. It is 90% of 1.6's die.

A later rerun of the committed trial's 4_place global route, the same
database and script with 100 and then 200 congestion iterations in place of
the router's default, ended at the same 62 tracks on 58 edges in both
(Metal3 43, Metal5 7, Metal2 8 and Metal4 4). The router had stopped
improving after five iterations, every overflowing edge lies within the
share that the adjustments hold back (none is short of its real tracks),
and the tightest gcell, at (907, 850) um, reads 97% of what detailed routing
can fill. More effort from the global router does not remove the residue.
The same run timed the placement with global-route parasitics at +0.20 ns
worst slack, against +0.456 ns with the placer's estimate.

Two trials after the review (row L15) tried 1.6's arrangement with the
lean macros: two strips of six, 80 um pin channels, 70 um pass-through
columns, the committed placement settings, on the committed die (2,565,825
um2, centre column 193 um) and on a 2,420,000 um2 bound. Both met placed
timing (+0.253 and +0.250 ns) but overflowed by 7,925 and 13,669 tracks
after placement, 6,547 of the first in the centre column's vertical edges:
with the strips only 657 um tall, the logic north and south of them
reaches the lanes and the other strip through that one column. Rows stay.
The two runs used working copies of 9dfd415 with only the lean floorplan
settings changed.

The scan shift check (``scripts/scan_shift_sim``) ran on the committed
trial's placed netlist, whose flops were swapped and stitched by the flow's
scan step: it passed with 3,976 flops in eight chains of 554, 554, 554, 554,
553, 554, 553 and 100 flops, each shifting 256 of 256 bits out.

Not done
--------

* No trial reached a global route without overflow in its committed draw.
  The residue is band 2's east-west traffic beside the gaps, which no
  placement constraint tried here removed (as, at). More horizontal room
  in band 2 beside the gaps, or fewer bits crossing there, is still to be
  found. The placer's draws spread widely: the committed seed reads 62
  tracks, the best of five 10.
* The bus flops still outgrow the columns beside the north and south pairs
  (25% column density, with flops above and below the pairs' heights).
* No clock tree, route or sign-off of the lean configuration, and no hold
  figures. The placement's own global route reads +0.20 ns with its
  parasitics (``logs/4_place_congestion.log``), and release 1.5's trial at
  150 MHz lost 0.42 to 0.44 ns in the lanes and solver between placement
  and route, which would leave the lean lanes and solver near +0.25 ns
  before the route stage's repair.
* The design review rows L for the floorplan are not written.
* The power grid, supply taps and spares were not checked on the lean die
  beyond the placed design's own checks (supplies connected, macros legal).
