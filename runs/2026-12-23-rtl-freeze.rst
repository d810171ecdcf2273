RTL freeze
==========

The RTL is frozen at commit d66de77, the last commit that touches ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing
test, and the outline no longer follows the netlist.

What the freeze rests on
------------------------

* All twelve bench runs pass against the reference model in Verilator and in
  the four-state simulator; sign-off's bench, coverage (99.1% of lines, 98.0%
  of branches) and mutants (27 of 30 over all modules, 19 of 20 in control)
  checks pass.
* The first complete sign-off run on the routed layout passed every check
  (``runs/2026-12-23-first-route.rst``), with setup slack +0.913 ns and hold
  slack +0.079 ns over both modes and corners. Timing asked for no RTL change.
* The project's own checks on the routed netlist pass for scan shift, unknown
  control outputs after reset, the gated-flop share and the floorplan. The
  quarter-load power ratio misses by 0.7 points (40.7% against 40%); the
  cause is clock buffers ahead of the clock gates, which the clock tree stage
  owns, so it asked for no RTL change either.

Outline from the freeze on
--------------------------

The outline is the one that the frozen RTL's synthesis gives at 52%
utilization and 1.5:1, now fixed in ``flow/floorplan_settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 2,217.60
     - 1,496.88
     - 3,319,481
   * - core
     - 2,177.28
     - 1,451.52
     - 3,160,365

At the floorplan the cells with their scan flops (520,733 um2) and the
macros (1,124,339 um2) fill 52.1% of the core. The placed database is the
same, byte for byte, as the one that the computed outline gave.
