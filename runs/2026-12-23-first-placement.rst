First placement
===============

The synthesized netlist at four lanes (31,819 cells) went through the
floorplan, the scan swap, global placement, stitching, repair and detailed
placement (``make place``, about 20 s on 4 threads). The outline comes from
the netlist at 52% utilization and 1.5:1, so the core is 2,177.28 x
1,451.52 um and the die 2,217.60 x 1,496.88 um (3.32 mm2).

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - global placement
     - +0.359
     - 0
   * - after repair_design
     - +0.216
     - 0
   * - after repair_timing and detailed placement
     - +0.653
     - 0
   * - with global-route wire estimates
     - +0.75
     - 0

The clocks are ideal, with scan flops, clock gates, 5% derates and 220 ps of
setup uncertainty in. The worst path is the SRAM read from ``win_bank1`` DOUT
into its capture flop. Utilization is 53.9% after placement (52.0% at the
floorplan). The scan chains are 561 or 562 flops long in the ``clk`` domain
and 98 in the ``ring_clk`` domain.

Congestion and the centre column (review finding R3)
----------------------------------------------------

With the pin channels open, the placer filled them with unrelated logic. The
macros block Metal1 to Metal4, so every wire of a cell in a channel must run
along it, and the inner ends overflowed. A soft blockage over each channel
fixed that, at the cost of the capture flops, which now stand at the channel
mouths in the centre column (469 of 490) rather than inside the channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channels open
     - Soft blockages
   * - overfull gcells at global placement
     - 1,920
     - 1,050
   * - tightest area after placement
     - 133%
     - 105%
   * - tracks over 115%
     - 837
     - 11

Cell density is 53.2% in the centre column, 9% to 11% in the channels and 20%
in the pass-through columns. After placement the global-route estimate has
269 gcell edges over the adjusted capacity by 372 tracks, all with free
tracks left.

Power at placement (review findings R4 and S4)
----------------------------------------------

The three power runs of the testbench were simulated on the placed netlist
and its power computed at the typical corner with placement wire estimates
(``scripts/power_runs.py``). There is no clock tree yet, so the clock figure
holds only the clock gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
     - Pass-through bus (mW)
   * - full load (workload)
     - 21.954
     - 4.827
     - 26.781
     - 1.745
   * - quarter load
     - 7.749
     - 0.499
     - 8.248
     - 1.744
   * - idle
     - 0.588
     - 0.002
     - 0.591
     - 0.010

Idle is 2.7% of full load in standard-cell power (limit 15%), and quarter
load 35.3% in standard-cell power and 30.8% in total power (limit 40%). The
share that does not fall with load is 10.6% of standard-cell power, inside the
20% that the quarter-load target allows. 3,825 of 4,028 flip-flops (95.0%)
are behind a clock gate. The clock tree will add power that runs whenever its
gates are open, so these ratios are checked again on the routed netlist.

Checks
------

The placed netlist was proved equal to the synthesized one register by
register with ``scan_en`` held low, and the synthesized one to the RTL. The
early sign-off run on the placed DEF passed lock (in the project tree), sdc,
constrained and exceptions. The floorplan check passed every item.

Not run at this stage: hold (no clock tree), routing and anything after it.
