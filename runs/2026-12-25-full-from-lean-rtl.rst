Full configuration from the lean configuration's RTL
====================================================

The RTL now holds two memory configurations, selected by the top's
parameter ``LEAN``, and the full one must stay release 1.6. This record is
the clean-checkout release run that shows it: ``make signoff`` from a fresh
clone of commit e743569, the merge that brought the lean trial's flow
changes, pinned to cores 4 to 11 (``ROUTER_CPUS=4-11``), with ``HOME``
empty. It exited 0 after 3,045 s. A first run of the same target
from a clone of 83af94e, before the FIFO room assertions, the control
proof's file list and the lean trial's changes to the floorplan script,
exited 0 after 3,969 s on cores 0 to 3 with the same figures.

What changed for the full configuration
---------------------------------------

Synthesis sees one change: each memory wrapper puts its macro in a generate
block ``memory`` that the configuration selects, so the twelve macro
instances move one scope down (``u_window_cache.win_bank0.memory.macro``
where 1.6 has ``u_window_cache.win_bank0.macro``). The layout scripts read
their SRAM views and settings through the configuration, and the sequencer
has two more simulation-only assertions.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, e743569
   * - netlist against release 1.6 (``make release-netlist``)
     - release 1.6 synthesized again from 2aa14c7 with its own script;
       204,153 lines each, 12 renamed, none different; proved equal register
       by register, 12 macros compared at their pins
   * - netlist checksum with ``.memory`` taken out
     - 4373e47b..., release 1.6's
   * - final DEF checksum with ``.memory`` taken out (``make release-def``)
     - 30c99609..., release 1.6's; 6,582 lines renamed; the DEF as written
       is d585f0ea...
   * - GDS
     - every layer's geometry equal to 1.6's (KLayout XOR of each layer on
       a build of 8da0bc0); the checksum differs, since the instance names
       are written into it

Sign-off and the release checks
-------------------------------

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvr: 31 passed; not applicable: frozen, rebuilt, levels
    sign-off quarter: 13.751 mW, 34.4% of full load; standard cells 13.212 mW, 37.9%  limit 38.0% pass
    sign-off idle: 2.332 mW, 5.8% of full load; standard cells 2.330 mW, 6.7%  limit 15.0% pass
    NETLIST SAME AS RELEASE 1.6
    rename .memory.macro -> .macro: 12 lines
    NETLIST SAME
    final DEF d585f0ea315b87d4daeb7f91ea7ac5ba9de3e0e81102bd1451156953641db2de, 6582 lines renamed
    renamed DEF 30c996091c10be610e460af44e8aa2f310635f200e3f792c749975161fa121ea
    DEF SAME AS RELEASE 1.6
    ANTENNA STRICT PASS: 0 markers in 31 rule categories, 1099 s

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.6 (2aa14c7)
   * - die
     - 2,855,358 um2
     - 2,855,358 um2
   * - setup, functional and shift, slow corner
     - +0.265 and +1.281 ns
     - +0.265 and +1.281 ns
   * - hold
     - +0.021 ns, fast corner
     - +0.021 ns
   * - full-load power
     - 40.020 mW (clock network 7.56 mW)
     - 40.020 mW
   * - sign-off's own quarter and idle runs, standard cells
     - 37.9% and 6.7%
     - 37.9% and 6.7%
   * - IR drop, port skew
     - 0.51%, 416 ps
     - 0.51%, 416 ps
   * - synthesized cells
     - 31,130
     - 31,130

The rest of ``make signoff`` passed: DRC with the kit's extra rules (0
markers, a run of its own), the strict antenna deck (0), every own check (floorplan, scan
shift, reset unknowns on RTL and netlist, gated share 96.0%, power runs,
spares), the twelve change lists of the metal-only stage, the pin sequence
and its fault, the clock arrival report (``clk`` 2.566 to 3.317 ns, SRAM
leads 1.288 ns or more) and the hand-off. The hand-off's
views now carry the new macro instance names (integration notes).

Sign-off's mutant draw moved with the RTL: 27 of 30 over all modules as
before, and 18 of 20 in control logic against 19 in 1.6, above the bar of 14.
The new survivor bypasses the ring reset synchronizer. Only the
``ring_reset`` and ``resets`` runs catch it, and neither is among sign-off's
twelve (verification notes).

Not run here
------------

The lean configuration is not part of this run. Its benches, mutants and
sign-off's front-end checks run in CI, and its trial layout has its own
record (2026-12-25-lean-trial).
