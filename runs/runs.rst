Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 220 ps setup uncertainty; before
the clock tree they use ideal clocks. Area is standard-cell area without
macros. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, LANES = 8
     - 2a0e77a
     - synthesis
     - +0.20 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 589,700
     - 2026-12-23-first-synthesis
   * - first synthesis, LANES = 4
     - 2a8e385
     - synthesis
     - +0.17 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 462,120
     - 2026-12-23-first-synthesis
   * - first placement
     - 90f9dcf
     - detailed placement
     - +0.653
     - 0
     - not timed
     - 269 gcell edges over adjusted capacity, all with free tracks
     - not run
     - 579,674
     - 2026-12-23-first-placement
   * - first route
     - 6cae1b5
     - sign-off (PASS)
     - +0.913
     - 0
     - +0.079 (fast)
     - none; 472 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 616,970
     - 2026-12-23-first-route
   * - make signoff from a clean checkout
     - 405e0ca
     - sign-off (PASS), own checks (power ratio open)
     - +0.913
     - 0
     - +0.079 (fast)
     - none
     - 0
     - 616,970
     - 2026-12-23-clean-signoff
   * - clock power: root to the gates, delay behind them
     - 4b007c8
     - sign-off (PASS)
     - +0.699
     - 0
     - +0.071 (fast)
     - none
     - 0
     - 625,462
     - 2026-12-24-clock-power
   * - make signoff from a clean checkout, final layout
     - 554ed6e
     - sign-off (PASS), every own check passes
     - +0.699
     - 0
     - +0.071 (fast)
     - none
     - 0
     - 625,462
     - 2026-12-24-final-signoff
   * - make signoff from a clean checkout, with the extra DRC rules
     - c87cbfb
     - sign-off (PASS), every own check passes
     - +0.699
     - 0
     - +0.071 (fast)
     - none
     - 0
     - 625,462
     - 2026-12-24-final-signoff
   * - first full sign-off on the 1.5:1 die, before the SRAM clock buffers
     - 438276e
     - sign-off (FAIL: slew 0.636 ns at an SRAM clock pin)
     - +0.277 (router, after routing)
     - 0
     - +0.250 (router, slow)
     - none
     - 0
     - not recorded
     - 2026-12-24-release-1.0
   * - release 1.0: make signoff from a clean checkout, as a release
     - e6639ac
     - sign-off (PASS, release), extra DRC rules pass, every own check passes
     - +0.517
     - 0
     - +0.076 (fast)
     - none
     - 0
     - 632,687
     - 2026-12-24-release-1.0
   * - release 1.1, first ECO stage run, sign-off's logic, layout and timing
       checks on it
     - 7d9c2ae
     - sign-off (FAIL: one driver at 12 loads, limit 8)
     - +0.517
     - 0
     - +0.076 (fast)
     - none
     - 0
     - 632,819
     - 2026-12-24-release-1.1
   * - release 1.1, whole sign-off of the ECO with --record
     - d4e29be
     - sign-off (PASS), 30 checks
     - +0.517
     - 0
     - +0.076 (fast)
     - none
     - 0
     - 632,830
     - 2026-12-24-release-1.1
   * - release 1.1: make signoff from a clean checkout, 1.0 and the ECO as
       releases
     - 3b072b4
     - sign-off (PASS, release) for 1.0 and the ECO, extra DRC rules pass,
       every own check passes on both
     - +0.517
     - 0
     - +0.076 (fast)
     - none
     - 0
     - 632,830
     - 2026-12-24-release-1.1
   * - release 1.2 trials r7 to r18: clock buffers, pass-through leads,
       spacing rule, capacitance margin, each to GDS with sign-off's power,
       timing and electrical checks
     - main after f58edaa, with the change named in the record
     - GDS (r12, r13 stopped at the clock tree step)
     - +0.388 to +0.668
     - 0
     - +0.058 to +0.079 (fast)
     - none
     - not run
     - not recorded
     - 2026-12-24-release-1.2
   * - release 1.2: make signoff from a clean checkout
     - e902467
     - sign-off (PASS, release), extra DRC rules pass, every own check
       passes, quarter load 37.2% (power runs) and 37.7% (sign-off's runs)
     - +0.598
     - 0
     - +0.079 (fast)
     - none
     - 0
     - 620,178
     - 2026-12-24-release-1.2
   * - release 1.3 trials t1 to t6: where the spares go in, cover radius
       and grid, each to GDS with sign-off's power and timing checks and
       the spare report
     - main after 2cca794, with the change named in the record
     - GDS
     - +0.129 to +0.548
     - 0
     - +0.069 to +0.078 (fast)
     - none
     - not run
     - not recorded
     - 2026-12-24-release-1.3
   * - release 1.3: --record runs of the release and the rehearsal
     - the sources of 4399cce, before its record
     - sign-off (PASS, 30 and 31 passed), frozen passes on the rehearsal
     - +0.506
     - 0
     - +0.078 (fast)
     - none
     - 0
     - 632,719
     - 2026-12-24-release-1.3
   * - release 1.3: make signoff and make rehearsal from a clean checkout
     - c5c482e
     - sign-off (PASS, release, 31 passed), every own check, extra DRC rules; rehearsal PASS (32 passed)
     - +0.506
     - 0
     - +0.078 (fast)
     - none
     - 0
     - 632,719
     - 2026-12-24-release-1.3
   * - release 1.4: first metal-only change on the 1.3 database, with a
       first look at sign-off (frozen, slack, electrical, structure,
       crossings)
     - b808171
     - metal-only change, 41 spares, 110 nets routed again; those checks pass
     - +0.506
     - 0
     - +0.079 (fast)
     - none
     - 0 (router)
     - 632,719
     - 2026-12-25-release-1.4
   * - release 1.4: --record run of the 1.4 layout (flops then renamed)
     - 5f8a36a and the bench of 1eb3e09
     - sign-off FAIL on design (17 bench runs, at most 12) and goals (3 cells
       added, 3 removed); 28 passed; figures recorded
     - +0.506
     - 0
     - +0.079 (fast)
     - none
     - 0
     - 632,719
     - 2026-12-25-release-1.4
   * - release 1.4: make signoff from a clean checkout (1.3, then 1.4)
     - 2930f6a
     - 1.3 sign-off PASS (31 passed); 1.4 sign-off PASS (release, 31
       passed), extra DRC rules, every own check, power runs, the copy's tests and mutants, hand-off; exit 0 in 126 min
     - +0.506
     - 0
     - +0.079 (fast)
     - none
     - 0
     - 632,719
     - 2026-12-25-release-1.4
   * - release 1.5: trial of the 1.4 RTL at 6.666 ns on the 1.4 floorplan
     - RTL of eaf42af, clock at 6.666 ns
     - sign-off slack and power: setup +0.024 ns, 40.317 mW (goal 40.2)
     - +0.024
     - 0
     - +0.067 (fast)
     - none
     - not run
     - not read
     - 2026-12-25-release-1.5
   * - release 1.5: first full pass at 6.666 ns (solver stages as registers)
     - 81ee3d9 to 9a07a0f
     - sign-off slack, power, electrical, clocks pass; power 40.272 mW, over
       the goal
     - +0.361
     - 0
     - +0.075 (fast)
     - none
     - not run
     - not read
     - 2026-12-25-release-1.5
   * - release 1.5: closure runs 2 to 15 (two-cycle solver, extraction,
       clock tree power)
     - 64c3fc7 to 7045db5 and trial settings
     - see the record's table of closure runs; run 12 is the release's flow
     - +0.304 (run 12)
     - 0
     - +0.075 (fast)
     - none
     - not run
     - not read
     - 2026-12-25-release-1.5
   * - release 1.5: make signoff from a clean checkout
     - 57f600b
     - sign-off PASS (release, 31 passed, goals 7 of 7, record 18 of 18),
       extra DRC rules, every own check, power runs, the stage's fault
       lists, pin order, hand-off; exit 0 in 61 min
     - +0.304
     - 0
     - +0.075 (fast)
     - none
     - 0
     - 630,789
     - 2026-12-25-release-1.5
   * - release 1.6: trial of the 1.5 netlist in the 1.5 arrangement at the
       die bound (trial a)
     - 3c9dc48
     - routed; sign-off slack and power only (41.24 mW)
     - +0.205
     - 0
     - +0.061 (fast)
     - 670 edges over the adjusted capacity, all with free tracks
     - not run
     - not read
     - 2026-12-25-release-1.6
   * - release 1.6: trials b to x (columns, strip shift, density, repair
       aim, clock leaves)
     - 7e3e49d to e11ed9b and trial settings
     - see the record's table of trials; u with the leaf step is the
       release's flow
     - +0.265 (u)
     - 0
     - +0.065 (fast, u)
     - all with free tracks where routed
     - not run
     - not read
     - 2026-12-25-release-1.6
   * - release 1.6: make signoff from a clean checkout (first run)
     - e11ed9b
     - sign-off PASS (release, 31 passed, goals 8 of 8, record 18 of 18),
       every other check passed; sign-off's own quarter-load run 38.1%
       against 38.0%, so make exited 2 after 51 min
     - +0.265
     - 0
     - +0.064 (fast)
     - 466 edges over the adjusted capacity, all with free tracks
     - 0
     - 634,969
     - 2026-12-25-release-1.6
   * - release 1.6: make signoff from a clean checkout
     - 2aa14c7
     - sign-off PASS (release, 31 passed, goals 8 of 8, record 18 of 18),
       extra DRC rules, every own check, sign-off's quarter and idle runs,
       the stage's fault lists, pin sequence, hand-off; exit 0 in 48 min
     - +0.265
     - 0
     - +0.021 (fast)
     - 466 edges over the adjusted capacity, all with free tracks
     - 0
     - 634,797
     - 2026-12-25-release-1.6
   * - lean configuration: placed trials a to s (rows, gap, bands,
       density, die)
     - working copies between a885afe and e5c850e
     - placement and global route; see the record's table of trials
     - +0.270 to +0.588
     - 0
     - not timed
     - 94 to 8,201 tracks over after placement
     - not run
     - not read
     - 2026-12-25-lean-trial
   * - lean configuration: make CONFIG=lean place-trial, die 1,961.82 x
       1,307.88 um (trial p)
     - e5c850e
     - placement and global route
     - +0.355
     - 0
     - not timed
     - 94 tracks on 70 edges after placement (1.6: 113)
     - not run
     - 558,516
     - 2026-12-25-lean-trial
   * - lean configuration: placed trials t to at (bus heights, columns,
       gap blockage, gap mouths, insets, die)
     - working copies between 227321a and ff6d9d3
     - placement and global route; see the record's table of trials
     - +0.053 to +0.565
     - 0
     - not timed
     - 6 to 2,695 tracks over after placement
     - not run
     - not read
     - 2026-12-25-lean-trial
   * - lean configuration: make CONFIG=lean place-trial, die 1,961.82 x
       1,307.88 um (trial am)
     - ff6d9d3
     - placement and global route
     - +0.456
     - 0
     - not timed
     - 62 tracks on 56 edges after placement (10 to 334 over five seeds)
     - not run
     - 555,341
     - 2026-12-25-lean-trial
   * - full configuration from the lean configuration's RTL: make signoff
       from a clean checkout, as a release
     - e743569
     - sign-off PASS (release, 31 passed, goals 8 of 8, record 18 of 18),
       extra DRC rules, every own check, sign-off's quarter and idle runs,
       the stage's fault lists, pin sequence, netlist and DEF against 1.6,
       hand-off; exit 0 in 51 min
     - +0.265
     - 0
     - +0.021 (fast)
     - 466 edges over the adjusted capacity, all with free tracks (as 1.6)
     - 0
     - 634,797
     - 2026-12-25-full-from-lean-rtl
   * - release 1.7: the register crossings' fix by metal alone on the 1.6
       routed database, make signoff from a clean checkout, as a release
     - e124134
     - base netlist and DEF equal to 1.6's, 12 spares used and 33 nets
       rerouted clean, layout netlist proved equal to the mended RTL's
       synthesis, sign-off PASS (release, 32 passed, frozen 9 of 9, goals
       11 of 11, record 18 of 18 after its renewal), extra DRC rules, every
       own check, sign-off's quarter and idle runs, hand-off; exit 0 in
       39 min
     - +0.265
     - 0
     - +0.022 (fast)
     - base as 1.6; 0 router violations on the change
     - 0
     - 634,797
     - 2026-12-26-release-1.7
