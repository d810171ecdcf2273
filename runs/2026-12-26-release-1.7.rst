Release 1.7: the register crossings mended by metal alone
=========================================================

Release 1.7 mends the configuration and status crossings after a reset of
either side, on the release 1.6 routed database, from its spare cells. Three
faults had one cause, a transfer left open across a reset of the receiving
side, or a holding register free to load during a reset of the sending
side:

* ``THRESHOLD`` or ``CONTROL`` written while ``rst_n`` held the core: the
  core's synchronizer found the sender's request still open after the
  release, captured the holding register as it was before the write, and
  set ``cfg_valid``, so the first block ran with the old values and the new
  ones landed one handshake later;
* after a long ring reset the first ``VECTORS`` and ``SINGULAR`` snapshot
  was the one that the core had loaded before the reset;
* a ring reset forced the configuration sender idle with its acknowledge
  synchronizer cleared, so ``config_hold`` reloaded on every ring edge of
  the reset, while the core could still capture a request that it held
  since before a core reset's release.

The fix (commit cbe111b) makes each side settle after its own reset before
it captures or loads. The ring side counts three ``ring_clk`` cycles, and
until then the configuration sender takes its acknowledge as high and the
status receiver does not capture. The core's configuration receiver waits
for the status sender's 32-cycle settle state to end. A request found open
before a side has settled is acknowledged without a capture, so the sender
loads again and sends a new transfer. The ECO notes, section "Release 1.7",
give the mapping onto the layout, and the interface its bounds.

Run
---

``make signoff`` ran from a clean clone of commit e124134, with an
empty home, on 4 router threads and up to 8 sign-off cores, and exited 0
after 39 minutes (2,353 s). It synthesized the sources and the base copy, laid out the base
from synthesis, found its netlist and DEF equal to release 1.6's, applied
``eco/1.7/changes.tcl`` and proved the result.

::

    NETLIST SAME AS RELEASE 1.6
    DEF SAME AS RELEASE 1.6
    metal_eco: 49 pins moved, 12 new nets, 2 spare flops used
    metal_eco: 33 nets routed again
    metal_eco: 0 router violations
    metal_eco: 0 antenna violations
    metal_eco: 0 wiring faults
    metal_eco: routed clean
    layers changed: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4; nets changed: 33
    held layers unchanged: TopVia1 TopMetal1 TopVia2 TopMetal2
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
    PASS  frozen       9 of 9 items passed
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvr: 32 passed; not applicable: rebuilt, levels
    sign-off quarter: 13.755 mW, 34.4% of full load; standard cells 13.216 mW, 37.9%  limit 38.0% pass
    sign-off idle: 2.336 mW, 5.8% of full load; standard cells 2.333 mW, 6.7%  limit 15.0% pass
    ANTENNA STRICT PASS: 0 markers in 31 rule categories, 769 s
    PASS used: 12 used spares: 10 gates, each output on a net, and 2 flops, each a spare kind within or against its cluster's spare cells
    chain 7: 102 flops, 256 of 256 bits out after 102 shifts
    SCAN SHIFT PASS

A second clean-clone ``make signoff``, of 59e643a (with the tightened runs,
this record's draft and the documents), exited 0 after 32 minutes (1,918 s)
with the same verdicts and figures and the same release DEF. DRC with the
kit's extra rules passed in a run of its own (1,142 s). Every
own check passed on the release layout (floorplan, scan shift, reset
unknowns on the RTL and the final netlist, gated share, power runs, strict
antennas, spares with the change list), the pin sequence equals 1.5's on
every edge, the twelve fault lists of the metal-only stage gave their
expected verdicts on the base database, the clock report reads ``clk`` 2.566
to 3.317 ns (mean 2.901) and ``ring_clk`` 1.305 to 1.319 ns over its 102
registers, and the hand-off was written with its views within 2 ps
optimistic and 15 ps pessimistic of the flat block, and with the register
map of the two used spare flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6 (2aa14c7)
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 33
     - 
   * - registers, synthesized cells
     - 4,036, 31,294
     - 4,034, 31,130
   * - setup, functional and shift, slow corner
     - +0.265 and +1.281 ns
     - +0.265 and +1.281 ns
   * - hold
     - +0.022 ns, fast corner
     - +0.021 ns
   * - full-load power
     - 40.025 mW (clock network 7.56 mW)
     - 40.020 mW
   * - quarter and idle standard-cell power, power runs
     - 37.4% and 6.8%
     - 37.4% and 6.8%
   * - sign-off's own quarter and idle runs, standard cells
     - 37.9% and 6.7%
     - 37.9% and 6.7%
   * - IR drop, port skew
     - 0.51%, 416 ps
     - 0.51%, 416 ps
   * - flops behind clock gates
     - 96.0% (3,874 of 4,036)
     - 96.0% (3,874 of 4,034)
   * - scan chains
     - 562 in each of chains 0 to 6, 102 in chain 7; shift passes
     - 562 and 100

The two new flops run on ``ring_clk``, outside any clock gate, and the ten
gates switch only around a reset, so power moved by 5 uW.

Sign-off's record
~~~~~~~~~~~~~~~~~

The first sign-off run of the change, on the working tree, passed every
check but ``record``, whose figures came from release 1.6's trial u:
``excepted_endpoints`` read 2,588 against 2,578. The change brings 14 timed
endpoints (24,210 against 24,196), 10 of them under an exception; which
exception covers each was not traced. A ``--record`` run of the release layout renewed
``runs/signoff.csv`` (commit e124134). It also ran DRC with the kit's extra
rules, which found 0 markers in 1,447 s.

Tests
-----

The project's own tests of the fix, in both memory configurations, each
seen to fail on the 1.6 RTL (bde6914) and to pass on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - On the 1.6 RTL
   * - bench run ``startup``: eight start-ups with both resets low,
       ``THRESHOLD`` and ``CONTROL`` written after the ring's release and
       before the core's
     - fails on block 0 of every start-up, for example ``result 0 (entry
       44) is 04002000, expected 84002000``
   * - bench run ``reset_write``: ``THRESHOLD`` or ``CONTROL`` written
       during a core reset in traffic
     - fails in the four ``THRESHOLD`` rounds, for example ``result 0
       (entry 16) is 0013bfcb, expected 80123fd0``; the four ``CONTROL``
       rounds pass, because ``SINGULAR_EITHER`` is read at result assembly,
       after the new value has landed
   * - bench run ``status_reset``: ``VECTORS`` and ``SINGULAR`` read back to
       back from the first ring cycle after ring resets of 40 to 124 cycles
     - 12 errors, for example ``register 3 reads 4 6.3 ring cycles after the
       ring reset, count 17 20 ring cycles before the read``
   * - control unit bench: ``config_hold`` must not change while either
       stage of the core's request synchronizer holds a request that the
       core has not acknowledged, with the sequence of a ring reset just
       after a core reset at the end of each run
     - every control run fails, ``config_hold changed from 0abcd to 00000
       while the core held an unacknowledged request``

The three runs then took the interface's new bounds (commit f3a71b6):
the age of a status read (9 ring cycles from its beat 1), the first
snapshot after a ring reset (11 ring cycles), the landing of a write in
traffic (7 ring plus 3 core cycles from its beat 2) and of the first
configuration after either reset. Copies of the RTL with the ring side's
wait one cycle longer, the request raised one ring cycle late, the status
acknowledge dropped one ring cycle late and the core's wait doubled each
fail one of them and pass the looser checks before. With the fix all 20
bench runs, ``room``, the 18 unit runs and the eight-lane runs pass in both
configurations. Runs with core resets take
longer (``core_reset`` 21,378 cycles against 19,117), since the
configuration now lands only after the core's 32-cycle wait and one more
handshake.

A CI run of f3a71b6 (``.ci/run`` on a clean clone, with ``CI=true`` and an
empty home, on eight cores) passed all 27 steps in 37 minutes (2,200 s),
the targeted, control and lean mutants and sign-off's front-end checks of
both levels among them.

What stays open
---------------

* Test patterns must be made again for chain 7, which holds 102 flops in a
  new order, and none exist.
* ``REVISION`` reads 0x0104 as on releases 1.4 to 1.6, so software cannot
  tell 1.7 from 1.6 by the register.
* The record was renewed for this layout. Its 10 more excepted endpoints
  were not traced to their exceptions.
* Outside ``status_reset`` the bench accepts a status read against any count
  of its window, and after a core reset either count. No run brings a
  transfer to the core just as its wait ends, so the bound on the first
  configuration after ``rst_n`` is checked but never approached (about
  309 ns against 506 ns).
* The core side's wait after a reset is the status sender's settle state. A
  copy with it cut to 2 cycles fails ``startup`` and ``reset_write``, run
  once by hand; no targeted mutant covers it.
* 1.6's thin margins stay: full-load power 0.18 mW under its goal, sign-off's
  quarter-load ratio 0.1 point, hold 22 ps.
* Density rules were not run, and the 144 Hz input rate is not modeled.
