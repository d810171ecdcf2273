afloat-mvr specification
========================

The refiner takes an 8x8 luma block, its integer vector from the block
matching estimator and a 16x14 reference window around that vector, and
returns the vector refined to 1/8 pel with a confidence. It runs two
Lucas-Kanade passes. Each pass forms the spatial gradients of the current
block and the temporal difference against the reference, sums five products
into a 2x2 system and solves it for an offset. The second pass reads the
reference again at the offset of the first, with bilinear interpolation, and
the output offset is the sum of both, clamped to one pel. The block is flat,
named ``mvr``, on IHP SG13G2, with 12 SRAM macros, at 150 MHz (6.666 ns)
from release 1.5 (135 MHz, 7.407 ns, up to release 1.4).

Ports, formats and the ring are in the interface document. This document
gives the arithmetic, the schedule, the units and their boundaries, the
memories, clocks, resets, scan, gating and the floorplan.

The block comes in two memory configurations built from the same RTL. The
full configuration, which is release 1.6 and the default, holds 64 windows,
64 current blocks, 256 vectors and 256 results. The lean configuration holds
a quarter of each in smaller macros. Figures below are the full
configuration's unless a section says otherwise, and section "Lean memory
configuration" gives every one that changes.

Arithmetic
----------

Everything below is integer arithmetic. ``>>`` on a signed value is an
arithmetic shift, which rounds towards minus infinity. ``bitlen(v)`` is the
number of bits of the unsigned value ``v`` (0 for 0). ``C[y][x]`` is the
current block and ``R[r][c]`` the window, with ``x``, ``y`` in 0..7,
``c`` in 0..15 and ``r`` in 0..13.

Gradients
~~~~~~~~~

Gradients use central differences without the halving, and one-sided
differences doubled at the block edge, so that every gradient has the same
scale of twice the slope::

    Ix = C[y][x+1] - C[y][x-1]          1 <= x <= 6
    Ix = 2 * (C[y][1] - C[y][0])        x = 0
    Ix = 2 * (C[y][7] - C[y][6])        x = 7

``Iy`` is the same along columns. Both lie in -510..510.

Warped reference
~~~~~~~~~~~~~~~~

A pass warps by an offset ``(ox, oy)`` in 1/8 pel, each in -8..8; the first
pass uses ``(0, 0)``. With ``ix = 4 + (ox >> 3)``, ``fx = ox & 7``,
``iy = 3 + (oy >> 3)`` and ``fy = oy & 7``::

    P00 = R[y+iy][x+ix]      P01 = R[y+iy][x+ix+1]
    P10 = R[y+iy+1][x+ix]    P11 = R[y+iy+1][x+ix+1]
    W   = ((8-fx)*(8-fy)*P00 + fx*(8-fy)*P01 + (8-fx)*fy*P10 + fx*fy*P11 + 32) >> 6
    It  = W - C[y][x]

``It`` lies in -255..255. With a zero fraction ``W`` is ``P00``. Each row of a
pass reads columns ``ix`` to ``ix + 8`` of rows ``y + iy`` and
``y + iy + 1``, which the bank mapping delivers in one access.

Products and sums
~~~~~~~~~~~~~~~~~

Each pixel gives ``xx = Ix*Ix``, ``xy = Ix*Iy``, ``yy = Iy*Iy``,
``xt = Ix*It`` and ``yt = Iy*It``. The sums over the 64 pixels are
``Sxx``, ``Sxy``, ``Syy``, ``Sxt`` and ``Syt``.

.. list-table::
   :header-rows: 1

   * - Value
     - Range
     - Format
   * - ``xx``, ``yy``
     - 0..260100
     - 18-bit unsigned
   * - ``xy``
     - -260100..260100
     - 19-bit signed
   * - ``xt``, ``yt``
     - -130050..130050
     - 18-bit signed
   * - ``Sxx``, ``Syy``
     - 0..16646400
     - 24-bit unsigned
   * - ``Sxy``
     - -16646400..16646400
     - 25-bit signed
   * - ``Sxt``, ``Syt``
     - -8323200..8323200
     - 24-bit signed

Normalization and solution
~~~~~~~~~~~~~~~~~~~~~~~~~~

All five sums are shifted by one exponent, which leaves the solution
unchanged::

    m   = Sxx | Syy | abs(Sxy) | abs(Sxt) | abs(Syt)      (bitwise OR)
    e   = max(0, bitlen(m) - 15)
    a   = Sxx >> e     c = Syy >> e
    b   = Sxy >> e     p = Sxt >> e     q = Syt >> e
    det = a*c - b*b
    nu  = c*p - b*q
    nv  = a*q - b*p

``a`` and ``c`` lie in 0..32767, ``b``, ``p`` and ``q`` in -32768..32767,
``det`` below 2^30 and ``nu`` and ``nv`` in the 32-bit signed range. Because
of the floor in the shift, ``det`` of a singular system can come out slightly
negative or slightly positive, so it is always compared as a signed number,
and a small threshold catches the positive remainders. For example the sums
(280020, 140010, 70005) of a rank-one system give ``det`` = 4375.

Because the gradients carry twice the slope, the offset in 1/8 pel is
``-16 * nu / det`` and ``-16 * nv / det``. For ``det > 0`` the division is a
reciprocal with a table seed and one Newton step::

    k   = bitlen(det) - 1                   0..29
    dh  = (det << (29 - k)) >> 14           32768..65535
    i   = (dh >> 9) & 63
    r0  = ((2^31 // (33024 + 512*i)) + 1) >> 1
    t   = (dh * r0) >> 14
    r1  = (r0 * (2^17 - t)) >> 16
    sh  = k + 11
    ox  = (-(nu * r1) + 2^(sh-1)) >> sh
    oy  = (-(nv * r1) + 2^(sh-1)) >> sh
    exp = k + 2*e

``//`` is integer division. ``r0`` is a 64-entry table of 16-bit values and
``r1`` approximates ``2^14 * 2^16 / dh``. The offsets of the first pass are
clamped to -8..8 and those of the second to -16..16. For ``det <= 0`` the
solver gives offsets and ``exp`` of 0.

Threshold and result
~~~~~~~~~~~~~~~~~~~~

A pass is singular when ``det <= max(0, THRESHOLD)``, with the threshold that
the block captured at its start. ``THRESHOLD`` is unsigned (0 to 65535), so
this is ``det <= THRESHOLD`` with ``det`` signed and the threshold
zero-extended. The first pass's offset, or ``(0, 0)`` if it
was singular, is the warp of the second pass. The result is::

    singular   = singular1
    offset     = singular1 ? 0 : singular2 ? o1 : clamp(o1 + o2, -8, 8)   for x and y
    confidence = (singular1 | singular2) ? 0 : clamp((exp2 - 16) >> 1, 0, 15)
    ref_x      = clamp(8*mv_x + offset_x, -8192, 8191)
    ref_y      = clamp(8*mv_y + offset_y, -4096, 4095)

So a block whose second pass alone is singular falls back to its first
pass's offset, which is already in -8..8, with confidence 0 and ``singular``
clear. Release 1.0, whose hand-off stays as it was signed off, treated such a
block as singular::

    singular   = singular1 | singular2                               (1.0)
    offset     = singular ? 0 : clamp(o1 + o2, -8, 8)                (1.0)
    confidence = singular ? 0 : clamp((exp2 - 16) >> 1, 0, 15)       (1.0)

.. list-table:: Result by release
   :header-rows: 1

   * - First pass
     - Second pass
     - Offset, 1.0
     - Offset, 1.1
     - Confidence
     - ``singular``, 1.0
     - ``singular``, 1.1
   * - singular
     - singular
     - 0
     - 0
     - 0
     - 1
     - 1
   * - solved
     - singular
     - 0
     - ``o1``
     - 0
     - 1
     - 0
   * - solved
     - solved
     - clamp(o1 + o2, -8, 8)
     - clamp(o1 + o2, -8, 8)
     - from ``exp2``
     - 0
     - 0

A block whose first pass is singular warps its second pass by ``(0, 0)``,
which repeats the first pass, so it is singular in both. Only the reverse
combination, a second pass alone singular, occurs. The second pass's clamp at
-16..16 never shows at ``vout_data``, since the sum is clamped to -8..8
anyway; only the solver's own result shows it.

The RTL and the reference model in ``model/`` compute the 1.1 rule, which
every later release keeps as its default. From release 1.4 the 1.0 rule can
be chosen again by a register bit (section "Result control" below); before
1.4 it is kept above only as history, for chips that carry release 1.0. The
``SINGULAR`` status register counts the vectors handed out with ``singular``
set in every release, so under the 1.1 rule it counts the blocks whose first
pass is singular, and a block that falls back is not counted.

Result control
~~~~~~~~~~~~~~

Release 1.4 adds two registers to the ring. ``REVISION`` tells software
which release it talks to, and bit 0 of ``CONTROL``, ``SINGULAR_EITHER``,
chooses the rule for a block whose second pass alone is singular.

.. list-table:: Registers added in release 1.4
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 4
     - ``REVISION``
     - read
     - 0x0104
     - the release, major in bits 15:8 and minor in bits 7:0; writes are
       ignored
   * - 5
     - ``CONTROL``
     - read, write
     - 0x0000, by the ring reset
     - bit 0 ``SINGULAR_EITHER``; bits 15:1 read 0 and ignore writes

``ID``, ``THRESHOLD``, ``VECTORS`` and ``SINGULAR`` are unchanged, and
addresses 6 and 7 still read 0 and ignore writes. Releases 1.0 to 1.3 read 0
at address 4.

With ``SINGULAR_EITHER`` at 0, its reset value, the result follows the 1.1
rule. With the bit at 1 it follows the 1.0 rule: a block that is singular in
either pass leaves with offset 0, so ``ref`` is ``8*mv`` saturated, with
confidence 0 and ``singular`` set, and ``SINGULAR`` counts it. The two values
differ only for a block whose second pass alone is singular, because a
singular first pass already gives offset 0 and ``singular`` set, and the
confidence is 0 for any singular pass under either value.

The bit is applied in the sequencer on the edge of ``final_clk`` that
assembles the block's result, the cycle after the second pass's result
(``second_result``)::

    fallback   = SINGULAR_EITHER & singular2
    singular   = singular1 | fallback
    offset     = fallback ? 0 : (offset of the 1.1 rule)      for x and y
    confidence = as in the 1.1 rule

A block takes one value of the bit, the one present on that edge, for all of
its fields. ``SINGULAR`` counts bit 31 of the result when it is transferred
on ``vout``, so the count follows the same value. The RTL assertion
``fallback_one_value`` in ``mvr_sequencer`` checks on every result that
offset, confidence and ``singular`` follow the value of the bit kept from the
assembling edge.

A write reaches the core as the threshold does. The ring write sets
``CONTROL`` on ``ring_clk``, and the configuration holding register carries
the bit in its bit 16, beside the threshold in bits 15:0. The holding register
loads only while no request is open, and neither during a ring reset nor in
the ring side's wait after it (interface document, section "Clocks"). So a
write that comes while a request is open waits in ``CONTROL`` and goes with
the next transfer, and the holding bit never changes while the core may
capture it. Like the other holding bits, bit 16 has no reset. The request
crosses through a two-flop synchronizer, and the core copy
(``cfg_singular_either``) takes the bit on the synchronized request's rising
edge, together with the threshold. The threshold is captured per block at its
start, while ``SINGULAR_EITHER`` is read at result assembly, so a write takes
effect for every block whose result is assembled after the new value has
reached the core. The interface document bounds that time, section "Where
requests meet".

The ring reset clears ``CONTROL``, and the core keeps its copy until the
transfer of the reset value lands. The core reset clears the core copy to 0
and leaves ``CONTROL`` as it was. During the core's wait after the reset it
acknowledges any transfer without taking it, so the ring side loads the
holding register again and sends a new one. The copy thus returns to
``CONTROL``'s value with the first transfer loaded after the release of the
core reset, which holds every write made before the release, as the
threshold's copy does. No block starts until that transfer has landed.

Schedule
--------

A free-running 32-cycle frame counter paces the block. A block starts only in
a cycle where the counter is 0, its vector, its whole window and its whole
current block are present, the core's configuration has landed, and
``vout_fifo`` has room for every result in flight plus this one.

``LANES`` (4 or 8) lanes each handle one pixel a cycle, so a pass takes
``NP = 64 / LANES`` cycles (8 or 16). The sequencer issues a pass command for
the first pass in the start cycle ``t`` and for the second pass at
``t + NP + 32``. Both passes take the same path through the front end, with a
fixed latency ``F`` from the command to the first product, so the first
product of the second pass comes exactly 33 cycles after the last product of
the first (the limit is 34). The second pass of a block falls in the frame
after the next block's first pass, and never meets it:

.. list-table:: 8 lanes, block n starting at cycle 0
   :header-rows: 1

   * - Cycles (commands)
     - Lanes serve
   * - 0..7
     - block n, first pass
   * - 8..31
     - idle (gated) or block n-1, second pass at 8..15
   * - 32..39
     - block n+1, first pass
   * - 40..47
     - block n, second pass

At 4 lanes the two kinds of pass fill every cycle.

.. list-table:: Loop from the last product of the first pass
   :header-rows: 1

   * - Step
     - Cycles
   * - adder tree and accumulation, normalization, six multiplies,
       determinant, reciprocal, offset multiply, round and clamp (back end
       latency ``B``)
     - 13 (at most 20)
   * - held in the sequencer until the second pass command
     - the rest
   * - address, registered SRAM read, row-group mux, pixel shift, bilinear,
       temporal difference, products (front end latency ``F``)
     - 9 (at most 12)
   * - last product of pass 1 to first product of pass 2
     - 33

With ``vout_ready`` high, a block's result reaches ``vout_data`` exactly
``L = 2*NP + F + B + 37`` cycles after its start cycle, 91 cycles at 4 lanes
and 75 at 8. The second pass command comes ``NP + 32`` cycles after the
start, its result ``F + NP - 1 + B`` cycles after that, and the result
assembly, ``vout_fifo`` and the output register take 6 more. Since blocks
start only at frame counter 0, results then leave whole frames apart.

``F + B`` must not exceed 32, so that the first pass's result is in the
sequencer when the second pass command is issued. Release 1.5 adds three
stages to the solver, so ``B`` grew from 10 to 13 and ``F + B`` from 19 to
22 (see "Timing at 150 MHz"). The schedule does not depend on ``B``, so the
loop stays at 33 cycles, which every RTL run asserts.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - window cache
     - ``mvr_window_cache``
     - write skid buffer, slot accounting, bank control, DOUT capture
       registers, row-group mux, pixel shift
   * - current-block buffer
     - ``mvr_current_buffer``
     - ping-pong banks, skid buffer, three-row register window for ``Iy``
   * - interpolator
     - ``mvr_interpolator``
     - bilinear weights on a 2-row, 9-pixel patch, ``LANES`` pixels out
   * - lanes
     - ``mvr_lane`` x ``LANES``
     - ``Ix``, ``Iy``, ``It`` and the five products of one pixel
   * - accumulator
     - ``mvr_accumulator``
     - the adder tree and five sums over a pass
   * - solver
     - ``mvr_solver``, ``mvr_reciprocal``
     - normalization, determinant, reciprocal, offsets, clamp
   * - sequencer
     - ``mvr_sequencer``
     - frame counter, block start, pass commands, ``vin_fifo`` and
       ``vout_fifo``, per-block context, result assembly, status counters
   * - pass-through
     - ``mvr_pass_through``
     - two gated register stages
   * - ring
     - ``mvr_ring_node``, ``mvr_registers``
     - ring protocol, registers, configuration and status crossings
   * - wrappers
     - ``mvr_sram_sp``, ``mvr_sram_tp``, ``mvr_clock_gate``, ``mvr_sync``,
       ``mvr_reset_sync``
     - the only modules that name kit cells or macros

Unit boundaries
~~~~~~~~~~~~~~~

All signals below are on ``clk`` and registered at their source unless noted.

.. list-table:: Pass command, sequencer to window cache and current buffer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cmd_valid``
     - 1
     - one cycle at the start of a pass
   * - ``cmd_second``
     - 1
     - 0 for the first pass, 1 for the second
   * - ``cmd_slot``
     - 6
     - window slot (block number modulo 64)
   * - ``cmd_block``
     - 6
     - current block number modulo 64
   * - ``cmd_offset_x``, ``cmd_offset_y``
     - 5, 5
     - warp in 1/8 pel, signed, -8..8; 0 in the first pass

.. list-table:: Availability, window cache and current buffer to sequencer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``win_available``
     - 1
     - the window of the next block to start is complete
   * - ``cur_available``
     - 1
     - the current block of the next block to start is complete

The window cache and the current buffer count the first-pass commands
themselves to know which item is next, and free an item's slot when the
command of its second pass has issued its last read.

.. list-table:: Products, front end to accumulator
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``prod_valid``
     - 1
     - products of ``LANES`` pixels in this cycle
   * - ``prod_first``, ``prod_last``
     - 1, 1
     - first and last cycle of a pass
   * - ``prod_second``
     - 1
     - the pass is a second pass
   * - ``prod_xx``, ``prod_yy``
     - ``18*LANES``
     - lane ``j`` in bits ``[18*j+17:18*j]``, unsigned
   * - ``prod_xy``
     - ``19*LANES``
     - signed
   * - ``prod_xt``, ``prod_yt``
     - ``18*LANES``
     - signed

At 8 lanes, lane ``j`` takes pixel ``x = j`` of row ``y`` in the ``y``-th
cycle of a pass. At 4 lanes row ``y`` takes two cycles, with lane ``j`` on
pixel ``j`` in the first and pixel ``4 + j`` in the second.

.. list-table:: Result, solver to sequencer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - one cycle, exactly ``B`` cycles after ``prod_last``
   * - ``res_second``
     - 1
     - the pass was a second pass
   * - ``res_offset_x``, ``res_offset_y``
     - 6, 6
     - clamped offset, signed (first pass -8..8, second -16..16)
   * - ``res_det``
     - 32
     - normalized determinant, signed
   * - ``res_exp``
     - 6
     - ``k + 2e``, 0 when ``det <= 0``

.. list-table:: Configuration and status, registers to and from sequencer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_valid``
     - 1
     - a configuration has landed since the core reset
   * - ``cfg_threshold``
     - 16
     - the landed threshold
   * - ``cfg_singular_either``
     - 1
     - the landed ``SINGULAR_EITHER``, from release 1.4
   * - ``stat_vectors``, ``stat_singular``
     - 16, 16
     - counters of vectors transferred on ``vout``, sent to the ring

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
   * - ``win_bank0`` to ``win_bank7``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - row ``y``, column word ``w`` (pixels 0-7 or 8-15) of slot ``s`` in
       bank ``2*(y mod 4) + w`` at address ``4*s + y/4``
   * - ``cur_bank0``, ``cur_bank1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - block ``k`` in bank ``k mod 2`` at address ``8*((k/2) mod 32) + row``
   * - ``vin_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 vectors, written from ``vin_*``, read at block start
   * - ``vout_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 results, written by the sequencer, read towards ``vout_*``

Rows ``y`` and ``y + 1`` lie in different row groups, and a 9-pixel span
always covers both words, so one access of four banks reads any two-row,
nine-pixel patch. A window row write uses two banks, a current row write one.
Lane reads have priority. Each write stream has a one-row skid buffer and
writes in the first cycle where its banks are free, which the fixed read
schedule tells a cycle ahead.

Read data leaves a macro up to 5.57 ns after the clock at the slow corner, so
DOUT goes straight into capture flip-flops with no logic in between, and the
row-group mux comes a cycle later. A macro's ``MEN`` is high only in a cycle
with a needed access: a read whose data the next stage captures and uses, or
a write that stores a transfer its port accepted. Each unit that drives
macros checks every enable against that consumer in every simulation run and
prints enabled against needed cycles per macro group. BIST inputs are tied off, ``A_DLY`` is tied high, and the byte masks are
all ones. The macro clocks are gated with their unit, and each gate drives its
SRAM's clock pins through one buffer beside them. The gate cell, the kit's
only one, has the drive of a unit inverter, and alone it left between 0.34
and 0.64 ns of slew at an SRAM clock pin at the slow corner, depending on
its wire, where the SRAM allows 0.595 ns.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 6.666 ns (7.407 ns up to release 1.4)
     - 40 ns
   * - ``ring_clk``
     - 37.037 ns
     - 40 ns

The ring node and registers run on ``ring_clk``. Configuration crosses to
``clk`` and status back by the handshake described in the interface
document, section "Clocks". Each side starts a new transfer whenever its
last one has finished, so the core's copy follows the registers and the
snapshots follow the counters continuously. After a reset of either side,
each direction's first transfer to land was loaded after the release,
except one already in flight when the sending side's reset began. The
bounds on these times are in the interface document, sections "Register
ring", "Where requests meet" and "Resets".

Full scan uses scan flip-flops with reset in 8 chains, stitched by placement:
chains 0 to 6 in the ``clk`` domain and chain 7 in the ``ring_clk`` domain, so
no chain changes clock. From release 1.3 the layout also holds spare scan
flops for metal-only fixes, outside the chains, held in reset with their
clock on a tie until a fix uses them (see the spare note). Release 1.4 uses
three of them as registers, which join chains 0 and 7. ``test_mode`` bypasses the reset synchronizers and
opens every clock gate through its test enable. In ``shift`` both clocks run
at 40 ns with ``scan_en`` and ``test_mode`` held at 1.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's latch-based gates behind ``mvr_clock_gate``, with
an enable from a flip-flop. Every pipeline register group is gated by the
valid of its stage. A unit whose work comes in passes also has a coarse gate
in front of its leaf gates, open only in the cycles where the fixed schedule
gives that unit work, and computed one cycle ahead and registered next to the
gate, because these gates sit near the clock root. The input registers, skid
buffers, bank write paths and the ``vin_fifo`` write port have only leaf
gates on their port's valid, since input also arrives in frames that start no
block. The aim is 97% of flip-flops behind a gate.

Clock tree
~~~~~~~~~~

Power that does not fall with load counts against the quarter-load target, so
the ``clk`` tree is built with as little as possible ahead of the clock gates.
The root reaches the top-level clock gates and one buffer for the ungated
flip-flops in three levels, balanced to each other, and the delay that
balances a short gated branch against a long one sits behind its gate, where
it stops with the gate. Each SRAM's clock gate stands at its macro's clock
pins and its clock leads the registers' mean arrival by at least 1.2 ns at
the slow corner, because the macros need up to 1.05 ns of hold on their data
and address inputs and have over 5 ns of setup to spare. The two
pass-through gates are not balanced with the others. Their columns carry a
beat in every cycle that the bus does, at every load, and their pins have a
minimum delay of 0 from the mean arrival, so the input column's latest
register is clocked 0.20 ns ahead of the mean and the output column's
0.15 ns after it, which cuts the delay cells that their pins need for
hold. Every register on a port path stays within 0.4 ns of the mean (0.45 ns
for the pass-through columns from release 1.5), under the 0.5 ns of port
skew allowed with macros. The tree's buffers go up to ``sg13g2_buf_8``, and
from release 1.5 its leaves up to ``sg13g2_buf_4``. Every clock net, gate outputs included, drives at most 8
loads, the kit's fanout limit. ``ring_clk`` has a tree of its own.

Timing at 150 MHz
-----------------

Release 1.5 runs the 1.4 function at 150 MHz, so that the converter's 144 Hz
variant gets one refined vector every 32 cycles from 72 Hz input frames
(4,665,600 vectors a second, one per 32.15 cycles). Every port budget stays
in ns, so each port path's inside share is 0.741 ns shorter than at 135 MHz.
The numbers below hold at the slow corner with 5% derates and 220 ps of
setup uncertainty.

Stages
~~~~~~

A trial of the 1.4 RTL at 6.666 ns, placed and routed on the 1.4 floorplan,
left the solver as the only unit short of the period (-0.020 ns, with 161
endpoints within 0.75 ns of failing). The lanes, accumulator, interpolator,
result assembly and SRAM reads kept at least +0.11 ns. The solver's three
long paths are the two multiply stages and the reciprocal's table and first
product:

.. list-table::
   :header-rows: 1

   * - Path
     - Trial slack
     - From 1.5
   * - scaled sums to ``system_det``, ``system_nu``, ``system_nv``
     - -0.020 ns
     - two cycles
   * - ``system_nu``, ``system_nv`` and the reciprocal to ``offset_x``,
       ``offset_y``
     - +0.019 ns
     - two cycles
   * - normalized mantissa to ``seed_upper``, ``seed_lower``
     - +0.048 ns
     - two cycles

A first cut registered each of them instead: the six products, the
reciprocal's seed and the offsets' partial products, 434 flops. It met
timing with +0.36 ns, but its flops took 0.33 mW at full load and left the
block at 40.27 mW, over the goal. From 1.5 these stages instead load two
cycles after the stage before them, one more valid flop each
(``scale_settled``, ``normal_settled``, ``reciprocal_settled``), and the
functional constraints give the three paths two cycles. Their sources never
load in the cycle between, since sums come at least seven cycles apart, and
three assertions check that in every RTL run.

The solver's latency goes from 8 to 11 cycles and ``B`` from 10 to 13, so
``F + B`` is 22 of the 32 allowed. The first pass's result reaches the
sequencer three cycles later and waits 11 cycles for the second pass
command instead of 14, and the schedule, the frame counter and the loop of
33 cycles do not change. The offset stage reads the system registers seven
cycles after they load, so sums must come at least seven cycles apart
(assertion ``a_sums_spaced``). A pass takes at least eight.

SRAM reads
~~~~~~~~~~

Read data leaves a window or current bank up to 5.46 ns after its clock
and a FIFO up to 5.57 ns, the largest entries of the slow corner's tables,
or 5.73 and 5.85 ns with the 5% derate. Each macro's clock leads the
registers' mean arrival by at least 1.2 ns, so a bank's read path has
6.666 + 1.2 - 5.73 = 2.13 ns for the wire to its capture flop, that flop's
setup (about 0.35 ns) and the 220 ps of uncertainty, which leaves about
1.56 ns of wire and repeaters. A FIFO's read leaves 1.45 ns. Every 0.1 ns
of lead lost comes off that, so the clock tree stage reports each macro's
lead once the spares are in. The capture flops stand at the channel mouths,
at most about 400 um from the farthest DOUT pin, and the trial read +0.53 ns
there. Neither the macros nor the capture stages move.

Pass-through
~~~~~~~~~~~~

The bus arrives 4.1 ns after the mean clock and must leave 3.7 ns before the
next one. The input column is clocked 0.20 ns ahead of the mean and the
output column 0.15 ns after it, so the input column has 6.666 - 0.20 - 4.1 -
0.22 = 2.15 ns less the flop's setup, and the output column 6.666 - 0.15 -
3.7 - 0.22 = 2.60 ns less its clock-to-output. The
columns stay where they are, each register beside its pin. The input
column's clock gate takes ``pt_in_valid`` as its enable, and the gate stands
near the clock root, since its registers lead the mean by 0.20 ns; the
trial read +0.08 ns at that enable. From 1.5 delay sits in front of the gate
in place of delay behind it, up to 0.34 ns and no more than the room that
its latest register leaves (0.3 ns in the release), which moves the gate's
clock later and leaves the registers' arrival unchanged. The clock tree
stage stops if that gate must then move up the root, which would drop the
delay.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

``ring_clk`` stays at 27 MHz, so the clock ratio goes from 5 to 5.56. The
crossings are four-phase handshakes through two-flop synchronizers with a
holding register that does not move while a request is open, so they hold at
any ratio. Only the waits after a reset and the bounds in cycles that the
interface document gives depend on it. After a core reset the core loads no
status snapshot and takes no configuration until its wait is over, and after a
ring reset the ring side does the same with the configuration and the
snapshots. The interface document gives both waits, section "Clocks". Each is
longer than the time in which a transfer cut short by the reset can still land
on the other side. The crossings' paths are bounded to one core period,
6.666 ns, and each transfer takes a few cycles more of ``clk`` than before.
The minimum reset lengths stay in cycles: 4 ``clk`` cycles (26.7 ns) for
``rst_n`` and 4 ``ring_clk`` cycles (148 ns) for ``ring_rst_n``. Hold is held
at the fast corner as before.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The tree keeps its structure: gates near the root, delay behind the gates,
SRAM clocks 1.2 ns ahead and the pass-through columns off the balance.
Power that scales with the clock rises by 150/135, so release 1.2's goal of
36.2 mW becomes 40.2 mW at the same energy per vector. The 1.4 layout read
35.64 mW at 135 MHz, which scales to 39.60 mW. The trial at 6.666 ns read
40.32 mW, 0.7 mW more than the scaled figure, from the repairs that the
shorter period takes, and the layouts of the 1.5 RTL read 40.3 to 40.8 mW
before the plan below.

Power comes down in the clock tree, where it is spent in every cycle that a
branch is open:

* Leaf buffers are at most ``sg13g2_buf_4``. The tree builder gave 153
  leaves a ``buf_8``, which took 9.8 uW each at full load against 5.4 uW for
  a ``buf_4``; the leaves are resized before the branches are balanced, so
  the balance and the setup slack stay. The trees behind the gates keep
  their larger trunk buffers: taken down too, they cost about 0.35 ns of
  setup at the clock tree stage.
* A delay chain behind a gate starts on a ``buf_2`` instead of a
  ``buf_4``.
* Hold is repaired to 0.03 ns of margin instead of 0.05 ns, which leaves
  fewer hold cells on the scan paths, whose data toggles in functional mode
  too.

The solver's two-cycle paths keep its register count at 1.4's, where
registers would have cost 0.33 mW. The release run's figures are in the
run record.

Floorplan
---------

The outline is a rectangle, 1.5 times as wide as tall, sized from the first
synthesis for 52% utilization. The 12 macros stand in two strips, west and
east, in the middle of the core's height. The west strip holds column word 0
of every row group with ``cur_bank0`` and ``vin_fifo``; the east strip holds
column word 1 with ``cur_bank1`` and ``vout_fifo``. Neighbouring macros face
each other across a pin channel. The macros block Metal1 to Metal4, so every
wire of a cell inside a channel must run along it; the channels therefore
carry a soft placement blockage that leaves room only for repair buffers and
hold cells, and the capture flip-flops and write registers stand at the
channel mouths in the centre column. A centre column over the full core height takes the
row-group mux, interpolator, lanes, accumulator, solver and sequencer. The
pass-through stages stand in narrow columns along the west and east edges,
and the bus crosses the strips on Metal5, every net of it at twice the
layers' spacing to cut its coupling capacitance.

Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps
north to south, TopMetal2 straps east to west and Metal5 stripes over each
macro to reach its Metal4 supply pins. Supply enters at five VDD and five VSS
pins on TopMetal2: VDD three on the north edge and two on the south, VSS two
north and three south. IR drop scales with current, so the limit of 2% at
1.25 times full-load power is 1.6% at the full-load workload.

Derivative outline of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.5 keep the outline above, sized at 52% utilization.
Release 1.6 is a derivative: the 1.5 block, with its function, clocks,
modes, port budgets and pin order, laid out anew from the same RTL in the
slot that the 144 Hz variant's chip gives it, a 1.5:1 die of at most
2,856,000 um2 (85% of the 1.5 die). Its outline comes from that bound, not
from the utilization formula. The pins keep their edges and their sequence
along every edge, with new coordinates, and every pass-through pair stays
level across the block. The strips, channels and columns are sized for the
smaller core in the floorplan note, section "Release 1.6". ``REVISION``
still reads 0x0104.

Lean memory configuration
-------------------------

The lean configuration is the refiner for chips whose estimator delivers
each window and current block shortly before the block that uses it, so
the refiner needs far fewer of them in flight. It holds 16 windows and 16
current blocks instead of 64, and 64 vectors and 64 results instead of 256,
in macros of a quarter of the depth. The function, the interfaces, the
clocks (``clk`` at 6.666 ns), the modes, the port budgets, the pin edges and
the pin sequence are those of the full configuration, and every unit is the
same RTL. The full configuration stays as released in 1.6 and remains the
default. The lean configuration is signed off as a level of its own,
``mvr_lean``, whose outline bound comes with its implementation.

Selection
~~~~~~~~~

The top's parameter ``LEAN`` (a bit, 0 by default) selects the
configuration. ``mvr`` passes it to the window cache, the current buffer and
the sequencer, and they pass it to their memory wrappers. The package
``mvr_config`` gives the capacities as functions of it, ``slots(LEAN)`` for
the window and current-block slots and ``fifo_entries(LEAN)`` for the
entries of each FIFO, and the units derive every width from these with
``$clog2``. The wrappers choose the macro, and its address width, from
``LEAN`` directly.

A testbench or a tool that instantiates ``mvr`` without parameters selects
the lean configuration by defining ``MVR_LEAN``. The define sets the
package's ``LEAN_DEFAULT`` to 1, which is the default of ``LEAN`` in the top,
the units and the wrappers alike, so the design agrees with a bench that
takes its figures from the package.

In both configurations a macro is the instance ``macro`` in the wrapper's
block ``memory``, for example ``u_window_cache.win_bank0.memory.macro``,
where release 1.6 named it ``u_window_cache.win_bank0.macro``. Apart from
these names, the full configuration synthesizes to the netlist of release
1.6.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro, lean
     - Size (um)
     - Organization
   * - ``win_bank0`` to ``win_bank7``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 16 windows, row ``y``, column word ``w`` of slot ``s`` in bank
       ``2*(y mod 4) + w`` at address ``4*s + y/4``
   * - ``cur_bank0``, ``cur_bank1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 16 blocks, block ``k`` in bank ``k mod 2`` at address
       ``8*((k/2) mod 8) + row``
   * - ``vin_fifo``
     - RM_IHPSG13_2P_64x32_c2
     - 702.83 x 74.87
     - 64 vectors
   * - ``vout_fifo``
     - RM_IHPSG13_2P_64x32_c2
     - 702.83 x 74.87
     - 64 results

The twelve macros cover 610,133 um2, against 1,124,339 um2 in the full
configuration (54%). The banks are as wide as the full ones and a
little over half as tall. The row-group interleaving, the one access of four
banks for a two-row, nine-pixel patch, the alternation of the current
banks, the registered read and the access rules of section "Memories" stay
as they are. The kit holds the lean macros' views at all three corners.

Counts and widths
~~~~~~~~~~~~~~~~~

A window's slot and a current block's slot are still the block number
modulo the slot count, now 16, which ``cmd_slot`` and ``cmd_block`` carry in
4 bits. The sequencer's four block contexts are indexed by the block number
modulo 4 in both configurations.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Full
     - Lean
   * - window slots and current-block slots (``slots``)
     - 64
     - 16
   * - entries of ``vin_fifo`` and of ``vout_fifo`` (``fifo_entries``),
       also ``FIFO_FULL``
     - 256
     - 64
   * - ``cmd_slot``, ``cmd_block`` and the block numbers behind them
       (``first_block``, ``second_block``, the window cache's ``write_slot``
       and ``read_slot``, the current buffer's ``write_block``), bits
     - 6
     - 4
   * - the current buffer's ``read_base`` (block number / 2), bits
     - 5
     - 3
   * - ``occupancy`` and ``stored`` in both buffers, bits
     - 7
     - 5
   * - window and current bank addresses, bits
     - 8
     - 6
   * - ``vin_count``, ``vout_count`` and ``reserved_count``, bits
     - 9
     - 7
   * - FIFO read and write addresses, bits
     - 8
     - 6

Capacity rules
~~~~~~~~~~~~~~

The rules are the same in both configurations, with the figures of the
table above.

The window cache and the current buffer each count ``occupancy``, the slots
held. It rises when the first row of an item is accepted and falls when the
second pass of the item's block issues its last read of it
(``read_release``). Their ready falls when the next row to be accepted would
begin an item while ``occupancy``, with this cycle's changes, equals the
slot count (``slots_full_next``). With 16 slots the slot of block ``n`` is
taken again by window ``n + 16`` and current block ``n + 16``. The
accounting alone keeps that write behind the old item's reads, because the
new item's first row is not accepted before the cycle after block ``n``'s
release, and it then passes the skid buffer and the write register before
it reaches a bank. Each buffer also counts ``stored``, the complete items
not yet started. It rises when an item's last row is issued to the banks
and falls with the item's first-pass command, and ``win_available`` and
``cur_available`` are ``stored`` not zero. The assertions
``window_present_at_start``, ``block_present_at_start`` and
``slot_held_at_release`` check that neither count is used at zero.

In the sequencer, ``vin_count`` counts the vectors accepted and not yet read
by a first-pass command, including the one in the input register.
``vin_ready`` is registered from the next value of the count and is low
exactly while the count equals ``FIFO_FULL``. A block can start only while
``vin_count`` is not zero, which is the empty check of ``vin_fifo``.
``reserved_count`` counts the blocks started whose result has not yet been
read out of ``vout_fifo`` into the output register, and a block starts only
while it differs from ``FIFO_FULL``. This is the room check. ``vout_count``
counts the results written and not yet read, and the output register reads
only while it is not zero. Every result in ``vout_fifo`` belongs to a block
counted in ``reserved_count``, so ``vout_count`` never exceeds
``FIFO_FULL`` and ``vout_fifo`` needs no full check of its own. With
``vout_ready`` held low the room check stops new blocks once 64 results (256
in the full configuration) wait in ``vout_fifo`` or are being computed,
behind the one result held on ``vout_data``.

The SRAM access checks take their expected addresses at the configuration's
widths. A window row write is expected at slot ``s mod 16`` and row group
``y/4`` in 6 bits, a current row write at ``8*((k/2) mod 8) + row`` in 6
bits, and a FIFO access at the count of its earlier writes or reads modulo
64. The tallies compare enabled cycles against needed accesses, which do not
depend on capacity, and keep their 256 quiet cycles. The schedule checks
compare their counts with zero at any width.

Macro timing at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the kit's Liberty views at the slow corner
(``slow_1p08V_125C``). Clock-to-output is the largest entry of the
``cell_rise`` table, at 0.5952 ns of clock transition and 0.064 pF of load.
Setup is the largest entry of the ``setup_rising`` tables, at 0.008 ns of
clock transition and 0.5952 ns on the data or control pin. The two-port
macros' B pins have the same figures as their A pins.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - RM_IHPSG13_2P_64x32_c2
   * - clock to ``A_DOUT`` or ``B_DOUT``
     - 5.4600
     - 5.4644
     - 5.5671
     - 5.5243
   * - setup of ``MEN``
     - 0.9738
     - 0.9738
     - 0.9738
     - 0.9738
   * - setup of ``WEN``
     - 0.9699
     - 0.9699
     - 0.9699
     - 0.9699
   * - setup of ``REN``
     - 0.6457
     - 0.6457
     - 0.6457
     - 0.6457
   * - setup of ``ADDR``
     - -0.0730
     - -0.0730
     - -0.0730
     - -0.0730
   * - setup of ``DIN``
     - -0.3076
     - -0.3082
     - -0.3403
     - -0.2916
   * - minimum clock pulse, high
     - 0.4
     - 0.4
     - 0.4
     - 0.4

Over the whole table, RM_IHPSG13_1P_64x64_c2_bm_bist's ``A_DOUT`` is
1.1 to 4.4 ps slower than that of the full configuration's single-port macro,
and RM_IHPSG13_2P_64x32_c2's ``B_DOUT`` is 42 to 45 ps faster than that of
the full two-port macro. Applied to the read budget of section "SRAM reads",
with the 5% derate, the 1.2 ns lead, 0.35 ns of capture setup and 220 ps of
uncertainty, the table's largest entries leave the following for wire and
repeaters.

.. list-table::
   :header-rows: 1

   * - Reads from
     - Full
     - Lean
   * - window and current banks
     - 6.666 + 1.2 - 5.733 - 0.22 - 0.35 = 1.563 ns
     - 6.666 + 1.2 - 5.738 - 0.22 - 0.35 = 1.558 ns
   * - ``vin_fifo`` and ``vout_fifo``
     - 6.666 + 1.2 - 5.845 - 0.22 - 0.35 = 1.451 ns
     - 6.666 + 1.2 - 5.801 - 0.22 - 0.35 = 1.495 ns

The banks' reads lose 5 ps and the FIFOs' reads gain about 45 ps, so the
lean macros leave the read budget of section "SRAM reads" as it is.
Sign-off times every read at its own clock transition and load, so what
matters for the lean configuration is the comparison at the same table
point. The setups of
``ADDR``, ``MEN``, ``WEN`` and ``REN`` equal the full macros' at every point
of their tables. The two-port macro's ``DIN`` setup is up to 49 ps larger
and still negative everywhere, and its ``DIN`` hold is 35 to 49 ps smaller,
so the inputs keep the margins that the 1.2 ns lead gives them. The single
port's ``DIN`` setup and hold differ by less than 1 ps. Every pin's
capacitance is that of the same pin on the full macro, except the top
address bit, which takes the bus's default. That is lower on the
single-port macro (7.70 fF on ``A_ADDR[5]`` against 9.64 fF) and higher on
the two-port macro (12.96 fF on ``A_ADDR[5]`` and ``B_ADDR[5]``, the load
of the full macro's top bit, against 11.21 and 11.18 fF). The FIFO
address nets' extra 1.8 fF is far inside the margin that the 1.2 ns lead
gives the inputs. The clock pins keep their 0.5952 ns limit on transition.

Bit masks, BIST and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The full configuration's wrappers tie every BIST input inactive, with
``A_BIST_EN`` (and ``B_BIST_EN``) low, and hold the bit masks at all ones,
because every write stores a whole word. RM_IHPSG13_1P_64x64_c2_bm_bist has
the same ports with a 6-bit BIST address, and its wrapper ties them the
same way. RM_IHPSG13_2P_64x32_c2 has neither bit masks nor BIST ports, so
its wrapper connects only the functional pins. Port A writes with ``A_REN``
low and ``A_DOUT`` open, port B reads with ``B_WEN`` low and ``B_DIN`` at
zero, and both ``DLY`` pins are high. Since no write is ever partial and
BIST is never enabled, the missing pins change no behaviour, and neither
configuration can reach BIST from the block's ports.

Scan treats the macros alike in both configurations. ``test_mode`` opens
every clock gate through its test enable, the macros' gates included, so in
test every macro is clocked in every cycle. The macros' ``MEN``, ``WEN`` and
``REN`` come from flops on the scan chains (the bank flags in the window
cache and the current buffer, and ``vin_write``, ``cmd_valid`` with
``cmd_second``, ``vout_write`` and ``vout_read`` in the sequencer), so during
shift and capture the macros read and write wherever the shifted values
point. Their contents after test are arbitrary, and the capture flops behind
``DOUT`` take values that no pattern controls, so test generation must
treat the macros' outputs as unknown. After test the core reset empties
every count, and no word is read before it has been written again.
