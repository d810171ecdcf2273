First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, at both lane counts that the schedule allows. The
planned size is 31,000 instances.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
     - Layout estimate of slack (ns)
   * - 8
     - 42,263
     - 4,700
     - 106
     - 589,700
     - +0.20
   * - 4
     - 31,819
     - 4,028
     - 98
     - 462,120
     - +0.17

Four lanes come nearest the plan, so ``LANES`` is 4. Both counts hold one
refined vector per 32 cycles (``FIGURE cycles_per_vector 32.000`` in the
workload run at either count), since a pass at 4 lanes takes 16 cycles and
the two kinds of pass then fill every cycle.

The solver and accumulator came out at 13,700 and 2,000 cells against the
plan's 6,000 and 2,500. The kit has no full-adder cell, and the exact
normalization, six 16x16 multiplies and two 32x15 offset multiplies cost
more than the estimate.

Synthesis's own report with ideal clocks and fan-out wires, before any
repair, shows WNS -1.16 ns and TNS -124.5 ns at 4 lanes. The worst path is the
reciprocal's Newton step (``u_solver.u_reciprocal.error`` to
``reciprocal[14]``), a 16x17 multiply in one stage of minimum-size cells.
Its estimate with layout, buffering and sizing meets the period with 0.17 ns
to spare, so the placed timing decides whether that stage must be split. The
loop has room for it: F = 9 and B = 10 use 19 of the 32 cycles that the
schedule leaves.

The netlist was proved equal to the RTL at both lane counts (equivalence,
exit 0, about 15 s).
