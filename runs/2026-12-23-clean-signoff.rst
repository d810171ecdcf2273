Sign-off from a clean checkout
==============================

``make signoff`` ran from a fresh clone of commit 405e0ca, with no build
folder, on 4 router threads and 8 sign-off cores. It synthesized, proved the
netlist, placed, built the clock trees, routed, wrote the GDS, ran the whole
sign-off command and then the project's own checks, in 13 minutes 23 seconds.

The sign-off command ended ``SIGNOFF PASS mvr: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with ``record`` confirming that the figures
lie within 2% of ``runs/signoff.csv``. The slowest checks were ``rtl`` (640 s
into the run), DRC and LVS (483 s).

.. list-table:: The project's own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan on the routed DEF
     - pass: 55.1% utilization without fillers, 1.500 aspect, strips,
       orientations, pin edges and layers, ten supply pins, 8 chains
   * - scan shift through all 8 chains, routed netlist
     - pass
   * - no unknown control output after reset, RTL and routed netlist
     - pass
   * - flops behind clock gates
     - pass: 3,825 of 4,028 (95.0%)
   * - power ratios, routed netlist with sign-off's typical parasitics
     - open: quarter load 40.7% of full-load standard-cell power (limit
       40%); idle 9.5%; quarter load in total power 36.5%

The power check found 2.21 mW of clock buffers ahead of the clock gates in
every run, idle included: 108 of the tree's 911 buffers. They are 7.5% of
full-load standard-cell power and push the quarter-load ratio over the
limit, so the clock tree is the next work. Full-load total power from the
power runs is 34.27 mW, 9.9% under sign-off's 38.02 mW; sign-off averages the
whole workload run and the power runs start after configuration.

Not run: the kit's extra DRC rules (sign-off runs the main rules at this size,
as at a release) and the stricter antenna deck for the SRAM inputs.
