Verification
============

The refiner is checked against the reference model in ``model/``, which
computes the arithmetic of the specification bit for bit. A self-checking
top-level testbench (``tb/mvr_tb.sv``) drives the block through its ports
with case sets made from the model, and sign-off measures it with coverage
and mutants. Unit testbenches drive the front end, the back end and the
control side on their own. Two checks of our own cover what the bench cannot
see: a scan shift through every chain of a gate-level netlist, and a
four-state run that looks for unknown control outputs after reset.

Case sets
---------

``scripts/gen_cases.py`` writes the sets in ``tests/cases`` from fixed seeds,
and ``tests/test_model.py`` checks that the committed files are exactly what
the generator and the model give today. Each set holds 64 blocks.

.. list-table::
   :header-rows: 1

   * - Set
     - Threshold
     - Contents
   * - ``texture``
     - 0
     - smooth textured picture, sub-pixel motion up to about 1.5 pel
   * - ``still``
     - 0
     - the same picture without motion, four moving blocks
   * - ``special``, ``special_thr``
     - 0, 8919
     - flat, edge, checkerboard and 0/255 blocks, vectors at the limits of
       ``ref_x`` and ``ref_y``, low-contrast blocks around the threshold
   * - ``thr_change``
     - 1571, 33217 and 0
     - low-contrast blocks whose determinants lie around two thresholds, with
       the results at each (``vout.hex``, ``vout_alt.hex``, ``vout_zero.hex``)
   * - ``precision``
     - 0
     - solver corners, described below
   * - ``thr_max``
     - 65535 and 0
     - fallbacks, low-contrast blocks on both sides of 65535 and
       determinants of 65535 and 65536, described under bench runs
   * - ``either``
     - 8919
     - blocks singular in the second pass only, in both passes, and solved
       ones, with the results for both values of
       ``CONTROL.SINGULAR_EITHER`` (``vout.hex``, ``vout_either.hex``)

Every set holds a block that is singular in the second pass only.

The precision set comes from a search in which a faulty copy of one step of
the model stands in for the real one, and a block is kept when its output
word changes. Blocks 0 to 15 are low-contrast blocks whose word changes when
determinant bit 0 to 15 is dropped below the leading one in the reciprocal's
normalizing shift, so every mantissa bit of small and middle determinants
matters somewhere. Blocks 16 to 55 are climbed pixel by pixel until one sum
alone sets the top bit of ``m`` and with it the exponent ``e``: ``Sxx`` and
``Syy`` at bits 15 to 22, ``Sxt`` and ``Syt`` of either sign at bits 15 to 20,
each with a word that changes when that bit of the sum's magnitude is
dropped. The faulty copy wraps the scaled values to their register widths
as the solver does. ``Sxy`` never sets the top bit alone, because
``abs(Sxy)`` cannot exceed the larger of ``Sxx`` and ``Syy``. Neither can
``Syt`` at bit 22, because ``abs(Syt)`` is at most the square root of ``Syy``
times the sum of ``It^2``, below sqrt(2^22 * 64 * 255^2) = 4,177,920, and
the same holds for ``Sxt``. At bit 21 the search found no block. The rest are
a second-pass singular block (56), a block whose normalized determinant is 1
in both passes (57) and textured blocks. A determinant of 1 needs an exponent
of at least 1. At exponent 0 the determinant is the sum of the squared cross
products of all pairs of pixel gradients, so it would take exactly two pixels
with a gradient; but a row with an x gradient has at least two of them, and so
has a column with a y gradient. Block 57 is a ramp falling 15 levels a pixel in
x and rising 16 in y, with two pixels nudged so that its sums scale at
exponent 2 to ``a`` = 14386, ``b`` = -15353 and ``c`` = 16385.

Bench runs
----------

Every run compares each refined vector with the model's word for the
threshold the block used, follows the pass-through bus and the ring node
beat by beat, checks every status read against the counts of a window of
20 ring cycles and 64 ``clk`` cycles (``status_reset`` holds them to the
interface's bounds instead), and checks that readies and valids are
low in reset and known outside it. The runs are named after their plusargs
and listed in ``tests/bench_runs.txt``. ``make bench`` runs all 20 of them at
the core clock's period from the design description (6.666 ns from release
1.5).

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - What it covers
   * - ``workload``
     - texture
     - 512 blocks back to back, at most 32 cycles per vector (32.000
       measured), pass-through beat every third cycle
   * - ``quarter``
     - still
     - one block every 128 cycles, the quarter load
   * - ``idle``
     - none
     - no traffic, at least 200 status reads over 1600 ring cycles
   * - ``special``, seed 4
     - special, then precision
     - 128 blocks, each entry once, 20% input gaps, ``vout_ready`` low for
       400 cycles and then high half the time
   * - ``special_thr``, seed 5
     - special_thr
     - the special blocks at threshold 8919, 96 blocks
   * - ``buffer_ahead``, seed 6
     - texture
     - 64 windows and blocks taken before any vector, so that window writes
       meet second-pass reads and every slot is full
   * - ``gaps``, seed 7
     - texture
     - block and idle frames, inputs completing at every phase of the frame,
       random gaps, ``vout_ready`` 60%
   * - ``core_reset``, seed 8
     - thr_change at 33217
     - core reset in mid-traffic, at 24 offsets after a threshold write and at
       each of the 32 frame cycles, the written threshold kept
   * - ``ring_reset``, seed 9
     - thr_change at 33217 and 0
     - ring reset at 64 offsets of a threshold write, frames for other nodes,
       a frame cut by a gap, writes to read-only registers, back-to-back frames
   * - ``thr_change``, seed 10
     - thr_change at 1571 and 33217
     - the threshold changed during traffic and then rewritten 40 times,
       alternating, both values seen
   * - ``resets``, seed 11
     - texture
     - nine rounds of core, ring and both resets at their minimum lengths,
       one with a frame starting at the ring reset's release
   * - ``full``, seed 12
     - texture
     - 256 vectors waiting, then 256 results waiting behind ``vout_ready``
   * - ``registers``, seed 15
     - none
     - register reads and writes with no traffic: ``REVISION`` read only,
       ``CONTROL`` keeping bit 0 alone, registers 6 and 7 reading 0, writes
       elsewhere and frames for another node leaving ``CONTROL`` alone, and a
       ring reset with the bit set
   * - ``either``, seed 16
     - either
     - the whole set under each value of ``CONTROL.SINGULAR_EITHER``, with
       ``SINGULAR`` counted exactly
   * - ``either_change``, seed 17
     - either
     - the bit changed between blocks, one block in the core at a time
   * - ``either_flight``, seed 18
     - either
     - the bit changed while blocks are in flight at full load, and every
       result must be one of its block's two results in every field
   * - ``either_resets``, seed 19
     - either
     - core resets at each cycle of the frame and at each offset of a
       transfer that changes the bit, and a ring reset with the bit set
   * - ``startup``, seed 21
     - either
     - eight start-ups with both resets low: the ring released first,
       ``THRESHOLD`` and ``CONTROL`` = 1 written 4 to 20 ring cycles later and
       ``rst_n`` released 20 to 60 ring cycles after that with blocks offered.
       Every block must use the written values, and the first two are a
       block singular in its first pass only at 8919 and one singular in its
       second pass alone. The first configuration must land with the written
       values within 7 ``ring_clk`` cycles plus 37 ``clk`` cycles of the
       release (505.9 ns)
   * - ``reset_write``, seed 22
     - thr_change at 1571 and 33217, either
     - eight core resets in traffic, with ``THRESHOLD`` (thr_change) or
       ``CONTROL`` (either) changed 20 to 40 ring cycles into the reset and
       the reset released 20 to 40 ring cycles after the write. Every block
       after the release must use the new value, which must land within 7
       ``ring_clk`` cycles plus 37 ``clk`` cycles of the release. Each write
       of the old value in traffic must land within 7 ``ring_clk`` cycles
       plus 3 ``clk`` cycles of the ring edge that takes its beat 2
       (279.3 ns)
   * - ``status_reset``, seed 23
     - thr_change at 33217 and 0
     - six ring resets of 40 to 124 ring cycles at full rate, each followed
       by ``VECTORS`` and ``SINGULAR`` read back to back from the first,
       second or third ring cycle that the node serves, in turn. Each read
       must hold every ``vout`` transfer made 9 ring cycles or more before
       the ring edge that takes its beat 1, and may read 0 only if that edge
       comes within 11 ring cycles of the release. The reset values must
       land in the core within 6 ``ring_clk`` cycles plus 3 ``clk`` cycles of
       the release (242.2 ns), and ``THRESHOLD``, written again after the
       reads, within 279.3 ns of its beat 2

Sign-off's bench takes at most 12 runs, the design description's:
``workload``, ``quarter``, ``idle``, ``special``, ``special_thr``,
``buffer_ahead``, ``full`` and the five runs of release 1.4. The other eight
(``gaps``, ``core_reset``, ``ring_reset``, ``thr_change``, ``resets``,
``startup``, ``reset_write`` and ``status_reset``) run in ``make bench``,
which CI runs, and the targeted mutants run all 20. The
twelve were chosen for sign-off's mutant score: with ``core_reset``,
``ring_reset`` and ``thr_change`` in place of ``special``, ``buffer_ahead``
and ``full``, sign-off's draw caught 25 of 30, under its 85%.

The twelve runs of the first release took 1.7 s of simulation in Verilator,
after a build of about 21 s on four threads.

The bench instantiates the design without parameters, so it runs the RTL's
default of four lanes. ``make bench-lanes8``, which CI runs, builds it a
second time with ``MVR_BENCH_LANES=8``, from a copy of ``rtl/mvr.sv`` whose
``LANES`` default is 8, and runs ``workload`` and ``core_reset`` (seed 8).
The frame is 32 cycles at either lane count (specification, section
Schedule), so the workload's limit of 32 cycles per vector holds at eight
lanes too. Nothing else in the bench depends on the lane count. The figures
below were measured at 135 MHz, before release 1.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Four lanes
     - Eight lanes
   * - ``workload``
     - 32.000 cycles per vector, 17197 cycles
     - 32.000 cycles per vector, 17177 cycles
   * - ``core_reset``, seed 8
     - pass, 18512 cycles
     - pass, 17857 cycles

The eight-lane build took 27 s on two cores and the two runs 0.4 s. The twelve
runs of that time passed once at eight lanes as well. Seen to fail: with lane
7's warped pixel tied to 0 in a copy of the top, which four lanes never build,
both runs failed (``workload`` with ``result 0 (entry 0) is 1ffa0000, expected
1ff94010``). A top whose ``LANES`` line the script cannot rewrite
(one with a trailing comment was tried), or an RTL list without the top,
stops the build with ``cannot set LANES = 8 in the top's RTL``.

Threshold 65535
~~~~~~~~~~~~~~~

None of the 20 runs writes the largest threshold, 65535, because each run
loads its sets by fixed names and no set at that threshold can take one of
those names (see Release 1.1). The bench does take its case folder from the
define ``MVR_CASES``, which defaults to ``tests/cases/``. ``make
bench-thr-max``, which CI runs, copies ``tests/cases/thr_max`` into
``build/bench_thr_max/cases`` under the names ``special_thr``, ``fallback``
and ``thr_change`` beside a copy of ``texture`` (the pass-through picture),
builds the bench against that folder with ``MVR_BENCH_CASES`` and runs two
runs:

* ``special_thr`` (seed 13) writes 65535 and sends the 64 blocks twice, 128
  results, with input gaps and ``vout_ready`` held low at first.
* ``thr_change`` (seed 14) starts at 65535 and switches between 65535 and 0
  during traffic. Every block solves at 0, so a block that used the wrong
  value shows in 36 of the 64 entries.

The set holds these blocks:

.. list-table::
   :header-rows: 1

   * - Blocks
     - What they reach at 65535
   * - 0 to 7
     - fallback with the first offset at (8, 8), (-8, -8), (8, -8) and
       (-8, 8), with ``ref_x`` saturated, ``ref_y`` at -4096, and mv at
       (32767, 32767) and (-32768, -32768)
   * - 8 to 11
     - fallback with the first offset inside -8..8, one block per quadrant
   * - 12, 13
     - second-pass ``det`` of 65535 with the first pass solved: fallback
   * - 14, 15
     - second-pass ``det`` of 65536 with the first pass solved: both
       offsets add
   * - 16, 17
     - ``det`` of 65536 in both passes: solved
   * - 18, 19
     - ``det`` of 65535 in both passes: singular
   * - 20 to 27
     - other fallbacks, one of them the second-pass singular ramp
   * - 28 to 43
     - low-contrast blocks with ``det`` from 143 to 30069: singular
   * - 44 to 51
     - low-contrast blocks with ``det`` from 80791 to 203634: solved
   * - 52 to 63
     - textured blocks

A ``det`` of 65536 has its low 16 bits at zero, so a comparison that drops
the high bits would call blocks 14 to 17 singular. For example, block 12
(mv (-269, 28), first offset (4, 8), ``det1`` 266148, ``det2`` 65535) gives
``003a379c`` at 65535 and ``003a3790`` at 0, and block 18 (mv (3, -2))
gives ``87fc0018`` and ``07fc001a``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``special_thr``, seed 13
     - pass, 128 results (36 singular), 4937 cycles
   * - ``thr_change``, seed 14
     - pass, 320 results (37 singular), 78 told 65535 and 102 told 0,
       11082 cycles

The build took about 50 s on three threads and the two runs 0.6 s. Seen to
fail: with bit 31 of entry 18 cleared in a copy of the folder, both runs
failed with ``result 18 (entry 18) is 87fc0018, expected 07fc0018
(threshold ffff)``. Two faults in copies of ``rtl/mvr_sequencer.sv`` passed
the twelve runs of that time and fail both of these at result 0 (``07f63ff8``,
expected ``07fa3ff8``): a limit of ``threshold + 1`` in 16 bits with ``<`` in
place of ``<=``, which wraps to 0 at 65535, in both passes, and the same in
the second pass alone.

In ``ring_reset`` a block may use the written threshold or the reset value
0, depending on where the reset fell. With the special sets only 5 entries
differed between the two, so a block that used the wrong one was seldom
seen. The threshold-change blocks differ in 54 of 64 entries (55 are
singular at 33217, one at 0), and in one run 176 results showed the
written threshold and 200 the reset value.

The largest confidence is 14, and the special set reaches it (blocks 22 to
26 and 29, the 0/255 grids and random pixels). Confidence 15 needs ``exp2 = k + 2e`` of at least 46.
An interior gradient is at most 255 and an edge one 510, so ``Sxx`` and
``Syy`` are at most 8 * (6 * 255^2 + 2 * 510^2) = 7,282,800, ``abs(Sxt)`` and
``abs(Syt)`` at most 8 * (6 * 255 + 2 * 510) * 255 = 5,202,000 and
``abs(Sxy)`` at most the larger of ``Sxx`` and ``Syy``. All lie below 2^23,
so ``e`` is at most 8 and ``k`` at most 29, which gives 45. No input reaches
the clamp at 15.

Crossing bounds
~~~~~~~~~~~~~~~

``startup``, ``reset_write`` and ``status_reset`` hold the register
crossings to the bounds of the interface (sections "Register ring", "Where
requests meet" and "Resets"). A landing in the core shows at no port, so
these runs read the registers unit of the RTL. The core captures a transfer
at the ``clk`` edge where ``config_acknowledge`` rises while
``core_settled`` is high, and ``cfg_threshold`` and
``cfg_singular_either`` give the value it took. The bench reads them only
when ``MVR_CORE_PROBE`` is defined, which ``scripts/run_bench.sh`` and the
lean mutants' builds do, because a flattened netlist has no such names and
sign-off's bench rules forbid reaching inside the design. Built without it,
the three runs fail.

Each bound is timed from the point where the interface sets it: the release
of ``rst_n`` or ``ring_rst_n`` at the port, the ring edge that takes beat 2
of a write, or the one that takes beat 1 of a read, which is where the node
samples the register. The simulator rounds each half period to 1 ps, so the
ring clock runs at 37.038 ns rather than 37.037 ns. Over 7 cycles that is
7 ps, which matters because a write can land within 0.1 ns of its bound, so
the bench takes both periods as they run.

The figures below are the worst that the RTL can give in these runs, worked
out from the handshakes, and the largest that the committed seeds and seeds
100 to 110 gave, in both configurations (all 72 runs passed).

.. list-table::
   :header-rows: 1

   * - Bound
     - Interface
     - RTL in these runs
     - Largest seen
   * - first configuration after ``rst_n``
     - 505.9 ns
     - 7 ring + 7.45 clk, 308.9 ns
     - 296.3 ns
   * - first configuration after ``ring_rst_n``
     - 242.2 ns
     - 5.25 ring + 3 clk, 214.4 ns
     - 214.4 ns
   * - write in traffic
     - 279.3 ns
     - 7 ring + 3 clk, 279.3 ns
     - 279.2 ns
   * - oldest transfer left out of a read
     - under 9 ring
     - under 9 ring - 2 clk, 8.64 ring
     - 8.64 ring
   * - first read of a count after ``ring_rst_n``
     - 0 allowed up to 11 ring
     - snapshot lands at the 11th edge, 10.25 ring
     - 0 read at 10.25 ring, a count at 11.25

A write can just miss a load of the holding register, which then loads 7
ring cycles later, and the core captures on the third ``clk`` edge after
that, so the bound is reached. The status handshake takes 6 ring cycles. A
snapshot is loaded 3 to 4 ``clk`` cycles after the ring edge 3 cycles
before its capture, holds the transfers made up to 2 ``clk`` cycles before
its load, and is read until the next capture, so a read leaves out no
transfer older than 9 ring cycles less 2 ``clk`` cycles. After a ring reset
the core's open request is acknowledged without a capture at the fifth ring
edge, and the first snapshot loaded after the release lands at the
eleventh. The bench releases ``ring_rst_n`` a quarter period before an edge,
so the reset values and that snapshot land 0.75 ring cycles inside their
bounds.

The bound after ``rst_n`` is not reached. The core resets of these runs are
long, so the ring side waits with its request open, the core acknowledges it
without a capture at the fifth ``clk`` edge after the release, and the next
load comes 7 ring cycles later. The last 29 ``clk`` cycles of the bound are
for a transfer that reaches the core just as its wait ends, which no run
arranges.

Each change below, made in a copy of ``rtl/mvr_registers.sv``, failed the
runs named at their own seeds and at each of seeds 100 to 110, and passed
the rest of the three at all of them:

.. list-table::
   :header-rows: 1

   * - Change
     - Fails
     - Errors seen
   * - ring side settled one cycle later (a 3-bit count to 4)
     - ``status_reset``
     - ``the first configuration landed 248.2 ns after the release of
       ring_rst_n, over 242.2 ns``
   * - configuration request raised one ring cycle after the load
     - ``reset_write``, ``status_reset``
     - ``threshold 81c1, SINGULAR_EITHER, written 281.3 ns before, has not
       landed in the core``
   * - status acknowledge falling one ring cycle late
     - ``status_reset``
     - ``register 2 reads 0 11.25 ring cycles after the ring reset`` and
       ``register 3 reads 40 25.25 ring cycles after the ring reset, count
       41 9 ring cycles before the read``
   * - core wait of 64 ``clk`` cycles
     - ``startup``, ``reset_write``
     - ``no configuration landed in the core within 505.9 ns of the release
       of rst_n``

With the windows that these runs had before (20 ring cycles, and the
results alone for the landings), all four copies passed all three runs at
their own seeds. The
two one-cycle changes to the configuration side leave ``startup`` passing,
since they move its landing after ``rst_n`` by a ring cycle at most and the
bound has more than 5 in hand there.

SRAM access check
~~~~~~~~~~~~~~~~~

The specification allows a macro's ``MEN`` only in a cycle with a read or a
write. The wrappers drive ``MEN`` from exactly those pins, so an assertion
there could not fail, and they keep only the single-port macro's check that a
read and a write never meet in one cycle. The check that can fail stands in each
unit that drives macros, beside its other assertions and outside synthesis.
It takes the enables, write pins and addresses at the wrappers and judges
every enabled cycle by what the next stage does with it, or by the port
transfer that a write stores. The needed side comes from the consumers'
registers and the port handshakes, not from the enable logic.

.. list-table::
   :header-rows: 1

   * - Macros
     - A read is needed when
     - A write is needed when
   * - ``win_bank0`` to ``win_bank7``
     - the bank's capture register loads in the next cycle, and in the cycle
       after that the row-group mux takes the bank into the first patch of a
       live row
     - it stores the oldest accepted window row not yet written, in both
       banks of the row's group, at ``4*s + y/4``
   * - ``cur_bank0``, ``cur_bank1``
     - the capture register loads in the next cycle, and the row window takes
       the row within two more cycles and before the next load
     - it stores the oldest accepted row not yet written, in bank ``k mod 2``
       at ``8*((k/2) mod 32) + row``
   * - ``vin_fifo``
     - it reads the oldest vector not yet read, and a context register takes
       the vector in the next cycle
     - it stores the oldest accepted vector not yet written, at the next
       address
   * - ``vout_fifo``
     - it reads the oldest result not yet read, and the output register takes
       the result in the next cycle
     - it stores the oldest second-pass result not yet written, at the next
       address

The order counts restart with every core reset. A read whose consumer a core
reset cleared is counted as cut, and a row or vector that a reset dropped
before it was written is not needed. An assertion fails in the cycle of any
access that is not needed, and the read checks also fail when a needed read
is missing. Once a unit's macros have been idle, and nothing has come in,
for 256 cycles, the unit checks that the enabled cycles over the run equal
the needed accesses plus the cut reads, and prints one line per group. The
last line of a group in a run's log is the run's total::

    SRAM ACCESS window: enabled 47104 needed 47104 (reads 32768, writes 14336), reads cut by a reset 0

The totals of the power runs in sign-off's bench check are below, as enabled
cycles / needed accesses. In ``workload`` each of the 512 blocks takes two
passes of eight rows from four window banks and one current bank, and 14
window rows into two banks and 8 current rows into one, so 92 window and 24
current accesses a block.

.. list-table::
   :header-rows: 1

   * - Run
     - window
     - current
     - ``vin_fifo``
     - ``vout_fifo``
   * - ``workload``
     - 47104 / 47104
     - 12288 / 12288
     - 1024 / 1024
     - 1024 / 1024
   * - ``quarter``
     - 11040 / 11040
     - 2880 / 2880
     - 240 / 240
     - 240 / 240
   * - ``idle``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The other runs balance as well. Only the reset runs cut reads, at 135 MHz
``core_reset`` 232 window, 80 current and 4 reads of each FIFO, ``resets``
24 window, 9 current and 1 ``vin_fifo`` read.

Nothing coming in means no accepted row in the window cache and the current
buffer, and no accepted vector or new result in the sequencer. Each unit
counts a row, vector or result as needed a few cycles before its write (the
window cache while the row waits in its skid buffer), so a tally taken in
between finds one write fewer than needed. Up to release 1.4 the quiet
window counted idle macros alone. At 6.666 ns, with the solver's new stages,
a row arrived in the 256th quiet cycle of ``either_change`` and the window
tally fired (5120 reads, 2240 writes, 1121 rows). The quiet window has waited
for the inputs too since then, and the assertions on single accesses are
unchanged.

Two planted faults are kept as fault entries of the sign-off configuration.
Neither changes a result, and with either of them the bench without this
check passed the twelve runs of that time.

* ``tests/faults/window_read_both_halves.patch`` makes the window cache's
  half-rate fetch equal to the full-rate one, so at four lanes every row's
  banks are read in both cycles of the row and the write slots follow.
  ``workload`` still measured 32.000 cycles per vector. With the check every
  run but ``idle`` fails, ``quarter`` with ``window_read_used: mvr_window_cache:
  banks 11000011 read, banks 00000000 taken into the patch``.
* ``tests/faults/vin_read_every_command.patch`` reads ``vin_fifo`` on
  second-pass commands too. Every run but ``idle`` fails, ``workload`` with
  ``vin_read_captured: mvr_sequencer: vin_fifo read but no context register
  took the vector``.

Sign-off's fault check planted both and passed (2 of 2 caught). Three more
faults were tried by hand: reads of a third row group, window reads in both
cycles of a row with the write slots unchanged, and current-bank reads in both
cycles. They collide with writes, so the wrappers' one-access assertion
caught them in ten runs, but not in ``quarter``, where this check fails too.

The configuration's other four faults hold the clock gate of the threshold
or of the status holding register closed or open. Three must fail
``workload``, and the closed threshold gate must fail ``special_thr`` (seed
5). That fault was judged on ``thr_change`` (seed 10) up to release 1.4, and
``thr_change`` left sign-off's list when the runs of release 1.4 joined it.

Unit benches
------------

``make unit`` builds three unit testbenches at four and eight lanes and runs
each with three seeds, 18 runs in all:

.. list-table::
   :header-rows: 1

   * - Bench
     - What it drives
     - Checked against
   * - back end
     - the accumulator and the solver, with whole passes of lane products
       and with sums alone
     - the model's sums and results, at the latencies of 2 and 11 cycles
       (``B`` = 13)
   * - front end
     - the caches, the interpolator and the lanes
     - the model's products, at ``F`` = 9
   * - control
     - the sequencer, the pass-through bus, the ring node and the registers
       with their crossings, beside a stand-in front and back end
     - the bench's own reference for the pass commands' timing, the refined
       vectors, the pass-through beats and the ring's frames, and a check
       that the configuration holding register never changes while either
       stage of the core's request synchronizer holds a request that the
       core has not acknowledged

The control bench's stand-ins take the latencies ``F`` / ``B`` of 9 / 13
(the design's own), 12 / 20 (the specified maxima) and 10 / 22 (the bench's
default), one per seed. From release 1.5 the back-end and control benches
run ``clk`` at 6.666 ns, and the control bench's ring clock stays at 27 MHz,
which gives the ratio of 5.56. The front-end bench keeps its own 10 ns clock.
All 18 runs pass.

Each control run ends with four core resets of at least 300 ns with a
threshold landed, each released after a ``clk`` edge chosen so that a ring
edge comes 0.5 to 6 ns before the core acknowledges the request that it
finds open, with ``ring_rst_n`` asserted 1 to 4 ns ahead of that ring edge.
A run fails if no ring edge in such a ring reset finds the core holding the
open request, so the holding register check cannot pass without being
exercised.

Mutants
-------

Sign-off draws 30 mutants over all modules, of which 26 must be caught, and 20
in control logic, of which 14 must be caught. We ran the check with
``signoff run signoff/mvr.toml --only mutants -j 4`` before and after the
precision set and the ring reset change; each run took about two minutes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``build/signoff/mvr.mut_base_23009``)
     - After (``build/signoff/mvr.mut_after_23009``)
   * - all modules
     - 25 of 30 (83%)
     - 27 of 30 (90%)
   * - control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)

Mutant 1 was proved equivalent, and 11 and 22 were set aside by sign-off's
rules and redrawn.

A later draw with ``signoff run signoff/mvr.toml -j 2 --only
lock,design,bench,coverage,mutants`` gave the same 27 of 30 and 19 of 20 with
the same four survivors, both before and after the proofs below were added
(about four minutes on two cores each). Sign-off does not read our proofs, so
a survivor stays one in its count until a test catches it.

Mutants 0 and 9 are now caught by the ``special`` run:

* 0, ``divisor[1]`` stuck at 0 in the normalizing shift of the reciprocal.
  Precision block 1 (determinant 743, ``k`` = 9) changes its word.
* 9, bit 19 of ``-sum_yt`` stuck at 0 in the magnitude that sets the
  exponent. Precision block 48, where ``Syt`` = -524,427 alone sets bit 19,
  loses one step of ``e``, its ``q`` wraps and the offset changes.

The four survivors change no port in the functional mode. ``make
equiv-mutants`` proves this for 13 and 21 with the equivalence checker, and
8 and 109 rest on the arguments below:

* 13, ``settle_count[3]`` inverted at the register output. The register
  holds ``s`` and reads ``s ^ 8``, so from reset the count reads 8, 1, 10, 3,
  12, 5, 14, 7, 0, 9, 2, 11, 4, 13, 6, 15, 24, 17, 26, 19, 28, 21, 30, 23, 16,
  25, 18, 27, 20, 29, 22, 31. It reaches 31 in the 32nd cycle, exactly as the
  plain count does, so the status sender leaves its settle state in the same
  cycle. The count is read nowhere else, stops outside the settle state, and
  that state is entered again only through reset, which clears ``s``.
  Proved on ``mvr_registers`` in under a second. The same proof on the whole
  top found no answer in 15 minutes, twice.
* 21, ``GROUP == read_row[1:0]`` stuck at 1 in the address of window bank 3
  (row group 1). The two arms differ only for a read of the row below, that is
  ``read_row[1:0]`` = 0. Then ``read_row + 1`` has no carry into bits 3:2, so
  ``read_row_below[3:2]`` equals ``read_row[3:2]`` and both arms give the same
  address. The arms without a read are equal anyway. No signal changes at
  all. The same holds in groups 2 and 3, but not in group 0. Proved on
  ``mvr_window_cache`` in about a second, and on the whole top register by
  register in 8 s.
* 8, the clock of the sequencer's command gate inverted. With ``test_mode``
  low, the gate's latch is open while ``clk`` is high and its output rises at
  the falling edge, so the command registers load half a cycle before the
  rising edge at which they would load. Their inputs come from registers on
  the rising edge and do not change in between, so they load the same
  values, in the cycle before ``cmd_valid`` rises. Every reader qualifies the
  command fields with ``cmd_valid`` or with a valid delayed from it (the
  current buffer's start delay, ``vector_read``, ``vector_capture``), and all
  of those are low in that cycle. Reset clears both versions alike. Only with
  ``test_mode`` high, when the gate passes the inverted clock every cycle, do
  the registers differ, and sign-off holds that pin low. The mutant shows
  only in timing: the paths into the command registers would have half a
  cycle, and their hold would be checked at the falling edge. On the
  sequencer alone the equivalence checker finds ``cmd_block`` different at the
  sequencer's ports, which is the early load in the cycle before
  ``cmd_valid``. On the whole top it reported a difference at
  ``win_bank0``'s ``A_ADDR[3]`` after 76 frames, but marked its witness
  incomplete, and in its trace the address register of bank 0 is 0 in both
  designs and no named net differs. We take that as no answer.
* 109, ``vout_write`` without its reset. It takes ``final_valid``, which
  reset holds at 0, at the first rising edge after reset is asserted, so it
  can differ only until that edge. A write at that edge lands in
  ``vout_fifo`` entry 0, because the write address and ``vout_count`` are
  held at 0. After release the FIFO counts as empty, and the first result
  writes entry 0 again before anything can read it. On the sequencer alone
  the equivalence checker reports the write at ``vout_fifo``'s ``A_WEN`` in
  reset. It compares macros at their pins and cannot follow the entry being
  written again. A test
  cannot see the mutant either. ``core_reset`` already asserts ``rst_n``
  while a result waits on ``vout`` and checks that the readies and
  ``vout_valid`` drop, which is all that the interface document (section
  Resets) asks of the outputs in reset. ``vout_data`` is not specified in reset, and the mutant
  leaves it unchanged anyway, because ``vout_load`` is reset.

Each proof applies a patch from ``tests/mutants`` to a copy of the RTL and
compares the module that it touches with the original. Both start from their
resets asserted together, registers are free rather than paired, and a
register without a reset may hold any value once the reset has been seen.
The rest of the top is the same in both designs, so a module that equals the
original at its ports leaves the top's ports unchanged. Glitches on clocks and
resets are not looked for. Seen to fail: with ``settle_count[0]`` inverted
instead of bit 3 the count reaches 31 after 16 cycles, and the checker
reports a difference at ``reg_read_data[11]``. With the stuck-at moved to
bank 1 (row group 0) it reports one at ``win_bank1``'s ``A_ADDR[0]``.

Lean mutants and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~

The lean configuration changes the memory wrappers, the widths that follow
from 16 slots and 64 FIFO entries, and every rule that compares a count with
a capacity. ``tests/lean_mutants`` holds 41 faults of exactly that code. The
first line of each patch says that it is a deliberate fault, and the second
says which configuration it changes: ``lean`` (14 mutants, the lean branch of
a wrapper, the lean capacities or a check at the lean widths), ``both`` (24,
a width or capacity rule written for either configuration) or ``parameter``
(3, a unit that does not take ``LEAN`` from the top, which only shows when
the top's parameter alone selects the configuration, as in synthesis).

.. list-table::
   :header-rows: 1

   * - Code
     - Mutants
     - Faults
   * - single-port wrapper
     - 5
     - the 256-word macro, a 5-bit address, address bit 5 tied low, the bit
       mask of the lowest pixel low, the BIST enable high
   * - two-port wrapper
     - 5
     - the 256-word macro, 5-bit addresses, read address bit 5 tied low, the
       port enables swapped, the read port writing zero
   * - configuration package and top
     - 6
     - ``MVR_LEAN`` leaving the default full, 8 slots, 32 entries,
       ``cmd_slot`` a bit narrow, ``LEAN`` not passed to the window cache or
       the sequencer
   * - window cache
     - 6
     - the held count a bit narrow, full at 17, one free at 14, the read slot
       a bit narrow, the row group above the slot in the write address, the
       write slot wrapping at 15
   * - current buffer
     - 7
     - as in the window cache, with the read base taken one bit low, the top
       block bit dropped from the write address, and bank 1 not given ``LEAN``
   * - sequencer
     - 12
     - the fill counts a bit narrow, ``vin_ready`` falling at 65, at 63 or a
       cycle late, the room check at 65 and at 63, the reserved and
       ``vout_fifo`` counts a bit narrow, a FIFO address a bit narrow, the
       second-pass block number a bit narrow, the ``vin_fifo`` write check at
       release 1.6's 8-bit address

``make lean-mutants`` first runs the unmutated lean RTL, which must pass
everything below. Then each mutant is applied to a copy of ``rtl/`` and run
in the four-state simulator, one run at a time, until a run fails:

1. every run of ``tests/bench_runs.txt`` and ``room``, with ``MVR_LEAN``
   defined for design and bench alike (18 runs);
2. ``buffer_ahead``, ``full`` and ``room`` with ``LEAN`` set on a copy of
   ``rtl/mvr.sv`` and ``MVR_LEAN`` defined for the bench alone, so that every
   unit gets the configuration from the top, as the synthesis does;
3. ``tb/unit/memory_tb.sv``, which elaborates both tops by parameter, checks
   the address width of all twelve macros of each, and writes and reads back
   every word of a single-port and a two-port wrapper in each configuration,
   with every bit written both ways.

A run that does not end within 300 s counts as a hang. A patch that does not
apply, a failed build or an unreadable case file gives the verdict
``error``. The target prints the mutant, its verdict, the first failing run
and its first error line, and fails unless every mutant is caught or proved
equivalent. The whole target takes one and a half to two and a half minutes
on four cores. The memory bench also passes in Verilator.

All 41 are dealt with: 39 caught and 2 proved equivalent. ``workload``
catches 26 of them, most by the SRAM access assertions (a write address that
is not the oldest row's) or by a wrong result. ``full``, ``room`` and
``buffer_ahead`` catch the capacity faults by their exact counts, for example
``room`` with the room check at 65: ``130 vectors, 82 windows and 82 blocks
taken behind vout_ready, expected 129, 81 and 81``. Six mutants survived the
lean bench alone and got a test or a proof:

.. list-table::
   :header-rows: 1

   * - Mutants
     - Why the bench cannot see them
     - Answer
   * - ``sp_macro_256``, ``cb_bank_default``
     - The 256-word macro with the 6-bit address zero-extended behaves
       exactly as the 64-word one.
     - The memory bench (``lean window bank 0 address has 8 bits, expected
       6``).
   * - ``top_cache_default``, ``top_sequencer_default``
     - ``MVR_LEAN`` turns every unit's default to lean, so a unit that the
       top does not pass ``LEAN`` to is lean all the same.
     - The parameter runs (``buffer_ahead``: ``37 windows and 16 blocks
       taken without vectors``, ``full``: ``80 vectors taken with no
       windows, expected 64``), and the memory bench.
   * - ``wc_one_free_early``, ``cb_one_free_early``
     - The ``ONE_FREE`` term of ``slots_full_next`` needs the first row of a
       window or block accepted in the cycle, while the ready only takes the
       term when the next row is the first, so it never reaches a port. The
       term is redundant in both configurations, as it was at 63 in 1.6.
     - ``make lean-mutant-proof`` proves each mutated buffer equal to the RTL
       at its ports from reset, at four lanes in the lean configuration.

With release 1.6's bench, whose ``buffer_ahead`` and ``full`` runs expect
the full capacities and were left out, and without the memory bench and the
parameter runs' capacity checks, 13 mutants survived, among them every FIFO
and room limit and the package's capacities.
Seen to fail: a patch that only changes a comment of ``mvr_config.sv``
survived and the target failed with ``a lean mutant was not caught``, a run
list with an unknown run failed the unmutated runs, and the proof of
``wc_all_held_late`` failed on the difference.

Sign-off measures the lean level with ``signoff/mvr_lean.toml``, which reads
``design_lean.json``: the design description with ``MVR_LEAN`` defined for
the RTL and the bench, and the lean macros. It includes the locked lean
limits, the modes, ports and crossings of ``signoff/mvr.common.toml`` and the
six faults of ``signoff/mvr.faults.toml``, each of which fails its run in the
lean configuration as well (``--only faults``, 6 of 6 in 171 s). Each
configuration lists its own macros. ``make signoff-bench-lean`` runs the
same checks as ``make signoff-bench``.

The draw moved with the lean RTL, and in both configurations it now holds
the ring reset synchronizer bypassed (``test_mode`` stuck at 1 in
``u_ring_reset``). Only ``ring_reset`` and ``resets`` send a frame while the
synchronizer still holds the node, and neither is among the twelve runs, so
the full configuration's control score fell from release 1.6's 19 of 20 to
18 of 20. The lean description takes ``ring_reset`` in place of ``either``,
which catches it, and the other figures stay as they were. The full
description keeps release 1.6's runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full (``mvr``)
     - Lean (``mvr_lean``)
   * - lines
     - 99.2% (1140 of 1149)
     - 99.2% (1140 of 1149)
   * - branches
     - 97.6% (412 of 422)
     - 97.6% (412 of 422)
   * - mutants, all modules
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 18 of 20
     - 19 of 20
   * - time on four cores
     - 3 min 55 s
     - 3 min 32 s

Toggles are not given, because sign-off holds only emitted Verilog to them.
The nine lines and ten branches left uncovered are the same in both
configurations, and none of them is in code that the lean configuration
changed. The lean draw's other survivors are the four described above,
numbered 7, 12, 22 and 107 in this draw: the command gate's inverted clock,
``settle_count[3]``, the window group stuck at 1 (proved again at the lean
widths by ``make lean-mutant-proof``) and ``vout_write`` without its reset.

Scan shift check
----------------

``scripts/scan_shift_sim NETLIST`` (``make scan-sim``, with
``SCAN_NETLIST``) traces each chain in the netlist from ``scan_in[i]``
through the scan flops' ``SCD`` and ``Q`` pins, passing buffers and
inverter pairs, to ``scan_out[i]``. It fails if a chain branches, loops,
inverts or misses a scan flop. A spare flop, whose clock pin is on a tie
cell, stands outside the chains and is left out of the count, and the check
says how many there are; a spare whose clock is moved to a real clock net
without joining a chain fails it (tried on a copy of a 1.3 trial netlist:
4,028 of 4,029). It then runs ``tb/scan_shift_tb.sv`` with the
lengths as plusargs: ``test_mode`` and ``scan_en`` high, both resets
released, both clocks at 40 ns, ``scan_in`` changed 10 ns after the edge and
``scan_out`` read 10 ns before the next. Every chain shifts 256 random bits
from a start where every flop is unknown, and bit ``n`` must leave chain
``i`` exactly ``length[i] + n`` cycles after it entered. A wrong or unknown
bit fails.

We use the four-state simulator with the kit's cell models without timing,
because an unknown must show as such. Verilator with cells from Liberty
starts every flop at a random value, so a flop that never loads its scan
input would still put out zeros and ones, and some of them would match. In
zero delay a flop behind a clock gate or a clock buffer takes its clock
events later than its neighbour. To be sure that this does not shorten a
chain, we put four buffers into the clock of every other ``ring_clk`` flop in
a copy of the placed netlist, and the check still passed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain lengths (0 to 7)
     - Result
   * - placed (``build/place/4_place.v``)
     - 561 562 561 562 561 562 561 98
     - pass, 4028 flops, 1 s of simulation, 3 s in all
   * - routed (``build/route/final.v``)
     - 561 562 561 562 561 562 561 98
     - pass, 4028 flops, 1 s of simulation, 3 s in all

Seen to fail: with chain 0 given as 560 flops long, 123 of its 256 bits came
out wrong, and a copy of the placed netlist with the scan enable of
``u_registers.status_hold[3]`` tied low gave 256 unknown bits on chain 0.

Reset unknown check
-------------------

``scripts/reset_xcheck`` (``make reset-xcheck``) runs
``tb/reset_xcheck_tb.sv`` on the RTL, and on a netlist as well when
``XCHECK_NETLIST`` names one. Every input is driven from time 0 and every
register and memory starts unknown. Both resets are asserted together
two cycles later, ``rst_n`` for 4 ``clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles. From 1 ns after the assertion on, ``win_ready``,
``cur_ready``, ``vin_ready``, ``vout_valid`` and ``pt_out_valid`` must be
known at every falling ``clk`` edge and ``ring_out_valid`` at every falling
``ring_clk`` edge. After the release a threshold is written and two blocks
are sent, which must come out as two results, and the pass-through bus
carries random beats. The design's assertions are switched off until the
reset reaches them.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL
     - pass, under 1 s
   * - synthesized netlist (``build/synth/mvr.v``)
     - pass, under 1 s
   * - placed and routed netlists
     - pass, about 1 s each

Seen to fail: a copy of the synthesized netlist in which bit 0 of
``vout_count`` had lost its reset left ``vout_valid`` unknown in every cycle
after the reset (768 errors).

Release 1.1
-----------

Release 1.1 brought the model, the top-level bench, the control unit bench
and the case generator to the 1.1 rule, first as the ECO's patches and from
1.2 on in the sources themselves. The generator still selects the 1.0 sets' blocks by
the 1.0 rule, so all 31 input files of those sets come out byte for byte the
same, and only their expected words change: each set holds at least one
block that now falls back to its first pass (texture 21, still 40, special
60, special_thr 60 and 61, precision 56, thr_change 20 and, at its other
threshold, 0). The ``special_thr`` run also loads a new set, ``fallback``, at
threshold 8919, 128 blocks in all:

.. list-table::
   :header-rows: 1

   * - Blocks
     - What they reach
   * - 0 to 7
     - fallback with the first offset at (8, 8), (-8, -8), (8, -8), (-8, 8),
       and one axis alone at a limit
   * - 8 to 21
     - fallback with ``ref_x`` and ``ref_y`` at, beyond and just inside their
       saturation, and mv at (32767, 32767) and (-32768, -32768)
   * - 22, 23
     - second-pass ``det`` equal to the threshold with the first pass solved:
       fallback
   * - 24, 25
     - ``det`` one above the threshold in both passes: solved
   * - 26 to 47
     - other fallbacks
   * - 48 to 51
     - fallback with the first offset inside -8..8 on both axes, one block
       per quadrant: (7, 6), (-7, -6), (6, -7), (-6, 7)
   * - 52 to 63
     - textured blocks that solve in both passes

For example, block 22 (mv (214, -83), first offset (-8, 8), ``det1`` 43963,
``det2`` 8919 at threshold 8919) gave ``875a06b0`` in 1.0 and gives
``075c06a8`` in 1.1. The patched sequencer adds three assertions: a second
result reads a context entry that its first pass wrote since the last core
reset, the warp that it passes on lies in -8..8, and a first pass that was
singular left a warp of 0.

Sign-off's mutant draw placed no mutant on the changed lines, so
``tests/result_mutants`` holds seven one-line mutants of them (the 1.0
``singular`` bit, the offset without its fallback, the warp's top bits
alone, swapped axes, an inverted bit and two more); ``make result-mutants``
passes only if each fails a run on a result or a sequencer assertion, and
all seven do. Two of them (the x offset without fallback, and the y fallback
taken only after a singular first pass) show only at a threshold above 0,
and in release 1.1 two were caught by one run alone (``special_thr``), so
the margin there is thin. From release 1.5 the seven patches are made
against the result assembly of release 1.4, whose lines also carry the
``SINGULAR_EITHER`` fallback, and each mutant runs every bench run of
``tests/bench_runs.txt`` (20 from release 1.7). All seven are caught.

In release 1.1's commit, the patched bench was also run on the 1.0 RTL, where
11 of the 12 runs failed on a result mismatch (``idle`` has no traffic), each
first at a block that falls back. That check left main with the ECO. The patched model tests (50) take each
row of the rule with fixed solver results and with real blocks.

Weaknesses of the 1.1 bench: every fallback block has at least one axis of
its first offset at 8 or -8, and the new ones come from one synthetic pattern;
no top-level block has a second-pass ``det`` of 1 at threshold 0, and none
runs at threshold 65535 (whether the control unit bench's thresholds reach
it was not checked);
blocks 24 and 25 sit one above the threshold in both passes, not in the second
alone; and the bench counts ``SINGULAR`` against the design's own singular
bits, not against the expected words.

Fallback blocks 48 to 51 now keep a first offset with both axes inside
-8..8, from a steeper ramp whose window is raised by a few levels only, and
precision block 57 has a second-pass ``det`` of 1 at threshold 0. The bench's
runs land only the thresholds of their case sets (0, 1571, 8919 and 33217) in
the register, and none of these sets can move to 65535 without losing what it
is for. The special threshold must sit among
the low-contrast determinants of the special set, whose run shares it with the
fallback set, and the alternative threshold of ``thr_change`` is the
determinant of one of its own blocks, chosen with the rest of the set around
it, and is the value that the ``core_reset``, ``ring_reset`` and
``thr_change`` runs write. Threshold 65535 therefore has a set of its own,
``thr_max``, run apart from the others (section Threshold 65535).

Release 1.4
-----------

Release 1.4 adds ``REVISION`` and ``CONTROL.SINGULAR_EITHER`` (specification,
section "Result control"). It was released as patches on the 1.3 sources
and checked on a patched copy. From release 1.5 (commit eaf42af) its RTL and
bench are part of ``rtl/`` and ``tb/``, and ``tb/mvr_tb.sv`` equals the
locked 1.4 bench. The sequencer carries the assertion ``fallback_one_value``,
and the bench adds the ``either`` set and the runs ``registers`` to
``either_resets`` (section Bench runs). The model tests (68), the unit
benches and all 20 bench runs pass on main.

The control logic has targeted checks of its own, which CI runs:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result
   * - ``make control-mutants``
     - the 15 mutants of ``tests/control_mutants``, each applied to a copy
       of ``rtl/`` and run on every bench run (20 from release 1.7); each must fail a run on a
       result, a register read or an RTL assertion, and a patch that does
       not apply, a failed build or a missing case file fails the target
     - on the 1.4 copy, 14 of 15 caught (7 by ``fallback_one_value``
       first) and one equivalent; on main, see the release 1.5 run record
   * - ``make control-proof``
     - the tasks ``second_needs_config`` and ``copy_after_capture`` of
       ``tests/formal/core_copy.sby`` on ``rtl/``
     - both PASS
   * - ``make control-proof-faults``
     - the same proofs on two planted faults, a block started without
       ``cfg_valid`` and a capture that skips the core copy, each of which
       must end in a counterexample
     - both FAIL, as they must

The one mutant that survives, the core copy without its reset, changes no
port. A second result only comes with ``cfg_valid`` set, and once it is set
the copy equals the reset one. The two proofs show exactly that, and the
mutant's verdict ``equivalent`` is given only after both have passed. The
first planted fault gives its first second result some 115 ``clk`` cycles
after the reset, too deep for the proof engine within its time-out, so that
fault runs a bounded search under plain traffic instead (at release 1.4 it
found the counterexample at step 235).

Some checks compared 1.4 with the 1.3 sources or database, or checked the
1.4 layout built on it. They left main with ``eco/1.4`` and the rehearsal,
and are rebuilt from the release commits:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result at release
     - Commit
   * - ``make r14-bench-on-1.3``
     - the five 1.4 runs on the 1.3 RTL, each of which must fail on a
       result or a register read
     - all 5 fail, each first on a register read
     - 2930f6a
   * - ``make r14-equiv``
     - the 1.4 synthesis against the 1.4 RTL
     - equivalent
     - 2930f6a
   * - ``make r14-equiv-layout``
     - the netlist of the 1.4 layout against the 1.4 synthesis, register by
       register with ``scan_en`` at 0
     - equivalent
     - 2930f6a
   * - ``make r14-paths``
     - the worst paths into the added and changed registers, on sign-off's
       parasitics
     - functional setup +0.578 ns into the result registers
     - 2930f6a
   * - ``make r14-spare-faults``
     - the spare report on faulty copies of the 1.4 change list
     - each caught
     - 2930f6a
   * - ``make r14-eco-faults``
     - the metal-only stage on four change lists on the 1.3 routed
       database, each of which must stop it with its own message
     - each list stops on its message, about 7 s
     - 2930f6a
   * - ``make rehearsal``
     - the 1.3 metal-only rehearsal, four cells swapped for spares, with its
       own sign-off and the scan shift, reset and strict antenna checks
     - PASS (release 1.3 run record)
     - c5c482e

Metal-only stage
~~~~~~~~~~~~~~~~

The stage of a metal-only fix stays on main with its fault lists. ``make
eco-faults`` runs the twelve change lists of ``tests/eco_faults`` on the
release's routed database (ECO document, section "Release 1.4", The stage).
Every list looks its spares and nets up at run time, so no list names a
cell or net of one layout. Ten must stop the stage, each on the check that
it names, and two, ``gate_test_enable_good`` and ``tie_and_new_net``, must
route clean. A list is judged by the message that stopped the stage, which
the stage writes to ``reports/eco_stop.txt``, and not by any line of its
log, so a list that stops on another check or cannot run fails.

The stage's checks cover:

.. list-table::
   :header-rows: 1

   * - Check
     - Covers
     - Lists that stop on it
   * - drivers and fanout in ``connect_pin``
     - the net being joined, with an input port counted as a driver and an
       output port as a load
     - ``fanout_ninth_load``, ``port_second_driver``, ``port_ninth_load``
   * - moved pins
     - every net on either side of a pin that the list moved, by any
       command: at most one driver, a driver if it has loads, at most eight
       loads, and still present
     - ``fanout_direct_connect``, ``undriven_loads``
   * - new nets
     - every net that the routed database did not have, ``new_net``'s
       included: exactly one driver and at least one load
     - ``new_net_unloaded``
   * - clock root
     - every flop used by ``use_flop`` against its two chain neighbours
     - ``clock_of_other_chain``
   * - test enable
     - every clock gate that drives a net, spare or not
     - ``gate_test_enable_tied``, ``gate_test_enable_inverted``,
       ``gate_test_enable_design``

Each list that came with a check routed clean on the stage as it was before
that check. ``make signoff`` runs the lists, and also ``make
pin-order-check`` (section "Pin sequence and clock arrival").

Release 1.5
-----------

Release 1.5 runs the 1.4 function at 150 MHz (specification, section "Timing
at 150 MHz"). The bench takes the period of 6.666 ns from the design
description. The solver's system, offset and seed registers now load two
cycles after the registers that feed them, and the functional constraints
give those paths two cycles. Four assertions in the solver and the
reciprocal check this in every RTL run:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checks
   * - ``a_system_two_cycles``
     - the sums loaded two cycles before the system registers, and not in
       between
   * - ``a_offset_two_cycles``
     - the offset registers' sources, the system registers and the
       reciprocal, did not load in the cycle between
   * - ``a_seed_two_cycles``
     - the normalized mantissa loaded two cycles before the seed registers,
       and not in between
   * - ``a_sums_spaced``
     - sums come at least seven cycles apart, since the offset stage reads
       the system registers seven cycles after they load

The back-end latency ``B`` is now 13 and the front end's ``F`` 9, and the
loop from the last product of a first pass to the first product of its
second pass stays at 33 cycles, which the top asserts
(``refinement_loop``). The unit benches run at these latencies (section
Unit benches). The SRAM access tallies wait for their inputs to go quiet as
well as the macros (section SRAM access check).

Pin sequence and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 lays the block out in a smaller die, so its pins move but must
keep the order that the neighbours were built for. ``make pin-order-check``
runs ``scripts/pin_sequence.py`` on the final DEF against
``doc/pin_order_1.5.rst``, the pin order of release 1.5 kept as released.
The script expands the reference's bus runs into single pins and compares
the signal pins along each edge, west to east on the north and south edges
and south to north on the west and east edges, with their coordinates
ignored. It prints each edge's signal pin count and either "same sequence"
or the first position that differs. Supply pins are counted apart: there
must be five VDD and five VSS pins, all on the north and south edges. A
difference, a missing file or a table line that does not parse fails the
check. On the 1.5 DEF every edge has the same sequence (230 signal pins on
the north edge, 273 on the east, 74 on the south and 273 on the west). ``make
pin-order-fault`` runs the check on ``tests/pin_sequence/swapped_clk_rst_n.rst``,
the reference with ``clk`` and ``rst_n`` swapped, and passes only if the
check stops at position 39 of the south edge.

``make clock-insertion`` reads the final database with sign-off's slow-corner
SPEF and the functional constraints, and reports the arrival of each clock
from its port at the register and SRAM clock pins. Each arrival is taken
midway between early and late, as sign-off takes it, so the register mean is
the clock arrival that sign-off quotes. The skew is the spread of the
register arrivals. A missing database or SPEF fails the target. On the 1.5
build:

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk``
     - registers
     - 3,934
     - 2.791
     - 3.094
     - 3.239
     - 0.448
   * - ``clk``
     - SRAMs
     - 14
     - 1.020
     - 1.603
     - 1.869
     -
   * - ``ring_clk``
     - registers
     - 100
     - 1.115
     - 1.119
     - 1.137
     - 0.022

The register means are sign-off's 3.094 and 1.119 ns. The latest register
is 0.145 ns (``clk``) and 0.018 ns (``ring_clk``) later than the mean.

The report also gives each SRAM clock pin's lead over its clock's register
mean and stops when one is under the clock tree's 1.2 ns lead, since the
tree sets the lead on estimated wires. On a 1.6 trial layout the leads were
1.283 to 1.743 ns; with the lead raised to 1.7 ns in a copy of the settings
the report stopped and named nine pins.

Release 1.6 checks
~~~~~~~~~~~~~~~~~~

Release 1.6 keeps the RTL, bench and function of 1.5, so every RTL check
stands as in 1.5. The layout checks change with the outline:

* ``scripts/check_floorplan.py`` checks the die's area against its bound of
  2,856,000 um2 and its aspect within 1% of 1.5:1, and takes its
  utilization bands (61 to 64% placed, 63 to 67% routed) and the strips'
  shift from the layout settings. On the 1.5 routed DEF it fails twice, on
  the utilization (55.5%) and on the die area (3,360,975 um2).
* ``make pin-order-check`` holds the 1.6 pins to 1.5's sequence (above).
* ``make eco-faults`` runs the twelve change lists on the 1.6 routed
  database, which has other spares in other places than 1.5's; every list
  gave its expected verdict on a 1.6 trial database.
* ``scripts/congestion_map.py`` (``make congestion-map``) is a report. It
  stops when it cannot read every entry of the router's congestion report.

Comparison with release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lean configuration's RTL must leave the full configuration as released.
The only change that synthesis sees is the generate block ``memory`` in both
memory wrappers, which puts each macro one scope deeper
(``u_window_cache.win_bank0.memory.macro`` where 1.6 has
``u_window_cache.win_bank0.macro``). From release 1.7 the layout's base is
synthesized from the sources with the registers unit taken back to 1.6
(``eco/1.7/base.patch``), and three targets hold that base to release 1.6:

* ``make release-netlist`` extracts the RTL, constraints and synthesis script
  of the release commit (2aa14c7), synthesizes them again, and compares the
  two netlists line by line with ``scripts/netlist_compare.py`` after taking
  ``.memory`` out of the new netlist's instance names. The twelve macro lines
  are the only ones renamed and no line differs. It then proves the two
  netlists equal register by register, the twelve macros compared at their
  pins.
* ``make release-netlist-checksum`` compares the renamed netlist's SHA-256
  with the release netlist's. CI runs it, since a checkout may lack the
  history that the first target reads.
* ``make release-def`` does the same with the final DEF, against the release
  DEF's SHA-256 (``30c99609...``). The rename touches 6,582 lines of the DEF
  (components, nets and their pins), and the renamed DEF carries the release
  checksum, so placement, clock tree and routing are those of 1.6. The GDS
  of the same build has the release GDS's geometry on every layer (an XOR
  of each layer in KLayout left nothing). Its checksum differs, since the
  instance names are written into it.

Each was seen to fail once. ``scripts/netlist_compare.py`` reported one
differing line for a netlist in which one ``sg13g2_nand2_1`` had become a
``sg13g2_nand2_2``, and failed a rename that matched nothing. The
equivalence run on that netlist with a NAND turned into a NOR ended with no
proof (exit 2), which the target takes as a failure. The two checksum
targets failed on a netlist with one changed cell and on a DEF with one
added space.

Release 1.7 checks
~~~~~~~~~~~~~~~~~~

Release 1.7 changes the release 1.6 layout by metal alone. Besides sign-off,
whose ``frozen`` check and goals hold base layers, pins, pin order,
outline, ports and the grid's top layers to the 1.6 DEF with no cell added,
removed or resized:

* ``make release-equiv`` renames the two used spare flops to their
  registers by the stage's map and proves the layout's netlist equal to the
  synthesis of the sources, register by register with ``scan_en`` at 0.
  With ``make equiv`` this ties the layout to the mended RTL.
* The metal-only stage's own checks pass on the change list (one driver and
  at most eight loads on every touched net, the new flops' clock roots
  equal to their chain neighbours', every clock gate's test enable on
  ``test_mode``), and ``scripts/layer_changes.py`` finds only Metal2 to
  Metal5 and Via1 to Via4 changed.
* The spare report with ``--changes eco/1.7/changes.tcl`` checks the used
  spares, and the scan shift check runs on the 1.7 netlist, whose chain 7
  holds 102 flops.
* The three bench runs and the control unit bench's check on the holding
  register (section "Top-level bench" and the unit benches) fail on the 1.6
  RTL and pass on 1.7's in both configurations. The base patch, applied
  with ``-F0``, stops the build if the registers unit moves away from the
  text that it reverts.

Lean configuration
------------------

The lean configuration is the same RTL with the define ``MVR_LEAN``, which
turns the default of the top's ``LEAN`` parameter for the design and for the
benches alike. The top-level and unit benches state the capacities themselves
from that define, rather than reading them from the RTL's package, so a wrong
capacity in the design fails a run, and a fault in the package's default
cannot carry the bench along with it.

.. list-table::
   :header-rows: 1

   * - Capacity (bench name)
     - Full
     - Lean
   * - windows and current blocks held (``WINDOW_SLOTS``, ``BLOCK_SLOTS``)
     - 64
     - 16
   * - vectors in ``vin_fifo`` (``VECTOR_ENTRIES``)
     - 256
     - 64
   * - results in ``vout_fifo`` (``RESULT_ENTRIES``)
     - 256
     - 64

In ``tb/mvr_tb.sv`` these figures replace the literals of two runs.
``buffer_ahead`` sends three buffers' worth of blocks and expects a full
buffer of windows and current blocks to be taken before any vector. ``full``
sends ``VECTOR_ENTRIES + WINDOW_SLOTS`` blocks, expects ``VECTOR_ENTRIES``
vectors to be taken with no windows, and then waits ``RESULT_ENTRIES + 14``
frames behind ``vout_ready``. In the front-end unit bench they set the widths
of ``cmd_slot`` and ``cmd_block`` and the slot limit that must be reached but
never passed, and in the control unit bench the room check, the vector
queue's limit, the blocks held behind ``vout_ready`` (``RESULT_ENTRIES + 1``)
and the slot numbers. The case sets hold 64 blocks in both configurations,
and the workload still measures from result 64.

For the full configuration nothing else changed. We ran all 17 bench runs
and the 18 unit runs before and after the change, and their logs are the
same but for the source line of ``$finish`` and the wall times: the same
results, status reads, access totals and figures (``workload`` 32.000
cycles per vector in 17261 cycles).

The room run
~~~~~~~~~~~~

``room`` (seed 20, texture set) holds ``vout_ready`` low with every input at
full rate until the block stops. The room check lets one block start for
each ``vout_fifo`` entry and one more for the output register, so the bench
expects exactly ``RESULT_ENTRIES + 1`` blocks started. It sees them as that
many vectors beyond a full ``vin_fifo``, that many windows and current blocks
beyond full slots, no row of a further window or block, and a result waiting
on ``vout``. The core is then reset with every buffer full, the fill is
repeated to show that the whole room came back, and the results drain with
``vout_ready`` high 70% of the time, each checked against the model.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Blocks started
     - Vectors, windows, blocks taken
     - Results, cycles
   * - full
     - 257
     - 513, 321, 321
     - 521, 27062
   * - lean
     - 65
     - 129, 81, 81
     - 137, 8626

``full`` cannot see a room check that stops one block early, because its
blocks run out first. ``room`` can (below). The run stays out of
``tests/bench_runs.txt``, so the full configuration's ``make bench`` and
sign-off's list are as released, and runs in ``make bench-room`` and ``make
bench-lean``.

Lean runs
~~~~~~~~~

Every lean target runs in CI beside the full ones. Together they took about
9 minutes on three cores, most of it in the simulator's builds.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
   * - ``make bench-lean``
     - the 17 runs of ``tests/bench_runs.txt`` and ``room``, lean
     - 18 pass, ``workload`` 32.000 cycles per vector in 17261 cycles
   * - ``make bench-lean-lanes8``
     - ``workload`` and ``core_reset`` (seed 8) at eight lanes, lean
     - both pass, 32.000 cycles per vector in 17244 cycles
   * - ``make bench-lean-thr-max``
     - ``special_thr`` (seed 13) and ``thr_change`` (seed 14) on ``thr_max``,
       lean
     - both pass, 4970 and 11116 cycles
   * - ``make bench-room``
     - ``room`` in the full configuration
     - pass
   * - ``make unit-lean``
     - the three unit benches at four and eight lanes, three seeds each, lean
     - 18 pass, slots peak at 16, 65 blocks held and 64 vectors waiting
   * - ``make reset-xcheck-lean``
     - the reset unknown check on the lean RTL
     - pass
   * - ``make bench-lean-netlist``
     - the design description's twelve runs on the lean synthesized netlist
       (``make CONFIG=lean synth``), in the four-state simulator with the
       kit's cell and macro models and without timing, with the flops
       starting unknown, at 1 and at three random states
     - 60 pass, ``workload`` 32.000 cycles per vector, about 20 s of runs
       a start

The other six runs of ``make bench-lean`` passed once on the lean netlist as
well, from unknown flops (14 s). ``scripts/run_bench.sh`` builds the lean bench with ``MVR_BENCH_LEAN=1``,
``scripts/run_unit_benches.sh`` the unit benches with ``MVR_UNIT_LEAN=1``, and
``scripts/run_bench_netlist.sh`` runs the bench on a netlist, lean with
``MVR_BENCH_LEAN=1``. The macro models of both configurations are always
read, as they are by the reset and scan shift checks. The loop from the last
product of a first pass to the first product of its second pass is asserted
at 33 cycles in the top (``refinement_loop``) in every RTL run of either
configuration.

The review's cases are covered by these runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Full
     - Lean
   * - a slot reused while its previous window's second pass still reads
     - ``buffer_ahead``: 64 windows and blocks ahead, then 192 blocks;
       front-end unit bench
     - ``buffer_ahead``: 16 ahead, then 48 blocks; front-end unit bench
   * - the room check, and ``vout_ready`` low with every result place taken
     - ``full`` (256 vectors, then results behind ``vout_ready``), ``room``
       (257 blocks exactly); control unit bench (257 held)
     - ``full`` (64 vectors), ``room`` (65 blocks exactly); control unit
       bench (65 held)
   * - throughput with the bench's traffic, and the 33-cycle loop
     - ``workload``, 32.000 cycles per vector at four and eight lanes;
       ``refinement_loop``
     - the same, with 16 windows ahead
   * - a core reset in mid-traffic with the buffers full
     - ``room`` (257 results waiting, ``vin_fifo`` and every slot full);
       ``core_reset``, ``either_resets``, ``resets``
     - ``room`` (65 results waiting); the same three runs

Seen to fail, each in a copy of the RTL or with a wrong build:

* The bench built without ``MVR_LEAN`` on the lean netlist failed
  ``full`` with ``64 vectors taken with no windows, expected 256`` and
  ``buffer_ahead`` with ``the block took 16 windows and 16 blocks, not 64
  and 64``.
* A room check that stops one block early (``reserved_count != FIFO_FULL -
  1``) passed ``full`` in both configurations and failed ``room`` in both,
  lean with ``before the reset: 128 vectors, 80 windows and 80 blocks taken
  behind vout_ready, expected 129, 81 and 81``. The lean control unit bench
  failed all six runs with ``64 blocks held back, expected 65``.
* A window cache that takes row 0 of a new window into its hold register
  with every slot held failed the lean ``room`` (132 windows taken, expected
  81), ``buffer_ahead`` (37 windows taken without vectors) and ``full`` (a
  result). The check for a window or block begun with every slot held was
  seen to fail only in a copy of the bench that expected row 1.
* A window slot released at the end of the first pass instead of the second
  (``!read_second`` in ``read_release``) failed the lean ``buffer_ahead``
  with ``result 0 (entry 0) is 1ff9c010, expected 1ff94010``, and
  ``workload`` and ``room`` at result 36.
* ``refinement_loop`` at 34 cycles failed the lean ``workload`` at the first
  block's second pass.
* ``scripts/reset_xcheck --lean`` without the lean macro models failed, so
  the check does build the lean memories.

Known weaknesses
----------------

* At eight lanes only ``workload`` and ``core_reset`` run in CI, and
  sign-off's bench, coverage and mutants see four lanes alone.
* Survivors 8 and 109 rest on the arguments in the section on mutants. No
  proof or test covers them.
* Outside ``status_reset``, a status read is accepted against any count of
  its window and may be torn between two snapshots, so a late or early
  snapshot of a few cycles passes.
* Blocks near a threshold write may take either value. Only the three runs of
  section "Crossing bounds" time the landing itself, and they read it inside
  the RTL, so no netlist run does.
* No run brings a transfer to the core just as its wait ends, where the
  bound after a release of ``rst_n`` is reached, so a fault that breaks that
  bound only there would pass (section "Crossing bounds").
* The bench times no write whose beat 2 comes within 34 ``clk`` cycles of
  the release of ``rst_n``, so no run checks when a write made during the
  core's wait lands. The interface bounds it by the write bound or the first
  configuration, whichever is later.
* After a core reset the bench accepts either count in ``VECTORS`` and
  ``SINGULAR``, although the interface states that ``rst_n`` clears them.
* In ``reset_write`` a ``CONTROL`` write during a core reset lands before
  any result is assembled even on the 1.6 RTL, so only its ``THRESHOLD``
  rounds catch the stale transfer at the ports. ``startup`` writes the
  ``either`` set's threshold, 8919, since no case set has results for a
  higher threshold with ``SINGULAR_EITHER`` set.
* The core side's wait after a reset is the status sender's settle state,
  so a fault that shortens that state shortens both waits. A copy with the
  wait cut to 2 cycles fails ``startup`` and ``reset_write`` on their first
  result, as the 1.6 RTL does, and passes ``core_reset``; that copy was
  run once by hand and is not among the targeted mutants.
* The precision blocks are noise found by search. Each is sensitive to the
  one dropped bit that it was chosen for, and other faults in the solver rest
  on the remaining sets.
* Nothing runs the RTL with ``test_mode`` high, so a fault that shows only
  in test mode, such as survivor 8, is seen only as a broken chain in the
  scan shift of a netlist.
* The scan shift check covers shift alone, in phase on both clocks and
  without timing. Capture and the transition from capture to shift are not
  simulated.
* The reset check sees only unknowns that last. A valid register without a
  reset whose input is driven clears itself within a cycle or two and is not
  seen there (the pass-through valids were tried). The bench's own reset
  checks cover the values.
* The SRAM access check runs only in RTL simulation. The power runs simulate
  the netlist with the same stimulus and do not check it again.
* A window or current bank read is judged by the read side's own stage
  registers, which come from the same read state as the enables. A fault in
  that shared state moves both sides and is seen only if a result changes.
  Bank read addresses are not compared either.
* Threshold 65535 is written only by ``make bench-thr-max``. Sign-off builds
  the bench against ``tests/cases`` and runs design.json's twelve runs, so
  its coverage and mutants never see that threshold, and no reset run writes
  it. Sign-off's bench would take it only through a run in ``tb/mvr_tb.sv``
  that loads ``thr_max`` by name, and the bench is locked.
* The threshold and status gates' assertions look at the gated clocks'
  rising edges in RTL simulation alone. The netlist's gates are judged by
  the equivalence proof and sign-off's clock-gating checks.
* The access totals print only after 256 quiet cycles. Every run ends with
  a longer drain and status reads, but a shorter run would show an earlier
  total.
* Sign-off's coverage, mutants and faults see only the design description's
  twelve runs. ``gaps``, ``core_reset``, ``ring_reset``, ``thr_change`` and
  ``resets`` run in ``make bench`` and the targeted mutants alone.
* The benches learn the configuration from ``MVR_LEAN`` alone. A lean
  sign-off must give the define to the bench as well as to the RTL; without
  it the bench judges the lean design by the full capacities and fails
  ``full`` and ``buffer_ahead``.
* ``room`` is not among the design description's twelve runs, so sign-off's
  coverage and mutants of either configuration never see it, and nothing
  but ``full`` holds ``vout_ready`` low with every result place taken there.
* A window slot released at the second pass's first fetch instead of its
  last passes ``buffer_ahead``, ``workload`` and ``room`` in the lean
  configuration. Design review row L2 traces why no write can then overtake
  a read (a write never issues in a fetch cycle of its row group, so the
  write stream falls in behind the reads), so only the cycle at which the
  ready rises moves. The front-end unit bench, which counts a slot free only
  at the last fetch, fails it in all six lean runs. The trace is an
  argument, not a proof.
* The lean netlist runs are on the synthesized netlist, without timing.
  No lean layout exists yet, so the scan shift check and the placed and
  routed netlists are untried in the lean configuration.
* The metal-only stage checks connections, not function. Timing, slew and
  load capacitance of a change are left to the fix's sign-off, and the
  fanout limit counts pins only. A cell whose loads all move away is left
  driving nothing and passes.
* Only a flop used through ``use_flop`` has its clock root and scan chain
  checked. A spare flop clocked by ``connect_pin``, as in
  ``gate_test_enable_good``, joins no chain and does not stop the stage. The
  clock check compares roots alone, so a flop on another leaf or behind a
  gate of the same clock passes.
* The fault lists ran on the release 1.5 routed database and on a copy of it
  with its spare clusters numbered afresh. A layout with the spares in other
  places has not been tried.
