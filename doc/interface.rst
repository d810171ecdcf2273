Interface
=========

The refiner has four valid/ready data interfaces on ``clk``, a pass-through
bus on ``clk`` with no ready, a register ring on ``ring_clk`` and the test
ports. A transfer happens in a cycle where both valid and ready are high at
the rising edge of the interface's clock. Every ready and every valid that the
block drives comes straight from a flip-flop.

The block comes in two memory configurations, full (release 1.6 and the
default) and lean, chosen when the block is built. Both have the ports,
formats, budgets and pins below and differ only in how many items the block
holds (section "Items held").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 150 MHz (135 MHz up to release 1.4)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``win_valid``, ``win_ready``, ``win_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - north
     - reference window rows
   * - ``cur_valid``, ``cur_ready``, ``cur_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - north
     - current block rows
   * - ``vin_valid``, ``vin_ready``, ``vin_data``
     - in, out, in
     - 1, 1, 32
     - ``clk``
     - north
     - integer vectors from the estimator
   * - ``vout_valid``, ``vout_ready``, ``vout_data``
     - out, in, out
     - 1, 1, 32
     - ``clk``
     - south
     - refined vectors
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 272
     - ``clk``
     - west
     - read-return bus from the memory controller
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 272
     - ``clk``
     - east
     - read-return bus to the frame interpolator
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 27 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` (7: ``ring_clk``)
     - south
     - scan chains 0 to 7

In the RTL ``scan_out`` is tied low and ``scan_in`` and ``scan_en`` drive
nothing. The chains are stitched during layout.

Timing budgets
--------------

All figures are in ns after the clock edge at the neighbour, in the
functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``win_valid``, ``win_data``, ``cur_valid``, ``cur_data``
     - input delay
     - 3.0
   * - ``vin_valid``, ``vin_data``
     - input delay
     - 2.6
   * - ``vout_ready``
     - input delay
     - 3.0
   * - ``pt_in_valid``, ``pt_in_data``
     - input delay
     - 4.1
   * - ``win_ready``, ``cur_ready``, ``vin_ready``
     - output delay
     - 3.0
   * - ``vout_valid``, ``vout_data``
     - output delay
     - 3.3
   * - ``pt_out_valid``, ``pt_out_data``
     - output delay
     - 3.7
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - input and output delay
     - 14.815 (40% of 37.037)

In the shift mode both clocks run at 40 ns, ``scan_in`` arrives 10 ns after
the edge and ``scan_out`` is due 10 ns before the next one.

Data formats
------------

Pixels are 8-bit unsigned luma. Pixel ``i`` of a beat lies in bits
``[8*i+7:8*i]``, so pixel 0 is the leftmost.

.. list-table:: ``vin_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``mv_x``
     - integer horizontal vector in pels, two's complement
   * - 31:16
     - ``mv_y``
     - integer vertical vector in pels, two's complement

.. list-table:: ``vout_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``ref_x``
     - refined horizontal vector in 1/8 pel, two's complement, saturated to -8192..8191
   * - 26:14
     - ``ref_y``
     - refined vertical vector in 1/8 pel, two's complement, saturated to -4096..4095
   * - 30:27
     - ``confidence``
     - 0 (none) to 15, from the exponent of the second pass's determinant;
       0 if either pass was singular
   * - 31
     - ``singular``
     - from release 1.1, the first pass's system was singular, and offset and
       confidence are 0 (release 1.0, and 1.4 with ``SINGULAR_EITHER`` set:
       the system of either pass was singular)

A block whose second pass alone is singular leaves release 1.1 with the first
pass's offset, confidence 0 and ``singular`` clear. Release 1.0 handed it out
with offset 0 and ``singular`` set. Such a fallback looks like a block that
solved with confidence 0.

The ``ID`` register reads 0x4D56 in every release. From release 1.4 the
``REVISION`` register gives the release of the function and the register
map: it reads 0x0104 in 1.4 and in 1.5, which is the 1.4 function at
150 MHz, and 0 in 1.3 and earlier, which have no register at address 4. The
speed grade, and the release before 1.4, are known from the chip's own
identification.

Release 1.4 lets software choose the rule with ``CONTROL.SINGULAR_EITHER``.
At 0, the reset value, a block whose second pass alone is singular keeps its
first pass's offset as in 1.1 to 1.3. At 1 it leaves as in 1.0, with offset 0,
confidence 0 and ``singular`` set, and ``SINGULAR`` counts it. Blocks singular
in the first pass, or in neither, leave the same under both values. For
example, a block with vector (0, 0) whose first pass gives the offset (8, 8)
and whose second pass is singular leaves as ``00020008`` (``ref`` (8, 8),
confidence 0, ``singular`` clear) with the bit at 0, and as ``80000000``
(``ref`` (0, 0), ``singular`` set) with the bit at 1. The rule and the point
where the bit is applied are in the specification, section "Result control".

``ref_x = sat(8*mv_x + offset_x)`` and ``ref_y = sat(8*mv_y + offset_y)``,
where the offsets lie in -8..8. The arithmetic is given in the
specification, section "Arithmetic".

``pt_in_data`` is carried unchanged to ``pt_out_data``.

Streams
-------

A reference window is 14 beats on ``win_data``, one row of 16 pixels each,
top row first. A current block is 8 beats on ``cur_data``, one row of 8
pixels each, top row first. A vector is one beat on ``vin_data``. The k-th
vector, the k-th window and the k-th current block belong together, and the
three streams are independent of each other: any of them may run ahead of
the others. The block sits at column 4, row 3 of its window, so current
pixel ``(x, y)`` lies over window pixel ``(x + 4, y + 3)``.

The block holds windows, current blocks and vectors that have not been
started, up to the figures of section "Items held". The k-th refined vector
leaves on ``vout_data`` in order.

The streams carry no framing. The producers on ``clk`` therefore restart at
row 0 of item 0 whenever ``rst_n`` is asserted.

Ready behaviour
---------------

A producer must hold valid and data until the transfer happens.
``win_ready`` and ``cur_ready`` may drop in any cycle. Apart from the slot
rule of section "Items held", each is low only while the row in its stream's
one-row skid buffer waits for its banks. That lasts at most 1 cycle at a time
at 4 lanes. At 8 lanes it lasts at most 3 cycles for ``win_ready`` and 8 for
``cur_ready``, because a pass then reads its current bank in every one of its
8 cycles and a row for that bank waits out the pass. ``vin_ready`` is low
exactly while ``vin_fifo`` is full. ``vout_valid`` stays high with the same
data until ``vout_ready`` is seen high.

Items held
----------

.. list-table::
   :header-rows: 1

   * - Items
     - Full
     - Lean
   * - windows, from the first row until the block's second pass has read
       the window
     - 64
     - 16
   * - current blocks, likewise
     - 64
     - 16
   * - vectors accepted and not yet started
     - 256
     - 64
   * - results in ``vout_fifo`` or being computed, besides the one on
       ``vout_data``
     - 256
     - 64

A window or current block takes its slot with its first row and keeps it
until the second pass of its block has read it, so the items of running
blocks count against the table too. With no block running, the block takes
exactly the table's number of windows and current blocks ahead of the
vectors. ``win_ready`` is low from the edge that accepts the last row of the
window in the last free slot until a block's second pass frees one, and
``cur_ready`` behaves the same way. A vector counts from the edge that
accepts it, so ``vin_ready`` falls at the edge that accepts the vector that
fills ``vin_fifo``. The skid buffers and the vector input register hold
parts of items already counted, so they add nothing to the table.

A block starts only while its result will have room, counting every started
block whose result has not yet left ``vout_fifo`` for the output register.
With ``vout_ready`` held low, one result waits on ``vout_data`` and the
table's number more wait in ``vout_fifo`` or are being computed, so the
block starts 257 blocks in the full configuration and 65 in the lean one,
and then starts no more until ``vout_ready`` takes a result. Windows,
current blocks and vectors are still taken while there is room for them.

Pass-through bus
----------------

The bus has exactly two register stages on ``clk`` and no ready. A beat with
``pt_in_valid`` high at edge ``n`` appears on ``pt_out_data`` with
``pt_out_valid`` high from edge ``n + 2`` for one cycle. The data stages load
only under the valid of the stage before, so ``pt_out_data`` holds the last
valid beat while ``pt_out_valid`` is low.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is three
consecutive beats with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 3:0
     - ``hop``: 0 means this node
   * - 0
     - 6:4
     - ``address`` of the register
   * - 0
     - 7
     - ``write`` (1) or read (0)
   * - 1
     - 7:0
     - data bits 15:8
   * - 2
     - 7:0
     - data bits 7:0

The node passes every beat to ``ring_out_*`` one ``ring_clk`` cycle later. It
decrements ``hop`` modulo 16 in the header of every frame, served, passed on
or cut short. A frame that arrives with ``hop`` equal to 0 is served by this
node: a write updates the register when beat 2 arrives and is passed on with
only its ``hop`` changed, and a read has beats 1 and 2 replaced by the
register's value. A beat counter counts 0, 1, 2 and returns to 0 after beat 2
and whenever ``ring_in_valid`` is low, so a frame cut short by a gap is
dropped from the count and changes nothing, although its beats are still
passed on.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``ID``
     - read
     - 0x4D56
     - identifies the block
   * - 1
     - ``THRESHOLD``
     - read, write
     - 0x0000
     - determinant threshold, unsigned; a normalized determinant at or below
       ``max(0, THRESHOLD)`` is singular
   * - 2
     - ``VECTORS``
     - read
     - 0x0000
     - refined vectors transferred on ``vout`` (``vout_valid`` and
       ``vout_ready`` high), modulo 65536
   * - 3
     - ``SINGULAR``
     - read
     - 0x0000
     - refined vectors transferred on ``vout`` (``vout_valid`` and
       ``vout_ready`` high) with ``singular`` set, modulo 65536; from
       release 1.1 these are the blocks whose first pass is singular, and a
       block that falls back to its first pass is not counted unless
       ``SINGULAR_EITHER`` is set
   * - 4
     - ``REVISION``
     - read
     - 0x0104
     - from release 1.4, the release of the function and register map: major
       in bits 15:8, minor in bits 7:0 (0x0104 in 1.4 and 1.5); 0 in releases
       1.0 to 1.3; writes are ignored
   * - 5
     - ``CONTROL``
     - read, write
     - 0x0000
     - from release 1.4, bit 0 ``SINGULAR_EITHER``: 1 gives the 1.0 result to
       a block singular in either pass, 0 the 1.1 result; bits 15:1 read 0
       and ignore writes (0 in releases 1.0 to 1.3)
   * - 6, 7
     -
     - read
     - 0x0000
     - read as 0; writes are ignored

``VECTORS`` and ``SINGULAR`` are snapshots that the core sends back
continuously. A read includes every ``vout`` transfer made at least 9
``ring_clk`` cycles before the ring edge that takes its beat 1. After a ring
reset both read 0 until the first snapshot that the core loaded after the
release lands, at most 11 ``ring_clk`` cycles after the release of
``ring_rst_n``. What a core reset does to them is given in section
"Resets".

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A lane read and a window or current-block write on one bank
     - The read goes first; the write waits in the stream's skid buffer.
       Neither is lost and the read sees the old contents.
   * - A window or block being written into a slot that a block still reads
     - Cannot happen: the stream's ready stays low until the slot is freed
       by the last read of that block's second pass.
   * - A ring write of ``THRESHOLD`` and a block start
     - A block uses the threshold that has landed in the core by its start
       cycle, for both of its passes. Which of two blocks around the write
       first sees the new value depends on the crossing's latency, so the
       order is free; every block uses one value throughout.
   * - A ring write of ``CONTROL`` and blocks in flight
     - ``SINGULAR_EITHER`` is read where a block's result is assembled, after
       its second pass. Every block assembled after the new value has landed
       in the core takes it, including a block that started before the
       write, and every block takes one value for all of its fields and for
       ``SINGULAR``.
   * - A ring read of ``VECTORS`` and a ``vout`` transfer in the same cycle
     - Free: the read returns a snapshot from before or after.
   * - Two frames served by this node back to back
     - Served in order; a read after a write sees the written value.

A write of ``THRESHOLD`` or ``CONTROL`` whose beat 2 comes after the core's
32-cycle wait (section "Clocks") lands in the core at most 7 ``ring_clk``
cycles plus 3 ``clk`` cycles after the ring edge that takes that beat. The
holding register loads once every 7 ``ring_clk`` cycles, and the core
captures a transfer on the third ``clk`` edge after its load. A write whose
beat 2 comes before the release of ``rst_n`` goes with the first
configuration after the reset (section "Resets"). One made during the core's
wait lands within the bound above or with that first configuration, whichever
is later.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles (26.7 ns)
     - Empties every buffer, slot and FIFO, drops ``win_ready``,
       ``cur_ready``, ``vin_ready``, ``vout_valid`` and ``pt_out_valid``,
       clears the ``VECTORS`` and ``SINGULAR`` counts, which the registers
       show from the first snapshot after the 32-cycle wait, and marks the
       core's configuration as not landed. The ring keeps answering with its
       registers unchanged and may be written. The core takes no
       configuration during its wait. The first one it takes was loaded
       after the release, so it holds every write whose beat 2 came before
       the release, and it lands at most 7 ``ring_clk`` cycles plus 37
       ``clk`` cycles after the release. No block starts until it has
       landed.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles (148 ns)
     - Returns the registers to their reset values and drops
       ``ring_out_valid``. The core keeps running with its last landed
       configuration. The first transfer after the reset is loaded after the
       release, so it carries the reset values unless a write has come in
       between, and it lands at most 6 ``ring_clk`` cycles plus 3 ``clk``
       cycles after the release. The core takes the values at the first
       block start after that (``SINGULAR_EITHER`` at the first result
       assembled after it). ``VECTORS`` and ``SINGULAR`` read 0 until a new
       snapshot lands (section "Register ring").
   * - both
     - the longer of the two
     - as both together

No port accepts a transfer while the logic behind it is in reset: the
readies are low from the assertion of ``rst_n`` until at least two ``clk``
cycles after its release, and the ring ignores ``ring_in_*`` while
``ring_rst_n`` or its synchronizer holds the node in reset.

``rst_n`` is the core reset of the whole converter. The memory controller's
return path and the frame interpolator are reset with it, so read-return beats
in flight are discarded at both ends, and the controller holds
``pt_in_valid`` low from the assertion of ``rst_n`` until 3 ``clk`` cycles
after its release. The estimator and the window and block producers restart at
item 0, row 0.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. Configuration and
status cross between them by a four-phase request and acknowledge handshake
through two-flop synchronizers. The data of a transfer comes from a holding
register that has no reset. It loads only while no request is open and once
its own side has settled after a reset, which takes 32 ``clk`` cycles
(213 ns) after a core reset and 3 ``ring_clk`` cycles after a ring reset. By
then a request cut short by the reset has left the other side's
synchronizer. A receiver captures nothing until its own side has settled in
the same way. A request that it finds open before then is acknowledged
without a capture, and the sender loads its holding register again and
sends a new transfer.

A holding register therefore never changes while the other side may capture
it, and after a reset of either side every transfer that lands was loaded
after the release. The only exception is a transfer already in flight when the
sending side's reset begins. It can still land, with the values from before
the reset, up to 2 cycles of the receiving side's clock after the reset
begins.

The bounds in cycles that this document gives for the crossings hold with
``clk`` at 150 MHz and ``ring_clk`` at 27 MHz.
