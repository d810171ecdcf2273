Integration notes
=================

The refiner is one flat block. This note lists what the chip around it must
provide and what it gets, beyond the port list in the interface document.

Clocks and resets
-----------------

``clk`` runs at 135 MHz and ``ring_clk`` at 27 MHz, asynchronous to each
other. In scan shift both run at 25 MHz. The block's constraints are
``constraints/mvr_func.sdc`` and ``constraints/mvr_shift.sdc``; both read
``constraints/mvr_common.tcl``, which counts the port budgets from the mean
clock arrival at the block's registers once the clock tree is built.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside
the block through two-flop synchronizers, so the chip may release them at any
time. ``rst_n`` must be the core reset of the whole converter: the estimator,
the window and block producers, the memory controller's return path and the
frame interpolator restart with it, and the controller holds ``pt_in_valid``
low until 3 ``clk`` cycles after its release.

Test
----

``test_mode`` opens every clock gate and bypasses both reset synchronizers,
and must stay low in the system. ``scan_en`` and ``test_mode`` are static in
the functional mode. Chains 0 to 6 shift on ``clk`` and chain 7 on
``ring_clk``; the chain lengths are written by the placement stage to
``build/place/reports/scan_chains.txt``.

Pins and floorplan
------------------

The north edge carries ``win_*``, ``cur_*`` and ``vin_*``; the south edge
``vout_*``, ``ring_*``, ``clk``, ``rst_n`` and the test ports; the west edge
``pt_in_*`` and the east edge ``pt_out_*``. Signals use Metal1 to Metal5.
Supply enters only at five VDD and five VSS pins on TopMetal2 along the north
and south edges, and the chip's grid must reach each of them.
