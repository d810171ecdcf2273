Clock power ahead of the gates
==============================

The first routed layout signed off, but its quarter-load run drew 40.7% of
the full-load standard-cell power, against a limit of 40%. Figures here are
from the power runs on the routed netlist with sign-off's typical parasitics,
and the clock power is split by ``make clock-power`` into the cells ahead of
any clock gate (the root side), the 98 gates, and the cells behind them.

Cause
-----

The tree builder balanced the branches behind the clock gates against each
other and against the 105 registers on the clock port, and it did so with
delay on the root side. Behind a gate the tree took from 0.25 ns (one level
to 6 to 10 registers) to 1.3 ns (``u_window_cache.read_side_gate``, 489
registers with the capture gates behind it) at the slow corner. The gates'
clock pins were therefore reached from 1.09 to 2.17 ns, at levels 3 to 10,
and most of them sat behind seven to nine levels of root buffers. The builder
grouped the gates by the arrival each needed, so at every level some nets
crossed most of the die again (up to 1.7 mm, 35 mm on 87 buffers in all).
The SRAM clock gates, moved up the tree after it was built, added long taps
such as ``clknet_1_0__f_clk`` (3.2 mm to five gates). All of it toggles in
every cycle, so it took 2.13 mW in every run, idle included.

Fix
---

The clock tree stage now builds the root to the gates alone and puts the
balancing delay behind them:

1. Each SRAM clock gate is placed at its macro's clock pins before the tree,
   so that it drives them without a buffer.
2. The 105 registers on the clock port share one buffer, so that their
   branch can be delayed like a gated one.
3. The builder runs with ``-no_insertion_delay``, which reaches the 76 gates
   and that buffer at level 3, balanced to each other.
4. In rounds, each branch below a gate is brought up to the latest register
   arrival (2.45 ns at the slow corner) by a chain of delay cells at the
   highest point where all the registers below it are early. A chain that
   drives several loads ends in a buffer. This put in 386 cells.
5. An SRAM clock that leads the registers' mean arrival by less than 1.2 ns
   would still move its gate up the root. All of them now lead by 1.29 to
   2.39 ns, so none moved.

Results
-------

.. list-table:: Clock power (mW) and load ratios, typical corner
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - ``clk`` root side, every run
     - 2.132 (87 cells)
     - 1.408 (54 cells)
   * - ``ring_clk``, every run
     - 0.081 (21 cells)
     - 0.081 (21 cells)
   * - clock gates, full / quarter / idle
     - 0.454 / 0.248 / 0.157
     - 0.402 / 0.232 / 0.157
   * - behind the gates, full / quarter / idle
     - 5.775 / 1.951 / 0.001 (803 cells)
     - 6.416 / 2.140 / 0.001 (1,131 cells)
   * - standard cells, full / quarter / idle
     - 29.452 / 12.001 / 2.810
     - 29.369 / 11.475 / 2.091
   * - quarter over full
     - 40.7%
     - 39.1%
   * - idle over full
     - 9.5%
     - 7.1%

Quarter load now stays 0.27 mW under the limit. The report lines::

   CLOCK POWER idle     clk       root   54 cells  1.408 mW  gates   98 cells  0.157 mW  gated 1131 cells  0.001 mW
   quarter_over_full_standard_cells     39.1%  limit 40%  pass
   5_1_delay: 386 delay cells behind the gates, registers at 2.45 ns

.. list-table:: Timing and sign-off
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - setup, slow corner (ns)
     - +0.913
     - +0.699
   * - hold, fast corner (ns)
     - +0.079
     - +0.071
   * - SRAM hold at A_DIN after the tree stage, slow / fast (ns)
     - +0.58 / +0.28
     - +0.55 / +0.23
   * - clock latency, skew, port skew (ns)
     - 2.41, 0.34, 0.24
     - 2.26, 0.28, 0.14
   * - largest clock slew at typical (ps)
     - 57
     - 64
   * - cell area (um2)
     - 616,970
     - 625,462
   * - sign-off power (mW)
     - 38.0
     - 37.9

Setup lost 0.21 ns. The worst path now runs from ``u_solver.scale_b`` to
``u_solver.system_nv``, whose branches behind two gates were delayed by
different chains. The hold repair after the tree put in 115 cells, against
34 before, and no delay cell went in at an SRAM input.

Unchecked and open
------------------

- The builder's own skew figure (CTS-0912, 1.39 ns) counts the gates and
  SRAMs. At the placement estimate every ``clk`` register lies within 0.2 ns
  of the mean arrival.
- Clock nets above the leaves were also routed on Metal4 and Metal5
  (``set_routing_layers -clock``). Clock power stayed at 8.308 mW at full
  load, so that setting was dropped. We did not find out why it had no
  effect.
- The first full sign-off of this layout failed only ``record``, because
  setup moved by more than 2% of the period. The second, with ``--record``,
  passed its 29 checks and wrote the new figures into ``runs/signoff.csv``
  instead of comparing them, so the next run is the first to be held to
  them.
- The pending list of the project's own checks still names the power ratio,
  which now passes, so that row has to go.
- The stricter antenna deck for the SRAM pins was not run.
