Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below gives the failing case they
worked through, its severity, what the design does about it and the test or
run that covers it. Bench runs are named by their ``+test=`` argument in the
top-level testbench. A second round of cases came later from a reading of the
plan and the requirements; those are S1 to S4. A third round, C0 to C7, came
from a reading of the signed-off layout, its pin order, constraints, flow
scripts, checks and records, without running the flow. A fourth round, E1 to
E15, came from a review of the release 1.1 ECO's plan against the
requirements and the specification, made before any patch was accepted,
with the 1.0 reference model run on the blocks it names. Its words are
``vout_data`` in hexadecimal. A fifth round, P1 to P8, is the release 1.2
power plan, one row per plan item, read by one reviewer against the release
1.1 power breakdown before any RTL or clock change, and read again with the
trial layouts' logs once the leads and the spacing rule had changed. Trials
are named as in the release 1.2 run record. A sixth round, S5 to S17,
continues the S rows with the release 1.3 spare plan: the spare note, the
insertion and metal-only scripts and the rehearsal's configuration, read by
one reviewer on a trial layout's clock tree database, with the spares
inserted, legalized and counted there, before the rehearsal's list was
written. A seventh round, M1 to M16, is the one-reviewer review of the
release 1.4 change, held on its RTL patch and its list of changes against the
specification and the spare note, with the synthesized difference against
1.3 and the stage's result on the 1.3 routed database. Runs ``registers``,
``either``, ``either_change``, ``either_flight`` and ``either_resets`` are
the bench runs that release 1.4 adds. An eighth round, G1 to G13, is the
one-reviewer review of the release 1.5 plan (specification, section
"Timing at 150 MHz"), held on the plan, the trial of the 1.4 RTL at
6.666 ns and the first RTL and flow changes, with the reviewer's own short
bench runs at 4 and 8 lanes; its fixes were made before the release run. A
ninth round, A1 to A15, is the one-reviewer review of the release 1.6 plan
(floorplan note, section "Release 1.6"), held on the plan, the trial in the
1.5 arrangement at the die bound and the routed trials of the plan's
floorplan (a, d, h, i, j), each read by sign-off's slack and power checks.
Trials are named as in the release 1.6 run record. A tenth round, L1 to L14,
is the one-reviewer review of the lean configuration's change, held on the
RTL patch, the specification's section "Lean memory configuration", the
benches and their runs: the lean and full bench runs at four and eight
lanes, with a monitor bound into both buffers for the review that tags
every bank word with the window or block written into it and checks every
bank read against its pass, copies of the RTL with the faults that the
rows name, the lean unit benches, a lint of both configurations, the kit's
Liberty views at the slow corner and ``make release-netlist-checksum``.
Rows L15 to L22 continue that round with the floorplan of the lean trial,
read by one reviewer on the floorplan note (section "Lean configuration"),
the lean settings and ``flow/floorplan.tcl``, the run record of the trial
and the committed trial's own outputs at ff6d9d3 (placed DEF, logs,
congestion reports and map, floorplan check and path groups), with the
review's own counts from the placed DEF and the kit's LEF and a run of
``scripts/pin_sequence.py``, and nothing laid out again. Trials are named as
in the lean trial's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 25 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Current-block writes land on a bank that a lane is reading. Pass 1 of
       block n and pass 2 of block n-1 read both banks in every frame, and
       block n+1 is written into the bank of n-1.
     - Current-block writes work like window writes: lane reads first, a
       one-row skid buffer, ``cur_ready`` from a flop that drops while the
       skid buffer is full.
     - run ``buffer_ahead``; the wrappers' assertion that a single-port macro
       never sees a read and a write in one cycle
   * - R2
     - high
     - Coarse clock gates stop input traffic and the tail of a block: at
       quarter load, window k+1 arrives in frames that start no block.
     - Input registers, skid buffers, bank write paths and the ``vin_fifo``
       write port have leaf gates on their port's valid only. Coarse enables
       follow each unit's own scheduled work.
     - runs ``gaps`` and ``quarter``
   * - R3
     - high
     - The centre column as first drawn was too small for the lanes,
       accumulator and solver, at 72% to 78% local density.
     - The centre column runs the full core height; write paths, sequencer,
       ring and output port go above and below the strips.
     - first placement: the centre column at 53.2% local density, and a
       global-route estimate with free tracks everywhere once the pin
       channels carry soft blockages (runs record of the first placement)
   * - R4
     - high (estimate)
     - Power that does not fall with load must stay under 20% of full load
       for the quarter-load target, and the bus at random data plus an idle
       floor could reach 22% to 50%.
     - Bus traffic derived from the converter's read rate (valid one cycle in
       three, pixel data) in both load runs; 97% gated flip-flops aimed at.
     - power of the placed netlist with the three power runs' activity:
       10.6% of full load does not fall with load (first placement); on the
       routed netlist 12.6% (final sign-off)
   * - R5
     - medium
     - A block that starts off the frame boundary can run its first pass into
       the previous block's second pass.
     - A block starts only when the 32-cycle frame counter is 0.
     - run ``gaps``; the sequencer's assertion that commands are at least
       one pass apart
   * - R6
     - medium
     - A core reset in mid-traffic leaves the producers mid-window, and every
       later block pairs the wrong rows.
     - The interface requires the producers on ``clk`` to restart at row 0 of
       item 0 with ``rst_n``.
     - run ``core_reset``, with a transfer offered in the first cycle after
       the reset
   * - R7
     - medium
     - The configuration crossing breaks when one side resets alone: a ring
       reset during a capture could give a mix of old and default bits.
     - Transfer data comes from a holding register that is not reset and
       loads only while no request is open and its side has settled after a
       reset, so it stays still through a ring reset and three ring cycles
       after it. Each receiver captures only once its own side has settled,
       and acknowledges without a capture a request that it finds open
       before then, so the sender loads and sends again. The whole
       configuration is sent again continuously, and after a core reset no
       block starts until a transfer loaded after the release has landed.
     - runs ``ring_reset`` (reset in each cycle of a transfer),
       ``core_reset`` (core reset after a non-default write), ``startup``
       and ``reset_write`` (writes while the core is in reset) and
       ``status_reset`` (status reads from the first cycle after a ring
       reset); the control unit bench's check that the holding register
       stays still while the core holds an unacknowledged request
   * - R8
     - medium
     - A singular system can give a slightly negative determinant, which read
       as unsigned passes with full confidence; a threshold of 0 lets a zero
       determinant through to the reciprocal.
     - Signed comparison against ``max(0, THRESHOLD)``; a singular pass gives
       zero offset, zero confidence and the flag.
     - runs ``special`` and ``special_thr``
   * - R9
     - medium
     - Hold into the macro inputs was not budgeted: ``A_DIN`` needs 1.05 ns
       at slow and 0.41 ns at fast, ``A_ADDR`` 0.85 ns.
     - Macro clock pins taken early in the tree; the remaining hold cells
       counted in the size.
     - hold at the macro pins at both corners: with the SRAM clock gates
       ahead of the register tree every macro input holds with no delay cell
       (records of the first route and the clock power run)
   * - S1
     - medium
     - A core reset discards read-return beats in the two pass-through
       stages, and beats that arrive during the reset or before the
       synchronizer releases are lost, while neither end of the bus is told.
     - The interface states that ``rst_n`` also resets the controller's
       return path and the frame interpolator, which discard outstanding
       reads, and that ``pt_in_valid`` stays low until 3 cycles after the
       release.
     - run ``core_reset``: ``pt_out_valid`` low in reset, beats sent 3 cycles
       after the release arrive
   * - S2
     - medium
     - The plan gave two behaviours for a ring reset during traffic: no block
       starts until a configuration lands, or the core keeps running.
     - Only a core reset stops block starts. During a ring reset the core
       keeps its last landed configuration and takes the defaults at the
       first block start after they land.
     - run ``ring_reset`` with traffic running through the reset
   * - S3
     - medium
     - A threshold change at a block boundary splits the two passes of the
       block in flight, giving the first offset alone with the flag.
     - Each block captures the threshold at its start and uses it for both
       passes.
     - run ``thr_change``: every result matches one threshold, and the switch
       happens once
   * - S4
     - medium
     - At quarter load, coarse gates that stay open for the block starts of
       the last three frames leave clock power at 75%, so the target fails.
     - Each unit's coarse gate opens only in that unit's own scheduled
       cycles.
     - quarter load on the routed netlist: 39.1% of full load in
       standard-cell power, after the clock buffers ahead of the gates were
       cut from 2.13 to 1.41 mW (clock power run, final sign-off)
   * - C0
     - medium
     - The outline was fixed at RTL freeze but held by no limit, so a later
       layout could grow the die unnoticed.
     - The die area joins the specification's limits as a goal of at most
       3,361,000 um2.
     - sign-off goal ``die_area_um2``: 3,360,975 um2
   * - C1
     - high
     - The SRAM access check could not fail. Each wrapper asserted that its
       enable implied its own read or write, which the enable is built from,
       so a needless read passed every run.
     - Each unit checks every enable against the stage that consumes it: a
       read must be captured and used, a write must store the oldest accepted
       transfer not yet written. Totals of enabled against needed cycles are
       printed per macro group in every run.
     - every bench run; sign-off faults ``window_read_both_halves`` and
       ``vin_read_every_command``, which the old check passed in all twelve
       runs
   * - C2
     - high
     - The pass-through pins were bunched in one 220 um band and out of bit
       order (200, 150, 100, 0, 50, 201, ...), so both neighbours would
       reorder 272 bits. The pin row walker kept the distance it had already
       subtracted and fell back into the first stretch.
     - Pins walk merged, non-overlapping stretches of shared macro height in
       bit order, bit ``n`` level on both edges, spread over 647 um because a
       compact band would take every Metal5 track over the centre column.
     - floorplan check ``bus order`` and ``pass-through heights``, which fail
       on the earlier DEF and on one moved pin
   * - C3
     - medium
     - The die was 1.481:1 (2,217.60 x 1,496.88 um) around a 1.5:1 core.
     - West and east margins of 33.60 and 34.44 um make it 2,245.32 x
       1,496.88 um, 1.5:1, with the core unchanged.
     - floorplan check ``die aspect``, which fails on the earlier DEF
   * - C4
     - medium
     - ``scan_en`` was a constant in both modes, so its buffer tree to 4,028
       flops was never timed.
     - The shift mode leaves ``scan_en`` free with 10 ns of input delay, and
       its crossing to chain 7 is bounded by one shift period. The flow lifts
       the functional mode's constant before it reads the shift constraints.
     - sign-off slack and crossings in the shift mode; the routing stage's
       report of the enable's worst paths
   * - C5
     - low
     - Four surviving mutants were argued unobservable, not shown.
     - Mutants 13 and 21 are proved equal to the original at the ports of
       the module they touch, from reset, with the equivalence checker.
       Mutant 8 shows only in timing (the command registers load half a
       cycle early with values that no reader uses), and 109 changes nothing
       that the interface specifies in reset; both stay listed as argued.
     - ``make equiv-mutants`` in CI, which fails on a wrong-bit variant of
       each proved mutant
   * - C6
     - low
     - The top level ran only at four lanes, so the 8-lane derivative was
       integrated nowhere.
     - The bench builds the top with ``LANES`` = 8, and CI runs the workload
       and a core reset at eight lanes.
     - ``make bench-lanes8`` in CI: 32.000 cycles per vector; a broken lane 7
       fails both runs
   * - C7
     - low
     - The quarter-load margin rested on the router's power figure alone,
       the fast-corner hold path was unnamed and the stricter antenna deck
       was a hand run.
     - Sign-off's own power on the quarter and idle runs is recorded beside
       the script's, the worst hold path is named in the run record, and the
       stricter deck runs in ``make signoff`` and fails on any marker.
     - ``make signoff`` (``antenna_strict``, which fails on an inverter with
       200 um of Metal1 on its input); run record of the release
   * - E1
     - none
     - The fallback with the first offset at -8 and +8, each axis and mixed:
       still#40, mv (9, 8), det1 18871, det2 0, o1 (+8, -8) leaves 1.0
       singular with offset 0, and 1.1 with offset (+8, -8), confidence 0.
       The warp is the solver's first-pass result, which the solver clamps
       to -8..8, so its five bits are exact.
     - none needed
     - blocks 0 to 7 of the 1.1 ``fallback`` set, and one fallback in each
       1.0 set; ``warp_in_range``
   * - E2
     - low
     - No fallback block near ``ref`` saturation: mv (1023, 511) with
       o1 (+8, -8) gives ``03fc1fff`` in 1.1, mv (1024, 512) with o1 (-8, -8)
       steps back inside to ``03fe1ff8``. The second stage is unchanged and
       matches the rule for every 16-bit mv and offset in -8..8, but only in
       that range.
     - fallback blocks with ``ref_x`` and ``ref_y`` at, beyond and just
       inside saturation; an assertion that the warp lies in -8..8
     - blocks 8 to 21 of the 1.1 ``fallback`` set, in run ``special_thr``;
       ``warp_in_range``
   * - E3
     - low
     - No block with det2 exactly at a threshold above 0. At THRESHOLD =
       15516 with det2 = 15516 the block falls back (``04001ff0``); at 15515 it
       solves (``04021ff0``). A sign-extended threshold of 65535 would solve a
       block that must fall back.
     - blocks with det2 equal to a threshold above 0 (8919) that fall back,
       and blocks one above it that solve; no block at 65535 was added
     - blocks 22 to 25 of the 1.1 ``fallback`` set, in run ``special_thr``;
       the control unit bench draws det at T - 1, T and T + 1. Threshold
       65535 stays a listed weakness of the 1.1 bench
   * - E4
     - none
     - THRESHOLD changing between the passes of one block: special_thr#61 at
       its captured threshold 8919 gives ``00063fd8``; had the second pass
       seen 0 it would give ``10057fe8``. Both passes read one captured entry.
     - none needed
     - runs ``thr_change`` and ``ring_reset`` with 1.1 expectations
   * - E5
     - none
     - Interleaved blocks: block 4's first result writes context entry 0
       before block 3's second result reads entry 3, and entry 3 is reloaded
       only after its last read, at both lane counts.
     - none needed
     - the workload at 4 and 8 lanes with 1.1 expectations
   * - E6
     - none
     - A first-singular block whose solver offset is not 0 (det1 = 2975,
       o1 (-8, -8), THRESHOLD = 2975): the sequencer stores a warp of 0, so
       1.1 gives ``80000000``.
     - none needed
     - ``singular_warp_zero``; block 55 of ``special_thr`` has det1 equal
       to its threshold
   * - E7
     - low
     - Nothing stated why a second result can never read a context entry
       left over from before a core reset, which 1.1 would now pass on as an
       offset.
     - ``context_written_first``: a simulation-only mask, cleared by the
       reset, asserts that every second result reads an entry that its first
       pass wrote
     - the assertion in every 1.1 run, ``core_reset`` and ``resets`` among
       them
   * - E8
     - none
     - Context registers have no reset and hold scan values after test; 1.1
       passes the warp through where 1.0 forced 0.
     - none needed: every entry is written before it is read (E7)
     - four-state reset check on the patched RTL and the ECO netlist
   * - E9
     - medium
     - The interface defined ``singular`` as "either pass was singular", and
       the specification's result formula had only the 1.0 rule.
     - both rules, by release, in the specification (section "Threshold and
       result") and the interface (``vout_data``)
     - this review of the documents
   * - E10
     - medium
     - ``SINGULAR`` reads less in 1.1 for the same input (special_thr 22 to
       20, thr_change 8 to 7), and a fallback cannot be told from a block
       that barely solved.
     - ``SINGULAR`` keeps counting vectors handed out with ``singular`` set;
       the interface and the integration notes say that 1.1 counts
       first-pass-singular blocks alone
     - the top-level bench's status check, which counts bit 31 of accepted
       words
   * - E11
     - medium
     - Every fallback in the 1.0 sets has both first offsets at +8 or -8,
       so a variant that kept only the warp's top bits would pass.
     - the 1.1 ``fallback`` set holds blocks with one axis of the first
       offset inside the range (every one still has the other axis at 8 or
       -8, a listed weakness); the control unit bench's result rule follows
       1.1 and draws offsets across -8..8
     - run ``special_thr`` with the ``fallback`` set; the control unit bench;
       mutants of the patched RTL
   * - E12
     - low
     - Regenerating the cases with a patched model could change the test
       inputs themselves, since the generator selects blocks on the model's
       ``singular`` field.
     - the patched generator selects the 1.0 sets' blocks by the 1.0 rule,
       so their inputs stay the same and only expected words change
     - ``make eco-model-test``, which compares the 31 regenerated input files
       with the 1.0 ones
   * - E13
     - medium
     - The plan did not name the 1.1 hand-off, the power runs on the ECO
       netlist or the README's table for 1.1.
     - ``make signoff`` runs the ECO's own checks, power runs and hand-off;
       the 1.0 hand-off stays buildable
     - ``make signoff``; the README's release 1.1 section
   * - E14
     - low
     - ``ID`` stays 0x4D56, so software cannot tell the releases apart.
     - kept, since a new ID would change the ring's registers; the interface
       says the release is known from the chip's own identification
     - none
   * - E15
     - none
     - Confidence, pass-through, rate and loop: ``final_confidence`` and
       ``final_vector`` keep their functions, and the 11 listed registers are
       exactly those whose next state changes.
     - none needed
     - the ECO's first step, which stops unless exactly those 11 change;
       the proofs of the ECO netlist
   * - P1
     - note
     - The 349 balancing delay cells behind the gates are the plan's first
       candidate, but their power scales with load (29% at quarter load),
       so cutting them lowers full-load power and raises the quarter ratio.
     - left as they are; ``read_side_gate`` is not split
     - ``make power-breakdown``, row ``clk behind the gates, delay cells``
   * - P2
     - must-fix
     - The pass-through columns, delayed to the latest arrival in 1.1, need
       hold delay at their pins. The first reading asked for equal leads, a
       bound after a gate is moved, a window check and a fast-corner hold
       check. In the second reading, leads of 0.25/0.0 and 0.30/0.05 ns
       (trials r12 and r13) stopped at the window check, because a lead aims
       only the latest register and a column spreads over 0.17 to 0.19 ns,
       and an output lead of 0 still left output registers up to 0.21 ns
       early, so their ports kept delay cells.
     - the input column's latest register leads the mean by 0.20 ns and the
       output column's lags it by 0.15 ns; the tree step stops if a register
       lies outside 0.4 ns of the mean or if a pattern matches no gate
     - the tree step's checks; sign-off's hold, port skew and clock-gating
       checks at every corner; trials r14 and r16
   * - P3
     - note
     - Dropping ``sg13g2_buf_16`` leaves fewer root nets with fanout to
       spare, so a gate moved up the root finds a tap further away.
     - buf_2 to buf_8 in the tree, a buf_8 root; the move reports its
       distance
     - sign-off's clock slew and skew checks; the tree step's log
   * - P4
     - should-fix
     - The threshold and status holding registers keep their D-side enable,
       so a gate whose enable is stuck at 1 passes every run and only loses
       the power that it was added for.
     - assertions that each gated clock rises only in a capture or load
       cycle or in test mode, beside those that no captured value is lost
     - the deliberate test bugs ``threshold_gate_closed``,
       ``status_gate_closed``, ``threshold_gate_open`` and
       ``status_gate_open``; run ``thr_change``; mutants; equivalence proof
       of the synthesis
   * - P5
     - should-fix
     - The spacing rule was first given by net name, which missed the
       repeater nets that carry most of the wire between the columns, and
       the router drops the rule where it meets congestion.
     - the rule follows each register's nets through buffers, inverters and
       delay cells (1,862 nets); the router's drops stand as a listed
       weakness
     - trials r10 and r15 against r7; ``make power-breakdown``, rows of the
       pass-through bus
   * - P6
     - note
     - Sizing recovery (power recovery in repair, spending slack for area,
       power-priced placement) was tried on trial layouts whose records
       were not kept.
     - not used
     - none
   * - P7
     - should-fix
     - One SRAM gate (window bank 7) is still moved up the root, 367 um from
       its macro, a wire that toggles in every cycle.
     - not done in 1.2; listed open. Traced in 1.3: the gate is pulled
       from its pins by the legalizations of the delay rounds and by the
       setup repairs (80, 86, 107 and 110 um), and then no longer leads the
       registers, so it goes up the root. The long wire lies behind the gate
       (0.39 uW at full load) and to the SRAM behind its buffer (3.50 uW),
       toggling only in access cycles. Holding the gates at their pins
       (tried from the 1.2 placement) sent 7 of 12 gates up the root with
       clock wire that toggles in every cycle, +0.70 mW at full load and
       0.23 ns less setup slack, so the gates stay where the repairs leave
       them.
     - the tree step's log, line ``moved up``; the trial of held gates
   * - P8
     - note
     - Operand isolation in the lanes, solver and interpolator: their logic
       scales with load (21% at quarter load, 0.019 mW at idle), so there is
       nothing that does not scale to cut. The rows that stay on at idle are
       the clock gates (0.152 mW), the sequencer's registers (0.151 mW) and
       the ``ring_clk`` network (0.059 mW).
     - not done
     - ``make power-breakdown``
   * - S5
     - high
     - The scan shift check counts every cell with a scan input as a chain
       member, so a netlist with spares fails it (4,028 flops in the chains
       of 4,140), and the gated share counts the spare flops as ungated
       (96.2% falls to 93.6%).
     - both leave out a flop whose clock is driven by a tie cell and say
       how many; a spare clocked from a real net outside any chain still
       fails the scan check
     - ``make own-checks``; the scan check on a netlist with one spare's
       clock moved to ``clk`` (4,028 of 4,029)
   * - S6
     - high
     - No list of changes was committed, so the rehearsal could not run.
       Sign-off's frozen check could not read the router's database as its
       start (a newer schema).
     - ``eco/rehearsal.tcl`` swaps four cells in four clusters; the
       ``[frozen]`` start is the release DEF
     - ``make rehearsal``
   * - S7
     - high
     - A swap takes the whole wire off each touched net, Metal5 included,
       and the detailed router moves neighbouring wires. 280 of the 286
       spare-kind cells in the west pass-through column sit on nets with
       Metal5 wire, so holding Metal5 cannot be promised.
     - the global route of a change keeps off Metal5; the held layers are
       the grid's top layers, and ``layer_changes.py`` fails a change that
       touches one of them. Holding Metal5 was tried and failed on six
       swaps, each moving one or two neighbouring Metal5 wires.
     - ``make metal-eco``, the rehearsal's frozen check
   * - S8
     - high
     - A new register needs new nets (mux to flop, flop to mux and to the
       next scan input), and ``connect_pin`` could neither create a net nor
       see two drivers or a ninth load.
     - ``new_net``, ``tie_pin`` and a driver and fanout check in
       ``connect_pin``
     - not exercised by the rehearsal, which only swaps cells; release 1.4
       makes three registers from spares (row M14)
   * - S9
     - medium
     - 263 of the 658 nets with flop or gate clock pins hold eight loads, so
       a new register may find no clock slot near it. A cluster among the
       ``ring_clk`` registers of chain 7 has a chain-7 flop as its nearest
       scan neighbour, and a ``clk`` register stitched there makes a mixed
       chain whose hold is never timed.
     - rules in the spare note: a bank of new registers goes behind the
       cluster's clock gate on a branch net with room, and a used flop joins
       a chain of its own clock
     - from release 1.4, the stage's clock check, shown by
       ``make r14-eco-faults`` (row M15)
   * - S10
     - medium
     - A used spare clock gate keeps SCE on its tie, so the registers behind
       it do not shift in test mode.
     - rule in the spare note: SCE goes to ``test_mode``; ``swap_cell``
       moves it with the other pins
     - the scan shift check on a fix's netlist; from release 1.4 also the
       stage's test-enable check, shown by ``make r14-eco-faults`` (row M15)
   * - S11
     - medium
     - A metal-only change can add no diode, and a new net of 200 um or more
       can break the antenna rule, while the stage only printed the count.
     - the stage stops on any router, antenna or wiring fault; the strict
       antenna deck runs on the rehearsal's GDS
     - ``make metal-eco``, ``make rehearsal``
   * - S12
     - medium
     - The stage reports no timing, and a spare 100 um away adds about
       15 fF of clock wire to a leaf net, with no delay cell to mend hold.
     - the fix's sign-off times both modes at every corner; the spare note
       says that hold can only be mended with the cluster's buffer and
       inverters
     - the rehearsal's sign-off: setup and hold against release 1.3 in its
       run record
   * - S13
     - medium
     - Reach is measured straight through the macros: a channel gate with a
       cluster 173.5 um away behind a macro needs about 390 um of wire. The
       reach target was not judged on the release.
     - reach stays Manhattan, as specified; the spare report is an own
       check of ``make signoff``, and the note says that channel clusters
       are intended
     - ``make own-checks``
   * - S14
     - low
     - ``swap_cell`` needs the same master, so the 319 ``sdfrbpq_2``, 791
       ``inv_2`` and 874 ``buf_4`` cells have no spare of their own.
       Replaying the 1.1 change needs six ``o21ai`` near the result
       assembly; the sixth is 306 um away.
     - not changed; a fix of another drive strength uses ``connect_pin``
     - none
   * - S15
     - low
     - A fix that needs the falling edge would put a lock-up in a chain.
     - rule in the spare note: retime to the rising edge
     - the scan shift check
   * - S16
     - low
     - The hand-off netlist carries spare flops on a tied clock and cells
       that drive nothing, which a chip-level netlist sweep would delete.
     - the integration notes name the spares and ask the chip team to keep
       them
     - none
   * - S17
     - note
     - Spare leakage is about 3.5 nW a cluster at the typical corner, and
       the tie cells are not spare area.
     - none needed
     - sign-off's power check
   * - M1
     - high
     - A ``CONTROL`` write while a block is in flight. Had the bit been taken
       at the block's start for some fields and at its assembly for others,
       or had ``SINGULAR`` counted by the bit of another cycle, a block could
       leave with offset 0 and ``singular`` clear, or be counted against its
       own bit 31.
     - The bit is read once, on the edge that assembles the result, and one
       net (``singular_fallback``) clears the offset and sets ``singular``.
       Confidence is already 0 for any singular pass. ``SINGULAR`` counts
       bit 31 of the result as it leaves.
     - the RTL assertion ``fallback_one_value``; runs ``either_flight`` (the
       bit changed at full load, every result one of its block's two
       results in every field) and ``either_change``
   * - M2
     - medium
     - A ring reset with the bit at 1. ``CONTROL`` returns to 0 at once, but
       the core copy keeps 1 until the reset value's transfer lands, so the
       results assembled until then still follow the 1.0 rule.
     - Kept, as for the threshold (row S2): the core runs on its last landed
       configuration and takes the reset value when its transfer lands, at
       most 6 ring cycles and 3 core cycles after the ring reset's release.
       The specification and the interface say so.
     - runs ``registers`` (ring reset with the bit set, ``CONTROL`` reads 0)
       and ``either_resets``
   * - M3
     - medium
     - A core reset with the bit at 1. The core copy resets to 0 while
       ``CONTROL`` holds 1, so a block could follow the 1.1 rule although
       software chose the 1.0 rule.
     - The core takes no transfer during its 32-cycle wait after the reset,
       so the copy returns to ``CONTROL``'s value with the first transfer
       loaded after the release, and no block starts until it has landed.
     - runs ``either_resets`` (core resets at each cycle of the frame and at
       each offset of a transfer that changes the bit) and ``startup`` and
       ``reset_write`` (``CONTROL`` written while the core is in reset)
   * - M4
     - high
     - The holding register while a request is open. Had bit 16 loaded
       while the core may capture it, the core could take a new bit with an
       old threshold, or a bit that is changing.
     - Bit 16 loads under the threshold bits' enable, only while no request
       is open and the ring side has settled after a reset. A ``CONTROL``
       write during an open request waits in ``CONTROL`` and goes with the
       next transfer.
     - the RTL assertion ``threshold_captured``, which now compares both
       fields with the holding register; sign-off's crossings check on
       mvr-1.4 (holding register to ``cfg_singular_either``, qualified, in
       both modes); run ``either_resets``
   * - M5
     - high
     - The chains' new order. The new registers join chains 0 and 7, which
       grow from 561 to 562 and from 98 to 100 flops. A 1.3 pattern on 1.4
       would misplace every bit after the insertion point, by 1 in chain 0
       and by 1 or 2 in chain 7.
     - Every test pattern of 1.3 must be regenerated for 1.4. The
       integration notes give the new lengths.
     - ``scripts/scan_shift_sim`` on the 1.4 netlist (256 bits out of every
       chain); no run covers the regenerated patterns
   * - M6
     - medium
     - The clock of each new register. A flop on another leaf than its chain
       neighbours gives its scan links leaf-to-leaf skew, with no delay cell
       to mend the hold, and a spare clock gate would bring a test enable to
       wire.
     - Each new flop takes the leaf of its chain neighbours: ``CONTROL``
       ``clknet_leaf_6_ring_clk`` (7 to 8 loads), the holding bit
       ``clknet_leaf_9_ring_clk`` (7 to 8), the core copy the threshold
       capture's gated leaf ``clknet_leaf_3__00861_`` (4 to 5). No clock gate
       is used.
     - sign-off's slack check on mvr-1.4: functional setup +0.506 ns and
       hold +0.0786 ns, as in 1.3 (+0.506 and +0.078 ns); the stage's clock
       check (row M15)
   * - M7
     - low
     - The reset of the holding bit. The spare flop's reset pin is held low
       while it waits, which would keep bit 16 at 0, and on a reset net a
       ring reset could change the bit while the core captures it (row R7).
     - The reset pin goes to the constant 1 (``net1006``) of the other
       holding bits. The holding register has no reset, and from release 1.7
       it does not load during a ring reset or the three ring cycles after
       it.
     - ``make r14-equiv-layout``; the control unit bench's holding register
       check
   * - M8
     - medium
     - The fanout limit. ``reg_address[0]`` had room for one more load only,
       and the new decodes need it in several gates. The two ring leaves of
       the new flops reach 8 loads. ``connect_pin`` stops on a ninth load.
     - A spare ``buf_2`` in c04 carries a copy of ``reg_address[0]`` to the
       new decodes. The two ring leaves are full after 1.4, so a later ring
       register there needs another leaf.
     - the fanout check of ``connect_pin`` in the stage's run of the 1.4
       list; no fault list breaks it
   * - M9
     - medium
     - The long ``SINGULAR_EITHER`` net. The core copy stands in c08 beside
       the threshold's copy, and the result assembly uses the bit in c34,
       about 1.4 mm away. One spare output over that length would give the
       bit a slow edge at the far end.
     - A spare ``buf_2`` in c21, half way, repeats the net.
     - sign-off's slack check on mvr-1.4 (functional setup +0.506 ns, as in
       1.3)
   * - M10
     - medium
     - The second pass's singular flag is no single net in the layout. It
       folds into ``block_singular = or3(det[31], context_singular[final_index],
       net15000)``, and the random-simulation net match first took
       ``_03081_``, the first pass's compare, for it, because uniformly random
       determinants never fall in the small positive range.
     - The change uses ``det[31] | net15000``, and the matcher now draws the
       determinant's upper half mostly zero. The net match stays a weakness
       of the method: equivalence decides.
     - ``make r14-equiv`` and ``make r14-equiv-layout``, both equivalent
   * - M11
     - low
     - NOR, NAND and AND from other kinds. Spares cannot change the kind mix.
       A cluster has one ``nor2`` and one ``nand2`` and no AND, while offset
       bits 0 to 2 (driven by inverters in 1.3) take a NOR on the
       inverter's input and bits 3 and 4 (driven by ``a22oi`` and ``a21oi``)
       need an AND.
     - ``a21oi`` and ``a22oi`` with paired inputs serve as NOR2, ``o21ai``
       with A1 and A2 paired, or ``a21oi`` and ``a22oi`` with their B inputs
       on the tie, as NAND2, and an AND is a NAND with an inverter or a
       ``mux2`` with the complement on A1. No kind was missing.
     - ``make r14-equiv-layout``
   * - M12
     - high
     - Metal5 changing. The global route keeps the change's nets off Metal5,
       but the detailed router still moves neighbouring wires there, so
       Metal5 cannot be held, as in the rehearsal (row S7).
     - Metal5 is not held. The held layers are TopVia1, TopMetal1, TopVia2
       and TopMetal2, and Metal2 to Metal5 with Via1 to Via4 change
       (121 nets).
     - sign-off's frozen check on mvr-1.4 (9 of 9 items);
       ``scripts/layer_changes.py``
   * - M13
     - medium
     - The ``REVISION`` read. Bits 2 and 8 are 1 in both ``ID`` and
       ``REVISION``, and bit 8's ``ID`` term (``_01553_``) also feeds four
       high bits, so widening that term would set those bits in a read of
       ``REVISION``.
     - The ``ID`` term of bits 2 and 8 widens to a served read with address
       bits 1 and 0 low, bit 8 takes a new term of its own in place of the
       shared one, and bit 0 adds the read of ``CONTROL`` at address 5.
     - run ``registers``; ``make r14-equiv-layout``
   * - M14
     - note
     - Row S8, a register built from spares, is exercised by 1.4: three spare
       flops become the synthesized registers, and their next state and
       decodes come from 38 spare gates on new nets.
     - ``use_flop`` and ``use_gate`` in the stage, with the driver and
       fanout check of ``connect_pin``
     - ``make r14-equiv-layout``; ``scripts/scan_shift_sim`` on the 1.4
       netlist
   * - M15
     - note
     - Rows S9 and S10 are checked by the stage from 1.4: a used flop's
       clock root must equal its chain neighbours', and a used spare clock
       gate's test enable must lead to ``test_mode`` through buffers, with
       no inversion.
     - both checks stop the stage
     - ``make r14-eco-faults``: four change lists (a ``CONTROL`` flop on
       ``clk`` in the ring chain, a gate with its test enable on the tie,
       one inverted by a spare inverter, a good gate), each stopping on its
       own message
   * - M16
     - medium
     - The names of the used spare flops. A flop renamed after its register
       is, to sign-off's ``frozen`` check, a cell removed and another added,
       so the first 1.4 sign-off run counted 3 and 3 against goals of 0,
       although no cell of the base layers changed.
     - The flops keep their instance names, and the stage writes a map from
       instance to register. The map renames them for the equivalence proof
       and the path report, and goes with the hand-off; sign-off's ``equiv``
       and ``rtl`` checks pair them unaided.
     - sign-off's ``frozen``, ``equiv`` and ``rtl`` on mvr-1.4;
       ``make r14-equiv-layout``
   * - G1
     - high
     - Full-load power against the 40.2 mW goal. 36.2 x 150/135 = 40.22 mW
       and the 1.4 layout scales to 39.60 mW, but the trial at 6.666 ns
       already read 40.32 mW, and the first cut of the solver added 434 flops
       behind new gates (0.33 mW, 40.27 mW in all).
     - The solver's long paths get two cycles instead of registers (three
       valid flops), and the setup margins went back to 1.4's after a run
       with 0.25 ns at the clock tree inserted 881 buffers there. The clock
       tree's leaves are at most ``buf_4``, delay chains start on a
       ``buf_2``, and hold is repaired to 0.03 ns (specification, section
       "Timing at 150 MHz").
     - sign-off's ``power_mw`` goal; the quarter and idle ratios by the power
       runs and sign-off's own runs (release 1.5 run record)
   * - G2
     - high
     - The trial missed the +0.20 ns goal outside the solver: lanes +0.110 ns
       (``lane_count`` to ``gradient_y``) and the pass-through gate's enable
       +0.082 ns, and its routed slacks came from the flow's extraction with
       a tenth of the LEF's cut resistance.
     - The extraction takes the LEF's cuts once routed and a fitted slow
       factor; the pass-through gate's clock is delayed ahead of it. The
       lanes met after the solver change without RTL work.
     - ``make path-groups`` on the release database; sign-off's setup goal
   * - G3
     - medium
     - The pass-through input gate with a delay cell in front: if its
       registers still came later than their target, ``move_gate_up`` would
       take the gate's clock off the delay cell's net and drop the cell, and
       the enable would fall back to +0.08 ns without a message. The plan's
       column budgets also left out the columns' leads (2.15 and 2.60 ns,
       not 2.35 and 2.75).
     - The clock tree stage stops in that case; the specification's budgets
       are corrected.
     - the stage's own error; sign-off setup at the gate's enable
   * - G4
     - medium
     - An SRAM read with a late macro clock. The 1.2 ns lead is set once at
       5_2, and repairs and spares move the gates after it; with the 5%
       derate the wire budget is 6.666 + 1.2 - 5.72 - 0.22 - 0.35 = 1.57 ns,
       not 1.85, and every 0.1 ns of lead lost comes off it.
     - The clock tree stage reports every SRAM clock's lead at its end and
       stops under 1.2 ns; the specification's arithmetic is corrected.
     - ``5_cts: ... leads by`` lines of the stage log; sign-off setup and
       hold at the macros
   * - G5
     - medium
     - Throughput headroom of the 144 Hz variant: one vector per 32.15
       cycles needed, one per 32 given, so the block may skip at most one
       frame in 213 vectors, which happens when an input is late at frame
       count 30 or ``vout_fifo`` is full.
     - The integration notes state what the producers and the consumer must
       keep up.
     - ``workload`` reads 32.000 cycles per vector with inputs kept ahead; no
       run models the variant's input rate (not covered)
   * - G6
     - low
     - The reset ports are bounded to one core period (6.666 ns) in the
       shift mode too, where the test bypass takes ``rst_n`` to every flop;
       1.4 read +0.963 ns there at 7.407 ns.
     - Kept: the clock tree stage's shift repair buffers the reset trees,
       which are static in function and cost no power.
     - sign-off shift setup (at least 0)
   * - G7
     - low
     - Numbers left at 135 MHz in the integration notes, the README and the
       control unit bench, and the locked clock limit of 7.407 ns, which is a
       ceiling and still holds.
     - The documents and the unit bench are brought to 150 MHz; the locked
       limit is not changed.
     - documents; ``make unit``
   * - G8
     - note
     - A clock gate enable from the sequencer near the root has about
       6.666 - 1.75 - 0.22 - setup = 4.6 ns; the trial's worst such enable
       after the pass-through gate was +0.498 ns.
     - none needed
     - ``make path-groups`` (clock gates group); sign-off setup
   * - G9
     - note
     - The ring crossings at a clock ratio of 5.56: configuration data has at
       least 13.3 ns against its 6.666 ns bound, status 74 ns, and the
       settle wait of 32 ``clk`` cycles (213 ns) exceeds the 3 ring cycles
       needed.
     - none needed
     - runs ``registers``, ``thr_change``, ``ring_reset``, ``either_change``
       and ``either_resets`` at 6.666 ns; the control unit bench at 5.56
   * - G10
     - note
     - Reset lengths stay in cycles: 4 ``clk`` cycles (26.7 ns), 4 ring
       cycles (148 ns).
     - the interface document gives both
     - runs ``core_reset``, ``resets``, ``either_resets``; the reset
       unknowns check at the new clock
   * - G11
     - note
     - Hold at the fast corner does not depend on the period; the delay
       cell ahead of the pass-through gate leaves its registers' arrival
       unchanged.
     - none needed
     - sign-off ``hold_slack_ns``
   * - G12
     - note
     - The one-value rule (row M1) with ``B`` = 13: the bit is read on the
       assembly edge, a context entry lives 85 cycles of the 128 before its
       reuse at 4 lanes, and the bench's assembly bound does not include
       ``B``.
     - none needed
     - assertion ``fallback_one_value``; runs ``either_flight``,
       ``either_change``, ``either_resets`` at 4 and 8 lanes
   * - G13
     - note
     - The sums' spacing with the solver's longer hold of the system
       registers: sums come 8 cycles apart at 8 lanes and 16 at 4, back to
       back included, and a core reset clears every valid.
     - ``a_sums_spaced`` asks for seven
     - the assertion, seen live (a copy that asks for nine fails in
       ``workload``); ``backend`` unit runs with gaps of 0
   * - A1
     - medium
     - Channel overflow at global route. Trial i had 609 gcell edges over
       the adjusted capacity by 835 tracks at the route stage's first global
       route, against 670 and 799 on trial a and 88 and 101 on release 1.5.
       Of the 177 tracks over inside the channels, 136 lay in the quarter by
       the pass-through columns, on the bus's nets, and 41 at the mouths
       that the plan's count of 262 tracks covers. Every overfull edge had
       free tracks beneath it, and detailed routing ended with no violation.
     - The 80 um channels stay, from the pin count. The plan quotes the route
       stage's figures by region; the release's trial u read 466 edges and
       667 tracks, fewer than trial a, all with free tracks.
     - ``make congestion-map`` in ``make signoff``; the route stage stops on
       overflow beyond the free tracks
   * - A2
     - medium
     - The centre column's density around the solver. The column narrows
       from 448.3 to 339.8 um. Routed, trial i filled it to 67.3% against
       56.1% on release 1.5, with 50 um squares up to 94% at the mouth
       between ``win_bank6`` and ``cur_bank0``, and the solver's registers
       spread from x 354 to 1,652 um. Its endpoints read +0.441 ns at
       sign-off with 46 under 0.75 ns (1.5: 13). At a density of 0.80 the
       column reached 71.6% and fast-corner hold +0.011 ns.
     - The plan takes 0.75, between the trials at 0.70 and 0.80, since it gave
       the most setup slack (trial p, +0.347 ns) with hold at +0.047 ns; the
       column is 69.2% full on trial u. No limit on a region's density is
       checked; the floorplan check reports each region.
     - ``scripts/check_floorplan.py`` region notes (report only); sign-off
       setup and hold
   * - A3
     - medium
     - The pass-through crossing at 40 um columns. On trial i the input ports
       read +0.686 ns, ``pt_in_valid`` to the input gate's enable
       +0.322 ns, the output ports +1.421 ns and the crossing +2.764 ns, all
       inside the 4.1 ns and 3.7 ns budgets. The input column's registers
       were clocked from 0.437 ns before the mean arrival, 13 ps inside the
       flow's 0.45 ns window, and the columns and margins held 280 of the
       route stage's overfull tracks (75 with 60 um columns).
     - The columns stay at 40 um, which gives the centre column 40 um. Port
       skew stays sign-off's to judge (at most 0.5 ns with macros); the
       clock tree stage keeps its 0.45 ns window. A 50 um column was not
       tried.
     - sign-off setup and hold at the ``pt_*`` ports and its clocks check in
       the release run
   * - A4
     - low
     - An SRAM read into its capture flop with the macro's clock late. The
       clock tree stage stops under a lead of 1.2 ns on estimated wires, and
       nothing checked the lead on the routed layout. With each lead cut to
       1.2 ns the worst read would still have +0.463 ns on trial i. The
       worst reads are the current banks, whose capture flops stand in the
       south band under ``cur_bank0``, not at a channel mouth.
     - The tree aims 0.10 ns past the lead. ``make clock-insertion`` gives
       every SRAM clock's lead on sign-off's parasitics and stops under
       1.2 ns (seen to stop with the lead set to 1.7 ns). The plan names the
       current banks' reads.
     - ``make clock-insertion`` in ``make signoff``; the ``5_cts`` lead lines
   * - A5
     - low
     - Hold at the fast corner in a denser placement. Trials i, j and a read
       +0.058, +0.057 and +0.061 ns against +0.075 ns on release 1.5, and
       trial h (0.80) +0.011 ns. Trial i held 1,295 hold cells (0.196 mW;
       1.5: 977, 0.154 mW).
     - The hold margins stay at 0.03 ns and the density at 0.75, which read
       +0.047 ns (p) and +0.065 ns (u).
     - sign-off ``hold_slack_ns``; the route stage's ``6_4`` report
   * - A6
     - low
     - IR drop on the smaller grid, limit 1.6%. The pins, widths and 60 um
       pitch stay, the core is shorter and power is about the same, so the
       drop should stay near 1.5's 0.50%, but no trial ran sign-off's ``ir``
       check.
     - Sign-off's ``ir`` check in the release run gives the figure.
     - sign-off ``ir_drop_pct``
   * - A7
     - note
     - Spare reach at the strips' ends. Trial i has 55 clusters and 110 spare
       flops, every register and clock gate within 174.4 um, worst
       ``cur_bank0``'s clock gate in the west channel; the strips' ends read
       172.1 and 158.2 um.
     - The 160 um radius, 20 um grid and 175 um reach stay.
     - ``scripts/spare_report.py`` in the own checks
   * - A8
     - medium
     - The floorplan check's utilization window. Every trial passed the
       first 1.6 bands (60 to 66% placed, 60 to 70% routed), and 66% of the
       core allows the cells to grow by 28%, not a tenth.
     - The bands are 61 to 64% placed and 63 to 67% routed, with their real
       growth in the settings' comment. The 1.5 layout fails them.
     - ``make check-floorplan`` in CI; the own checks of ``make signoff``
   * - A9
     - high
     - Full-load power against 40.2 mW. Trials i and j read 40.302 and
       40.349 mW against 40.059 mW on release 1.5. The cut from trial a's
       41.24 mW is not a margin to the goal.
     - Leaves of up to six clock pins take a ``buf_2``, which cut 0.28 mW on
       trial p's placement; trial u read 40.149 mW. Power recovery on the
       global routes (40.25 mW) broke shift-mode setup, as in release 1.5's
       run 15, and smaller drivers in the trees behind the gates cost 0.5 ns
       of setup at global route; neither was taken. The first release run
       then read sign-off's own quarter-load ratio at 38.1%, and the route
       stage now also holds the ungated clock branch to ``buf_4``: 40.020 mW
       and 37.9% in the release.
     - sign-off's ``power_mw`` goal in the release run
   * - A10
     - medium
     - Flow against sign-off within 50 ps in both modes. Trial j read 55 ps
       optimistic in functional setup, trial i 101 ps pessimistic in shift,
       trial a 72 ps in shift. The route stage's aim assumed 1.5's 40 ps the
       other way.
     - Both modes are measured on the release database by ``make timing``,
       and the run record gives the cause of any figure over 50 ps. A new
       capacitance factor is taken only if one value puts 1.3, 1.5 and 1.6
       within 50 ps.
     - ``make timing`` against sign-off's parasitics, release run record
   * - A11
     - low
     - Clock insertion delay no longer than 1.5's. At sign-off the mean
       ``clk`` arrival was 2.899 ns on trial i against 3.094 ns, but the
       neighbours' budgets count from the block's arrival, so the
       integration notes must take the 1.6 figures.
     - The integration notes quote the release's ``make clock-insertion``
       figures.
     - ``make clock-insertion``; sign-off's clocks check
   * - A12
     - low
     - The north band after the strips move north. As placed the strips are
       1,003 um tall, so the bands are 105.6 um north and 205.5 um south,
       not the 123 and 221 um that the plan first gave. The north band
       routed without an overfull edge and the north ports kept their margin
       (``vin_valid`` +0.507 ns, 1.5: +0.543).
     - The plan gives the depths that the check measures.
     - ``scripts/check_floorplan.py`` region notes; sign-off setup at the
       north ports
   * - A13
     - medium
     - The 1 ns transition limit's cost was unknown: no trial had run it.
     - Two trials ran it at 1.0 and 0.8 ns; their detailed routes had not
       converged after 40 minutes, and the limit was dropped.
     - trials n and o in the run record
   * - A14
     - medium
     - The shift mode's reset path. Trial i's shift setup was +0.175 ns
       (1.5: +1.119): from ``rst_n`` through the test bypass mux and a chain
       of 19 buffers to a reset pin, bounded to one period.
     - Not changed. Trial u reads +1.286 ns in shift; the reset tree is not
       built before repair, and the chain stays a weakness of the repair.
     - sign-off's shift setup goal
   * - A15
     - medium
     - The plan's evidence against its settings. Its density table came from
       trial i, which lacked two of the plan's settings, its wire cut held
       for trial j but not i, and the lead stops of 1.18 and 1.19 ns came
       from trials whose builds were not kept.
     - The plan now quotes trial u, which has every setting of the release,
       and lists each trial's figures; the two stopped trials are named in
       the run record with the stage's message only.
     - the run record's trial table
   * - L1
     - high
     - A slot taken again at 16 while the previous window's second pass still
       reads it. At four lanes the second pass of block ``n`` makes its last
       fetch (rows ``iy + 7`` and ``iy + 8``) in cycle ``t``, and
       ``read_release`` is high in that cycle. The read flags and the address
       are registered at edge ``t + 1`` and the macros read at edge
       ``t + 2``. ``slots_full_next`` already counts the release, so
       ``win_ready`` is high in cycle ``t + 1`` and row 0 of window
       ``n + 16`` is accepted at edge ``t + 2`` at the earliest. It waits in
       the skid buffer in cycle ``t + 2``, issues there if its group is free,
       is registered with its write flag at edge ``t + 3`` and reaches the
       bank at edge ``t + 4``, two edges after the last read of the old
       window, and row ``r`` at edge ``t + 4 + r`` at the earliest. Every
       word of slot ``s`` has had its last read by edge ``t + 2``. The
       current buffer releases at the fetch of row 7 and gives the same
       order. At eight lanes the fetches come every cycle and the order is
       the same.
     - None needed. The release at the last fetch keeps every write of the
       new item behind every read of the old one.
     - the 18 lean runs of ``make bench-lean`` at four lanes, and
       ``buffer_ahead`` (16 ahead, then 48 blocks), ``workload``, ``room``,
       ``full`` and ``core_reset`` at eight, each result against the model
       (window ``n + 16`` holds other data than ``n``). The review's monitor
       saw no bank read return another item's word in these runs, and the
       closest write after the last read of its word was 12 cycles (window)
       and 9 (current) in ``room``. With the
       window slot released at the end of the first pass the monitor flagged
       ``bank 0 address 1 read for block 0 holds item 16`` and
       ``buffer_ahead`` failed at result 0. Closed.
   * - L2
     - low
     - The surviving fault that releases the slot at the second pass's first
       fetch. At four lanes the fetch in cycle ``t0 + 2k`` reads row groups
       ``iy + k`` and ``iy + k + 1`` (``iy`` is 2, 3 or 4), so old row ``r``
       has its last read at ``t0 + 2(r - iy)``. A write may not issue in a
       fetch cycle that reads its group. Once a row has waited for a fetch,
       the next fetch reads the next row's group, so the stream locks to one
       row every two cycles by row 2 at the latest, and row ``r`` issues at
       ``t0 + 2r + 1`` at the earliest. The earliest schedule bounds every
       other, whatever gaps the port has. At eight lanes row ``r`` cannot
       issue before ``t0 + 2 + r``, after its read at ``t0 + r - iy``. The
       current buffer's writes share the bank under read and issue only in
       cycles without a fetch. No write can overtake a read, so the fault
       changes only the cycle at which ``win_ready`` or ``cur_ready`` rises
       (14 cycles earlier at four lanes), which the specification leaves
       free, and no result can show it.
     - None needed. The release stays at the last fetch for its margin.
     - the review's copies with the first-fetch release: window cache, all
       18 lean runs pass with no read of another item's word (closest write
       after its word's last read 5 cycles); current buffer, six lean runs
       (closest 2 cycles); both at eight lanes, five runs (5 and 8 cycles).
       The front-end unit bench counts a slot free only at the last fetch
       (``WINDOW_RELEASE``, ``BLOCK_RELEASE``) and catches the fault: with
       the window cache's copy alone, ``make unit-lean`` failed all six
       front-end runs at four and eight lanes (``window 51 accepted with all
       16 slots in use``), and with both copies ``block 20 accepted with all
       16 slots in use`` as well. Closed.
   * - L3
     - medium
     - The room check with ``vout_ready`` low and 64 results waiting.
       ``reserved_count`` rises with a first pass's vector read and falls
       when ``vout_read`` moves a result into the output register, and a
       block starts only while it differs from ``FIFO_FULL`` (64). With
       ``vout_ready`` low, 64 results wait in ``vout_fifo`` or in flight and
       one on ``vout_data``, so 65 blocks start. ``vout_count`` never
       exceeds ``reserved_count``, so ``vout_fifo`` is never written full
       and a write never meets the read address. The 7-bit counts hold 64.
     - None needed.
     - lean ``room`` (65 blocks, 129 vectors, 81 windows and 81 blocks, the
       same after the core reset, 8626 cycles) and ``full`` (64 vectors
       taken with no windows). With ``FIFO_FULL + 1`` in the room check,
       lean ``room`` failed with ``130 vectors, 82 windows and 82 blocks
       taken behind vout_ready, expected 129, 81 and 81``. Closed.
   * - L4
     - medium
     - A FIFO written over an unread entry passes every result check. The
       case sets hold 64 blocks and the bench repeats them, so block
       ``n + 64`` carries the inputs and the result of block ``n``, and both
       FIFOs are 64 or 256 deep. With ``FIFO_FULL + 1`` in the room check,
       lean ``full`` wrote ``vout_fifo`` 66 times behind ``vout_ready`` with
       one read (65 results in 64 entries): result 65 overwrote result 1
       before it was read, and all 80 results compared equal. The access
       assertions compare the address with the count modulo the depth and
       pass too, and only ``room``'s exact count catches it.
     - Fixed. The sequencer asserts ``vin_write_room`` and
       ``vout_write_room``: neither FIFO is written while every entry holds
       an unread item. The assertions are simulation-only, so the netlist is
       unchanged.
     - with the same fault, lean ``full`` now fails on ``vout_write_room``
       ("vout_fifo write with all 64 entries unread"); lean ``full``,
       ``room`` and ``workload`` pass without it; lean ``room`` also
       catches the fault by its count
   * - L5
     - medium
     - RM_IHPSG13_2P_64x32_c2 has no bit masks and no BIST ports (the kit's
       model has 16 pins). The wrapper connects the functional pins alone:
       ``A_REN`` low, ``B_WEN`` low, ``B_DIN`` zero, both ``DLY`` high.
       Every write stores a whole word, and BIST was tied inactive in the
       full macros, so nothing changes in function. The lean single-port
       macro ties its BIST pins as before with a 6-bit ``A_BIST_ADDR``. In
       scan ``test_mode`` opens every macro's clock gate and ``MEN``,
       ``WEN`` and ``REN`` come from chain flops, so both ports of a FIFO
       can meet at one address during shift. The read data is then unknown,
       as it already is in the full configuration, and the core reset
       empties every count after test.
     - None in the RTL.
     - lean runs and the lint of both configurations, with no pin missing
       or of another width. After the review, the scan shift check
       (``scripts/scan_shift_sim``) passed on the lean trial's placed
       netlist (``make CONFIG=lean place-trial``, ff6d9d3): 3,976 flops in
       eight chains of 554 to 100 flops, 256 of 256 bits out of each. No
       test pattern has been made, so capture with the lean macros is
       unchecked.
   * - L6
     - medium
     - The lean macros' access and setup at 6.666 ns, slow corner. Read from
       the kit's Liberty: clock to ``DOUT`` at most 5.4644 ns
       (RM_IHPSG13_1P_64x64_c2_bm_bist) and 5.5243 ns (RM_IHPSG13_2P_64x32_c2),
       setup of ``MEN`` 0.9738, ``WEN`` 0.9699, ``REN`` 0.6457, ``ADDR``
       -0.0730 and ``DIN`` -0.3082 and -0.2916 ns, as the specification's
       table gives. Point by point the single port's ``A_DOUT`` is 1.1 to
       4.4 ps slower than the full one's and the two-port's ``B_DOUT`` 42 to
       45 ps faster, which leaves 1.558 and 1.495 ns of wire. The
       specification said no pin takes more load, but the two-port macro's
       top address bit takes the bus default, 12.96 fF against 11.21 fF.
     - The specification gives the top bit's load on both macros (a
       documentation fix). 1.8 fF is far inside the address pins' margin.
     - the Liberty views; the lean trial's placed timing (``sram_read`` worst
       +0.355 ns on ideal clocks). Sign-off's slack on a lean layout comes
       with the implementation. Closed.
   * - L7
     - low
     - The full configuration's sections said data leave a macro up to
       5.45 ns, and the wire budget of section "SRAM reads" used 5.72 ns
       with the derate. The tables' largest entries are 5.4600 ns for the
       banks and 5.5671 ns for the FIFOs, 5.733 and 5.845 ns with the
       derate, which leaves 1.563 and 1.451 ns, not 1.57. Sign-off times
       every read at its own point, so release 1.6 is not affected.
     - The specification and the floorplan note's timing list give both
       figures (a documentation fix).
     - the Liberty views; row L6
   * - L8
     - medium
     - The address widths in the SRAM access assertions. The window write
       is expected at ``{SLOT_BITS'(window % SLOTS), row / 4}``, the current
       write at ``{(SLOT_BITS-1)'((block / 2) % (SLOTS / 2)), row % 8}`` and
       each FIFO access at ``ENTRY_BITS'(count)``, each at the
       configuration's width, so a write address with a wrong or missing bit
       fails at the first wrap in either configuration. Read addresses are
       not compared, and the expected widths come from the same package as
       the RTL, so a wrong capacity in the package passes them.
     - None needed. A wrong read address is left to the results and a wrong
       capacity to the benches' own figures.
     - the current buffer's write address without its top bit failed
       ``current_write_needed`` in ``buffer_ahead`` lean and full; the window
       cache's read slot without its top bit failed lean ``buffer_ahead`` at
       result 8. Closed.
   * - L9
     - medium
     - Throughput with 16 windows and the bench's traffic. A window holds its
       slot from its first row to its block's second pass, about two frames
       after its block starts, so 16 slots keep a dozen windows or more
       ahead of one block every 32 cycles.
     - None needed.
     - lean ``workload`` 32.000 cycles per vector in 17261 cycles at four
       lanes and 17244 at eight, with ``refinement_loop`` asserting the
       33-cycle loop in every run. Closed.
   * - L10
     - high
     - A core reset in mid-traffic with every buffer full. ``room`` resets
       the core with 65 blocks started, ``vin_fifo`` full and every slot
       held, fills again to the same counts and drains with each result
       checked. After the reset no read may see a word written before it.
     - None needed.
     - lean ``room`` and ``core_reset`` (seed 8) at four and eight lanes;
       the monitor, cleared by the reset, saw no read of an older or later
       item's word. Closed.
   * - L11
     - medium
     - The define and the parameter disagree. The top passes ``LEAN`` to
       the three units and they to every wrapper, so a parameter on the top
       alone, which synthesis and the equivalence reference use, gives one
       configuration throughout. The define moves the default alone. The
       benches know their capacities only from the define, so a lean design
       under a full bench, or the reverse, must fail a run.
     - None in the RTL. A lean sign-off gives the define to the bench and
       the RTL (weakness noted in the verification notes).
     - the full top under the lean bench failed ``buffer_ahead`` (``37
       windows and 48 blocks taken without vectors``) and ``full`` (``80
       vectors taken with no windows, expected 64``); the lean netlist under
       the full bench fails as the verification notes give. Closed.
   * - L12
     - low
     - The macro instances move into the wrappers' block ``memory``
       (``u_window_cache.win_bank0.memory.macro``). ``make
       release-netlist-checksum`` gave ``NETLIST SAME AS RELEASE 1.6`` with
       the scope taken out. Release 1.6's hand-off is rebuilt from its own
       commit and keeps its names, but the netlist, DEF, GDS and SPEF of any
       later hand-off from this RTL carry the new names, and a chip script
       that names a macro instance (memory test lists, parasitic or LVS
       maps) must take them.
     - The integration notes (section "Macro instance names from the lean
       configuration's RTL") name the new paths for any hand-off built from
       this RTL.
     - ``make release-netlist-checksum``; ``make release-def`` runs in
       ``make signoff`` and was not run in this review
   * - L13
     - low
     - The widths and counters at the lean sizes. ``SLOT_BITS`` 4,
       ``HELD_BITS`` 5 (holds 16), bank addresses 6, ``read_base`` 3,
       ``FILL_BITS`` 7 (holds 64) and ``ENTRY_BITS`` 6, as the
       specification's table gives. The block numbers wrap at 16 with the
       slots, the contexts take the block number modulo 4 and the current
       bank its bit 0, both unchanged by the wrap. The parameter port lists
       now hold localparams, which the lane count's text edit in
       ``scripts/run_bench.sh`` must step over.
     - None needed.
     - a lint of both configurations with every warning on: no width or pin
       warning from a changed line, and the same list in both; lean
       ``workload`` at eight lanes through the edited top. Closed.
   * - L14
     - low
     - The wrappers take their address width from ``LEAN`` (6 or 8) and the
       units from ``mvr_config``. A capacity changed in the package alone
       would leave a port of another width, which the benches' builds do not
       report, since their lint warnings are off.
     - Open. A check at elaboration in each wrapper against the width the
       unit drives would stop such a build.
     - the benches' own capacities fail such a design at run time
   * - L15
     - medium
     - Rows instead of 1.6's strips. Two strips need a core of
       2 x (40 + 10 + 784.48 + 10) um plus the centre column, 2,028.96 um
       with 1.6's 340 um column, which is 1.6's die at 1.5:1. That holds for
       1.6's column only. The lean strips would be about 657 um tall and
       leave bands north and south of them for the lanes, and strips with a
       centre column under 232 um would give a narrower die than the
       trial's 1,961.82 um. No lean trial in strips was run, so the choice
       rests on the data flow (every bank's data pins along a band over
       their whole length) and on trials of rows alone.
     - Closed after the review by two strips trials with the lean macros
       (centre columns of 193 um on the committed die and less on 2.42
       mm2). Both met placed timing but overflowed by 7,925 and 13,669
       tracks, mostly vertical in the centre column, against the rows'
       62, so rows stay.
     - the strips trials in the lean trial's record
   * - L16
     - medium
     - Banks to rows and sides. Word 0 west and word 1 east keep each word
       bit's four select inputs on one side, and trial f (paired by word)
       overflowed more. But only two rows face a band, so row groups 2 and 3
       (banks 4 to 7) are read into band 3 and must cross the middle pair to
       the row-group select, which the placer put in band 2 at x = 1,400 to
       1,600 um. No assignment of banks to rows removes that crossing. In
       ff6d9d3's placed DEF every bank's address and read and write flags
       (``bank_control``) also stand east of the gaps, at x = 1,236 to
       1,494 um, the west banks' included, whose controls sit near
       x = 480 um. ``bank_control[2]``'s nets are among the sources of the
       overfull edges at the middle gap's north mouth.
     - Open. Two things were not tried: the select and patch registers in
       the middle gap (in place of its blockage), so that both bands feed
       it from the two mouths and only the patch leaves, and each bank's
       control flops held at its macro's control pins, as the SRAM clock
       gates already are. Trials as and at fenced the registers at the north
       mouth alone.
     - trials f, g, as and at; ``4_place_congestion.rpt``
   * - L17
     - medium
     - The gaps against the nets that cross the pairs. Metal2 and Metal4
       have 2.08 tracks per um, 0.73 and 1.77 after the adjustments of 0.65
       and 0.15, so 2.50 per um: 482 tracks in the north gap (192.80 um)
       and 556 in each of the others (222.56 um). Over a lean macro there are
       none. In the LEF every Metal4 track meets an obstruction within its
       spacing (0.31 um from the track's centre), and the bar at
       y = 39.085 to 45.205 um closes the free slots. In ff6d9d3's placement
       398, 549 and 127 nets have pins on both sides of the north, middle and
       south pairs (counted from cell positions), against the note's "about
       320, 670 and 175", which no named placement gives. The middle pair's
       549 nets fill 99% of its gap's adjusted tracks, and its ends, about
       85 um with the bus taken off, carry the rest.
     - Closed for the committed draw: the gaps hold no cells and no
       overfull edge. The note should quote the crossing counts of the
       committed placement, with how they were counted (documentation).
     - ``check_floorplan.txt`` (gaps at 0.0%), ``congestion_map.txt``
       (no region in the gaps)
   * - L18
     - low
     - The bus and the pins. The bus pins stand at rows 0, 1, 4 and 5 only,
       four stretches of 267.95 um, one pin every 0.98 um (1.6: 2.37 um),
       and the bus runs over the macros on Metal5, where the horizontal
       supply stripes (2 um every 20 um) take a tenth of the tracks. After
       global placement the south pair was 56 Metal5 tracks short, which
       placement cleared. The 273 pairs are level (y = 162.96 to
       1,137.36 um), and ``pin_sequence.py`` on the placed DEF finds the
       sequence of both ``doc/pin_order_1.5.rst`` and ``doc/pin_order.rst``
       on all four edges (230, 273, 74 and 273 signal pins, 5 VDD and 5 VSS).
     - Closed for placement. The bus has not been routed at this pitch,
       which the implementation must do.
     - ``check_floorplan.txt``; ``scripts/pin_sequence.py`` on
       ``4_place.def``, run in this review
   * - L19
     - high
     - The residual overflow. After placement 62 tracks on 56 edges exceed
       the adjusted capacity (Metal3 43, Metal2 8, Metal5 7, Metal4 4),
       usage 20 or 21 against 19 or 20 on each edge, all within the share
       held back. Horizontal, 18 tracks lie at the middle gap's north-east
       corner (x = 1,050 to 1,150 um, y = 700 to 800 um) and 29 around the
       north gap's south mouth (x = 800 to 1,150 um, y = 850 to 1,000 um),
       band 2 and its keep-outs. 12 are vertical in the keep-outs and 3 in
       band 1, so more lies at the north gap than at the middle one. The
       router's own log reaches 62 at its eleventh extra iteration and stops
       there; reruns with 100 and 200 iterations, made after the trials and
       not seen in this review, also ended at 62. The tightest area is at 97%
       of what detailed routing can fill. Five seeds read 62, 34, 10, 334
       and 16, and no draw of any setting reached zero (lowest 6). The job's
       criterion, no overflow after the adjustments, is not met, so there
       is no smallest die that meets it. 2.57 mm2 against 2.49 mm2 rests on
       three and five draws whose ranges overlap (aq 80, am 334), and no die
       in between was tried. 1.6 routed clean with 667 tracks over at its
       first global route, but that was a different arrangement.
     - Open. The 2,570,000 um2 bound is provisional, not the lean release's
       outline bound. A route of this trial (tree, global and detailed
       route) or a band 2 change that reaches zero decides it.
     - ``4_place_congestion.rpt``, ``congestion_map.txt`` and
       ``4_place_congestion.log`` at ff6d9d3; the seed table of the run
       record
   * - L20
     - medium
     - The placed margin. +0.456 ns is on ideal clocks and the placement
       estimate, with all 640 SRAM reads within 0.75 ns. The trial's own
       global route reads +0.20 ns with its parasitics
       (``4_place_congestion.log``), 0.26 ns gone before any tree. The 1.6
       record gives no placed slack. Its trial a read +0.130 ns at the
       route stage's first global route, +0.309 ns after its repair,
       +0.168 ns routed and +0.205 ns at sign-off. The nearest record from
       placement to route is release 1.5's trial at 150 MHz: the solver
       lost 0.44 ns and the lanes 0.42 ns, and the clock gate enables
       dropped from +2.412 to +0.498 ns with propagated clocks, while the
       SRAM reads gained from the clock lead. On that basis the lean lanes
       (+0.669 ns) and solver (+0.692 ns) come near sign-off's +0.20 ns
       before repair.
     - Open. The 5% criterion (-0.333 ns) is met at placement and at global
       route. The implementation's route stage gives the margin. The run
       record cited a 0.6 ns loss at global route from the 1.6 record, which
       has no such figure; it now quotes the figures above.
     - ``path_groups.txt`` and ``4_place_congestion.log`` at ff6d9d3; the
       1.5 record's 150 MHz trial; ``runs/data/trial_1.6.txt``
   * - L21
     - note
     - Utilization at 48.0% placed leaves 1.26 mm2 of the core free, bands
       at 21.0 to 43.0%. The core width (1,921.44 um) is two banks, two
       columns and keep-outs and the gap, and 1.5:1 fixes the height at
       1,262.52 um. The rows and back gaps take 427 um of it, and the cells
       at 60% in 1,811 um bands would need about 510 um, so the aspect, not
       the cells, sets the die. A smaller 1.5:1 die needs a narrower
       arrangement. The kit's LEF allows R90, so banks in columns are one
       untried candidate, with pin access and the grid to be worked out.
     - None for this trial. The aspect is a requirement.
     - ``check_floorplan.txt``
   * - L22
     - high
     - What the trial did not do. The power grid over the rows is only
       Metal5 stripes on the macros' supply pins, with the straps and the
       supply pins of 1.6 and no IR figure on the lean die. No clock tree
       (the SRAM leads of 1.2 ns, and trunks that pass the pairs through the
       gaps and ends like every other wire), no route, hold, antenna, spare
       reach or power figure. The scan shift check has since passed on the
       trial's placed netlist (row L5); capture is not checked.
     - Open. The lean implementation must run each of these and give its
       figure against ``signoff/mvr_lean.limits.toml``.
     - none
