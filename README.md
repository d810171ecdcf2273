# afloat-mvr

afloat-mvr is the sub-pixel motion vector refiner of a 1080p 120 Hz
frame-rate converter and, from release 1.5, of its 144 Hz variant. It takes
each 8x8 luma block with its integer vector and a 16x14 reference window,
runs two Lucas-Kanade passes (the second on a
bilinear warp of the reference by the first pass's offset) and returns the
vector refined to 1/8 pel with a determinant-based confidence, one vector
every 32 cycles. It is one flat block on IHP SG13G2 with 12 SRAM macros,
clocked at 150 MHz from release 1.5 (135 MHz before), with a register ring
on its own 27 MHz clock and a 272-bit read-return bus passing through it.
The same RTL also builds a lean memory configuration, with a quarter of the
memory depth, for chips whose estimator delivers its windows just in time.

![Routed layout](doc/layout.png)

The routed layout of release 1.6 (2,069.55 x 1,379.70 um, 1.5:1), which
release 1.7 keeps apart from 33 nets in metal: ten window and
current-block banks and the two vector FIFOs stand in two strips, set 49 um
north of the core's middle, with the solver and sequencer in the centre
column, the lanes and accumulator south of the strips and the pass-through
stages at the west and east edges; the 272-bit pass-through bus crosses the
strips in bit order over the macros.

## Status

Main holds release 1.7 as its full configuration, the default and the only
release, and the lean memory configuration at its trial. Release 1.7 is the
release 1.6 layout with the register crossings mended by metal alone: after
a reset of either side, each side of the configuration and status
handshakes now settles before it captures or loads, so no transfer that
lands after a reset carries values from before it (section "Release 1.7").
The build lays out release 1.6 from the sources with the registers unit
taken back to 1.6 (`eco/1.7/base.patch`), checks its netlist and DEF against
1.6's checksums, and makes the fix on that routed database from 12 spare
cells. `make signoff` from a clean checkout of commit e124134 built it and
signed it off as a release, with 1.6's figures held (section "Release
1.7"), and a second such run of 59e643a gave the same result. CI (`make
ci`, 27 steps) passed on f3a71b6 from a clean clone in 37 minutes. The full
configuration is built from the RTL that selects either
configuration by one top-level parameter, `LEAN`.

The lean configuration (section "Lean configuration") has its RTL,
benches, mutants and coverage, and a placed trial of its outline, which is
not finished: every trial met placed timing, none reached a global route
without overflow after the adjustments, so the lean release has no outline
bound yet. It has no clock tree, route or sign-off.

Release 1.6 and the earlier releases are rebuilt from their commits (table
below). The tools that the build names are listed, with the step each one
runs, in `tools/README.rst`.

## Releases

Each release is rebuilt from a clean checkout of its commit.

| Release | Commit | What it is | Rebuild and sign-off |
| --- | --- | --- | --- |
| 1.0 | e6639ac | the first implementation, RTL to GDS | `make signoff` |
| 1.1 | 3b072b4 | an ECO on the 1.0 layout: a block whose second pass alone is singular keeps its first pass's offset | `make signoff` (1.0, then the ECO on its database); hand-off by `make eco-handoff` |
| 1.2 | e902467 | the 1.1 function implemented anew, RTL to GDS, for lower power; same outline and pins | `make signoff` |
| 1.3 | c5c482e | the 1.2 RTL implemented anew with spare cells for metal-only fixes; same outline and pins | `make signoff`; the metal-only rehearsal by `make rehearsal` |
| 1.4 | 2930f6a | `REVISION` and `CONTROL.SINGULAR_EITHER`, by metal alone on the 1.3 layout from 41 of its spares | `make signoff` (1.3, then 1.4 on its database); `make r14-signoff` alone; 1.3 alone by `make signoff-1.3` |
| 1.5 | 57f600b | the 1.4 function implemented anew at 150 MHz, RTL to GDS; same outline, pins and pin order | `make signoff` |
| 1.6 | 2aa14c7 | the 1.5 block laid out anew from the same RTL in a derivative outline, 85% of the 1.5 die; same function, edges and pin sequence | `make signoff` |
| 1.7 | e124134 | the register crossings settle after a reset, by metal alone on the 1.6 layout from 12 of its spares | `make signoff` (1.6 from the sources with the registers unit of 1.6, then 1.7 on its database) |

From e743569 on, the 1.6 layout is built from the RTL that also holds the
lean configuration, with the new macro instance names (section "Lean
configuration"), and from e124134 on, `make signoff` builds 1.7.

## Release 1.7

Release 1.7 mends the register crossings after a reset of either side. On
1.6, a `THRESHOLD` or `CONTROL` write made while `rst_n` held the core
reached the first blocks after the release one handshake late, the first
`VECTORS` and `SINGULAR` snapshot after a long ring reset was as old as the
reset, and a ring reset reloaded the configuration holding register while
the core could still capture it. Now each side settles after its own reset
before it captures or loads, and acknowledges without a capture a request
that it finds open before then (interface, sections "Resets" and "Clocks";
ECO notes, section "Release 1.7"). The change is made by metal alone on the
release 1.6 routed database, from 12 of its spare cells, so outline, pins,
cells, clock tree and base layers are 1.6's. `REVISION` still reads 0x0104.
The run is in `runs/2026-12-26-release-1.7.rst`. Each figure below is from
the clean-checkout run of commit e124134 unless the row says
otherwise.

![Release 1.7, used spares marked](doc/spares_used_1.7.png)

The picture, drawn by `make release-spare-image` and reduced to 1,400 pixels
wide, marks the 12 used spares in magenta, in clusters c39, c46 and c47
along the north edge.

| Target | Release goal | Measured, release 1.7 (1.6) | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS as a release, with 1.6's goals and no cell added, removed or resized | SIGNOFF PASS mvr (32 passed; not applicable: rebuilt, levels); goals 11 of 11, record 18 of 18 after its renewal by a `--record` run of this layout | `make signoff`, e124134 |
| Base layers and cells | frozen against the 1.6 DEF: base layers, pins, pin order, outline, ports, TopVia1 to TopMetal2 | every frozen item unchanged (9 of 9); 0 cells added, removed, resized or moved; 33 nets rerouted | sign-off `frozen` and goals, e124134 |
| Masks changed | metal only | Metal2 to Metal5 and Via1 to Via4 on 33 nets; Metal1 and the grid's top layers unchanged | `scripts/layer_changes.py` in `make release-layout`, e124134 |
| Base | 1.6's layout from the sources | base netlist and DEF carry 1.6's checksums (4373e47b..., 30c99609...), the base netlist proved equal to 1.6's synthesis from 2aa14c7 | `make release-netlist release-def`, e124134 |
| Netlist | the layout's netlist equal to the mended RTL | proved equal to the synthesis of the sources register by register (`make release-equiv`), and that synthesis to the RTL; sign-off's `equiv` and `rtl` pass | e124134 |
| Function | tests that fail on the 1.6 RTL, in both configurations | bench runs `startup`, `reset_write` and `status_reset`, and the control unit bench's holding register check, fail on the 1.6 RTL and pass on 1.7's, full and lean; the three runs hold the interface's new bounds, each seen to fail on a copy that breaks one; every other run passes | `make bench bench-lean unit unit-lean`, in `make ci` at f3a71b6 |
| Setup, functional and shift, slow corner | at least +0.20 ns func, at least 0 shift | +0.265 ns, +1.281 ns (+0.265, +1.281) | sign-off, e124134 |
| Hold, every corner and mode | at least 0 | +0.022 ns, fast corner (+0.021) | same |
| Full-load power | at most 40.2 mW | 40.025 mW (40.020) | same |
| Quarter and idle standard-cell power | at most 38.0% by the power runs and by sign-off's own run; idle at most 15% | quarter 37.4% by the power runs and 37.9% by sign-off's own run (37.4%, 37.9%); idle 6.8% and 6.7% (6.8%, 6.7%) | own checks and `make release-signoff-power`, e124134 |
| Static IR drop, port skew | at most 1.6%; within sign-off's bound | 0.51% (0.51%); port skew within its 500 ps bound | sign-off, e124134 |
| DRC, LVS, antennas | 0 markers, extra rules, strict deck | 0 markers (main rules in the release run, extra rules in a run of its own), LVS clean, strict antenna deck 0 markers in 31 rule categories | sign-off, `scripts/antenna_strict`, e124134 |
| Scan, reset unknowns, spares | own checks on the 1.7 netlist | 8 chains shift (4,036 flops, chain 7 now 102), no unknown control output after reset (RTL and final netlist), gated share 96.0%, floorplan check passes; 12 spares used, 234 um2, every register still within 171.6 um of a cluster | `make signoff` own checks, e124134 |
| Hand-off | the views, pin order, power and IR reports, register map | GDS, DEF, netlist, LEF abstract, Liberty and SPEF at three corners, SDC per mode and corner, pin order, power, IR and current-density reports, `mvr_register_map.txt`; views within 2 ps optimistic and 15 ps pessimistic of the flat block; the 12 metal-only fault lists give their verdicts on the base database | `make release-handoff`, e124134 |

Open or thin, and stated: the sign-off record was renewed for this layout, since
10 more endpoints fell under an exception (2,588 against 2,578), which was
not traced to the exceptions; test patterns must be made again for chain 7
and none exist; `REVISION` reads 0x0104 as on 1.6, so software cannot tell
the two apart by the register; the bench still accepts either count after a
core reset, and outside `status_reset` its status window (20 ring cycles and
64 `clk` cycles) is looser than the bounds that the interface now gives; no
run reaches the bound on the first configuration after `rst_n`; the core
side's wait after a reset is the status sender's settle state, so the two
are coupled;
1.6's thin margins stay (power 0.18 mW, quarter-load ratio 0.1 point, hold
22 ps). The full list is in the run record.

## Lean configuration

The lean configuration is the same block at 150 MHz, with the same
function, interfaces, clocks, modes, port budgets, pin edges and pin
sequence, and smaller memories: 16 windows and 16 current blocks in
RM_IHPSG13_1P_64x64_c2_bm_bist banks, and 64 vectors and 64 results in
RM_IHPSG13_2P_64x32_c2 FIFOs, 610,133 um2 of macros against 1,124,339. It is
the top's parameter `LEAN` (or the define `MVR_LEAN` for a bench or tool
that instantiates the top without parameters), and `make CONFIG=lean ...`
builds it under `build/lean`. Its sign-off level is `mvr_lean`
(`signoff/mvr_lean.toml` with the locked `mvr_lean.limits.toml`), so far
run on its front end alone. The specification's section "Lean memory
configuration" and the interface's section "Items held" give the
capacities and rules, the design review rows L1 to L14 the review of the
change, and the verification notes the benches, mutants and coverage.

| Item | Goal | Result | Run |
| --- | --- | --- | --- |
| Full configuration left as released | synthesis of the new RTL gives 1.6's netlist; any renamed instance proved equal, and 1.6's figures held | netlist equal to 1.6's line by line apart from the 12 renamed macro instances, and proved equal register by register; final DEF with the names restored carries 1.6's checksum (30c99609...); SIGNOFF PASS as a release with every 1.6 check | `make release-netlist release-def` and `make signoff`, e743569 |
| Synthesis | cell count against the full configuration's 31,130 | 31,043 standard cells (3,976 registers, 512,367 um2 with scan twins) and 12 macros, proved equal to the lean RTL | `make CONFIG=lean synth equiv`, 357fc0d |
| Throughput and loop | 32.000 cycles per vector in both; loop 33, asserted | 32.000 in both (17,261 cycles; 17,244 at eight lanes; 17,262 on the lean netlist); `refinement_loop` asserts 33 in every RTL run | `make bench bench-lean bench-lean-lanes8 bench-lean-netlist`, `make ci` at 329b680 |
| Runs and case sets | every run and case set passes in both configurations; the lean netlist passes sign-off's runs | 17 bench runs, `room`, eight-lane and threshold 65535 runs and 18 unit runs pass in both; sign-off's twelve runs pass on the lean synthesized netlist from five start states | `make ci` at 329b680 (27 steps, 2,946 s on seven cores) |
| Lean mutants | the code that the lean configuration adds or changes; every survivor answered by a test | 41 mutants of the wrappers, widths and capacity rules: 39 caught, 2 proved equivalent (the one-free term, redundant in both configurations); four bench survivors killed by the memory bench and the parameter runs | `make lean-mutants` (with its proofs), `make ci` at 329b680 |
| Coverage and sign-off's mutants | the lean configuration's coverage reported | lines 99.2%, branches 97.6% (1,140 of 1,149 and 412 of 422, the same as the full configuration's); sign-off's mutants 27 of 30 and 19 of 20 in control logic; its six faults all fail their runs on the lean level | `make signoff-bench-lean`, `make ci` at 329b680; faults by `--only faults` at 3528396 |
| Trial floorplan | smallest 1.5:1 die with placed timing within 5% of the period and a global route without overflow after adjustment | not reached, so no bound is proposed for the release; the provisional bound is 2,570,000 um2: at 1,961.82 x 1,307.88 um (2,565,825 um2, 90% of 1.6's die) placed worst slack +0.456 ns, but 62 tracks over the adjusted capacity on 56 gcell edges after placement (10 to 334 over five placer seeds), none short of its real tracks | `make CONFIG=lean place-trial`, ff6d9d3 |

The trial's floorplan stands the lean macros in six rows of a west and an
east macro, pairs back to back, with four bands of logic along their pin
edges and a centre gap in each pair that carries every north-south wire,
since no Metal4 track crosses a lean macro. 1.6's two side-by-side strips
of 784 um banks would need a core nearly as wide as 1.6's, and with a
centre column of 193 um on the trial's die they overflowed by 7,925 tracks
in that column (review row L15). The reasons, sizes and trials are in the floorplan
note (section "Lean configuration"), the review rows from L15, and
`runs/2026-12-25-lean-trial.rst`.

Open: the lean outline bound (the residual overflow lies in band 2 at the
gaps' mouths, where the window data cross to the row-group select and the
pixels go back to the lanes; more router effort does not remove it, and the
review, rows L15 to L22, holds it open with the untried placement of the
bank control flops by their macros); the placed slack is +0.20 ns with global-route
parasitics; no clock tree, route, hold,
power grid check or sign-off of the lean configuration; the scan shift
check passed on the trial's placed netlist, but no test pattern exists; the
lean runs are on the synthesized netlist without timing; `room` is not among sign-off's twelve
runs; the full configuration's control mutant score moved from 19 to 18 of
20 with the new draw (the bar is 14).

## Release 1.6

Release 1.6 is the release 1.5 block in the smaller slot of the 144 Hz
variant's chip: the same RTL, function, clocks, modes, port budgets and pin
sequence, implemented anew from synthesis to GDS in a die of 2,069.55 x
1,379.70 um, with new pin coordinates. It is a derivative outline: the
specification's outline, sized at 52% utilization, stays that of releases
1.0 to 1.5, and 1.6 is built to the slot (specification, section
"Derivative outline of release 1.6"). `REVISION` still reads 0x0104. The
plan is in the floorplan note (section "Release 1.6") with its trial, its
review in the design review (rows A1 to A15), and the run in
`runs/2026-12-25-release-1.6.rst`. The two macro strips stay, 13 rows north
of the core's middle, with 40 um pass-through columns, a centre column of
340 um and a placement density of 0.75; clock-tree leaves of up to six pins
take a `buf_2`, the ungated clock branch is held to `buf_4`, and the repair
on extracted wires aims at +0.30 ns of its own view. Each figure below is from the clean-checkout run of commit 2aa14c7
unless the row says otherwise.

| Target | Release goal | Measured, release 1.6 (1.5) | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS as a release, with goals for the die area, period, setup and power | SIGNOFF PASS mvr (31 passed; not applicable: frozen, rebuilt, levels); goals 8 of 8, record 18 of 18 | `make signoff`, 2aa14c7 |
| Die area | at most 2,856,000 um2, 1.5:1 within 1% | 2,855,358 um2, 2,069.55 x 1,379.70 um, 1.5000:1 (3,360,975 um2) | sign-off goal, 2aa14c7 |
| Utilization | cells and macros over the core, with the density of each region | 65.0% (55.5%); cell density: centre column 69.2% (56.1%), north of the west and east strips 54.9% and 20.2%, south 55.1% and 51.5%, pass-through columns 36.2% and 31.5% | `scripts/check_floorplan.py` (own check), 2aa14c7 |
| Pins | 1.5's edges and sequence along every edge; pass-through pairs level; five VDD and five VSS taps on TopMetal2, north and south | same sequence on all four edges (230, 273, 74 and 273 signal pins); 273 pairs level from y = 239.40 to 1,239.42 um; 5 VDD and 5 VSS taps; new coordinates in `doc/pin_order.rst` | `make pin-order-check`, floorplan check, 2aa14c7 |
| Core clock, setup | 6.666 ns; at least +0.20 ns func, at least 0 shift | +0.265 ns func (+0.304), +1.281 ns shift (+1.119) | sign-off, 2aa14c7 |
| Hold, every corner and mode | at least 0 | +0.021 ns, fast corner (+0.075) | same |
| Throughput, loop | at most 32 cycles per vector; loop at most 34, asserted | 32.000 cycles per vector; loop 33, asserted | sign-off bench, 2aa14c7 |
| Full-load power | at most 40.2 mW | 40.020 mW (40.059); workload energy 4,605 nJ (4,609); clock network 7.56 mW (7.40) | sign-off, 2aa14c7 |
| Quarter and idle standard-cell power | at most 38.0% by the power runs and by sign-off's own run; idle at most 15% | quarter 37.4% by the power runs and 37.9% by sign-off's own run (1.5: 36.6% and 37.1%); idle 6.8% and 6.7% | own checks and `make signoff-power`, 2aa14c7 |
| Static IR drop | at most 1.6% | 0.51% (0.50%), 6.12 mV | sign-off, 2aa14c7 |
| Port budgets, port skew | the specification's, in ns; within sign-off's skew bound | unchanged in ns; port skew 416 ps (303 ps), bound 500 ps | sign-off, 2aa14c7 |
| Clock insertion, slow corner | reported by the project's own script; no longer than 1.5's | `clk` mean 2.901 ns (3.094), 2.566 to 3.317 ns (2.791 to 3.239): the mean is shorter, the latest register 0.08 ns later; SRAM leads 1.29 ns or more; `ring_clk` 1.310 ns (1.119 ns), longer | `make clock-insertion`, 2aa14c7 |
| Spares | 1.3's rules | 51 clusters of 14 cells of 11 kinds, 13,232 um2 (2.14% of cell area), 102 flops, every register and clock gate within 171.6 um (1.5: 60 clusters, 174.1 um) | `scripts/spare_report.py` (own check), 2aa14c7 |
| Flow against sign-off | within 50 ps in both modes | functional setup 49 ps under (+0.216 against +0.265 ns), shift 51 ps over (+1.332 against +1.281 ns), over the target by 1 ps; hold 2 ps; factor kept at 1.075 (run record) | `make timing` against sign-off's parasitics, 2aa14c7 |
| Flops behind clock gates | at least 90% | 96.0% (3,874 of 4,034) | `scripts/gated_share.py` (own check), 2aa14c7 |
| Global-route overflow | reported | 466 gcell edges over the adjusted capacity by 667 tracks, all with free tracks beneath (1.5: 88 and 101); 0 after detailed routing | route stage, `make congestion-map`, 2aa14c7 |
| DRC, LVS, antennas | 0 markers, extra rules, strict deck | 0 markers (main and extra rules), LVS clean, strict antenna deck 0 markers in 31 rule categories | sign-off, `scripts/antenna_strict`, 2aa14c7 |
| Metal-only stage | its checks' six gaps closed, each seen to fail; the lists on the 1.6 database | 12 of 12 lists as expected: 10 stop on their own check's message, 2 route clean | `make eco-faults`, 2aa14c7 |
| Scan, reset unknowns, floorplan | own checks on the 1.6 netlist | 8 chains shift (4,034 flops), no unknown control output after reset (RTL and final netlist), floorplan check with its 1.6 window passes | `make signoff` own checks, 2aa14c7 |
| Hand-off | the views, pin order, power and IR reports | GDS, DEF, netlist, LEF abstract, Liberty and SPEF at three corners, SDC per mode and corner, pin order with the new coordinates, power, IR and current-density reports; views within the 2 ps optimistic and 15 ps pessimistic bounds of the flat block | `make handoff`, 2aa14c7 |

Missed: the flow's timing stands 51 ps from sign-off's in the shift mode
against a target of 50 ps (the functional mode 49 ps; no single capacitance
factor brings both in).

Open or thin, and stated: full-load power meets its goal by 0.18 mW, the
quarter-load ratio by 0.1 point and hold by 21 ps; layouts of the same
netlist differed by up to 0.7 mW in the clock tree alone; the ungated
branch's smaller buffers delay its 60 registers, and port skew rose to
416 ps; `ring_clk` arrives 0.19 ns later at its registers than on 1.5,
and `clk`'s latest register 0.08 ns later (its mean 0.19 ns earlier); clock leaves that drive only clock gates keep a
`buf_2` at any span; the reset tree is a buffer chain grown by repair; no
region's density is limited by a check; the metal-only stage's remaining
weaknesses are in the verification notes; no test patterns exist for the
new chain order; density rules were not run; the 144 Hz input rate is not
modeled. The full list is in the run record.

## Release 1.5

Release 1.5 is the 1.4 function at 150 MHz (6.666 ns), so that the
converter's 144 Hz variant gets its 4,665,600 vectors a second at one vector
per 32 cycles. It is a new implementation, synthesis to GDS, on the 1.4
outline, pins and pin order, with new timing views; `REVISION` still reads
0x0104, since 1.4 and 1.5 share the function and register map. The plan is
in the specification (section "Timing at 150 MHz") and the floorplan note,
its review in the design review (rows G1 to G13), and the run in
`runs/2026-12-25-release-1.5.rst`. The solver's three long paths
take two cycles instead of new registers (back-end latency 10 to 13
cycles, loop unchanged at 33), the flow extracts with the LEF's cut
resistance and a fitted capacitance factor, and the clock tree's leaves are
at most `buf_4`. Each figure below is from the clean-checkout run of commit
57f600b unless the row says otherwise.

| Target | Release goal | Measured, release 1.5 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS as a release, with goals for the period, setup and power | SIGNOFF PASS mvr (31 passed; not applicable: frozen, rebuilt, levels); goals 7 of 7, record 18 of 18 | `make signoff`, 57f600b |
| Core clock | 6.666 ns in the functional SDC; sign-off's period at most 6.666 ns | 6.666 ns (150 MHz) | sign-off, 57f600b |
| Setup, slow corner, 5% OCV, 220 ps uncertainty | at least +0.20 ns func, at least 0 shift | +0.304 ns (func), +1.119 ns (shift); 1.4: +0.506, +0.962 | sign-off, 57f600b |
| Hold, every corner and mode | at least 0 | +0.075 ns (fast) | same |
| Throughput | at most 32 cycles per vector | 32.000, from the workload run at 6.666 ns | sign-off bench, 57f600b |
| Loop and latencies | loop at most 34, asserted; F + B at most 32 | loop 33 (asserted in every RTL run); F 9, B 13 (1.4: 10), F + B 22 | bench, unit benches, 57f600b |
| Full-load power | at most 40.2 mW | 40.059 mW (1.4: 35.640 mW at 135 MHz); workload energy 4,609 nJ (1.4: 4,541) | sign-off, 57f600b |
| Quarter-load power | at most 38.0% of full load, by the power runs and by sign-off's own run | 36.6% standard cells, 32.7% total (sign-off's own run 37.1% and 33.7%) | own checks and `make signoff-power`, 57f600b |
| Idle standard-cell power | at most 15% of full load | 6.2% (sign-off's own run 6.1%) | same |
| Static IR drop | at most 1.6% | 0.50% (6.03 mV, VSS); VDD 0.28% | sign-off, 57f600b |
| Outline, pins, pin order | those of 1.4; the locked die area | `doc/pin_order.rst` from the 1.5 DEF equals 1.4's apart from its source line; 2,245.32 x 1,496.88 um, 3,360,975 um2 | `make pin-order-check`, sign-off, 57f600b |
| Port budgets | the specification's, in ns; registers on port paths within sign-off's skew bound | unchanged in ns; port skew 303 ps (bound 500 ps with macros) | sign-off, 57f600b |
| Flow against sign-off | within 50 ps, both modes, on the routed database | functional setup 40 ps under (+0.264 against +0.304 ns), shift 42 ps over (+1.161 against +1.119), hold 1 ps | route stage's report against sign-off, 57f600b |
| Spares | 1.3's rules | 60 clusters of 14 cells of 11 kinds, 15,568 um2 (2.54%), 120 flops, every register and clock gate within 174.1 um | `scripts/spare_report.py` (own check), 57f600b |
| Flops behind clock gates | at least 90% | 96.0% (3,874 of 4,034) | `scripts/gated_share.py` (own check), 57f600b |
| Cells | within the locked ceiling; the difference from 1.4 by unit | 31,130 synthesized (1.4: 31,558), ceiling 62,000; by unit in the run record | sign-off, 57f600b |
| DRC, LVS, antennas | no marker | 0 markers (main and extra rules), LVS clean; strict antenna deck 0 markers | sign-off, `scripts/antenna_strict`, 57f600b |
| Scan, reset unknowns, floorplan | own checks on the 1.5 netlist | 8 chains shift (4,034 flops), no unknown control output after reset (RTL and final netlist at 6.666 ns), floorplan check passes | `make signoff` own checks, 57f600b |
| Coverage, mutants, faults | 90%; 85% and 70%; each caught | 99.2% lines, 97.6% branches; 27 of 30, 19 of 20; 6 of 6; result mutants 7 of 7, `CONTROL` mutants 14 of 15 and 1 proved | sign-off, `make result-mutants control-mutants control-proof`, 57f600b |
| Metal-only stage | its fault lists on the 1.5 database, a ninth load and a good `tie_pin`/`new_net` list among them | 6 of 6 as expected; the good list routes clean | `make eco-faults`, 57f600b |
| Hand-off | views at 150 MHz | GDS, netlist, LEF, Liberty and SPEF at three corners, SDC per mode and corner, pin order, power and IR reports; views within 2 ps optimistic and 15 ps pessimistic of the flat block | `make handoff`, 57f600b |

Open or thin, and stated: power meets its goal by 0.14 mW, and the
workload's energy is 1.5% above 1.4's; the flow's capacitance factor is
fitted, so its 40 and 42 ps agreement with sign-off holds for this layout
(the same factor reads 1.3's 59 ps under); the solver's two-cycle paths are
covered by RTL assertions, not by a proof; the lanes are now the worst
functional group; the metal-only stage has six gaps in its checks, listed
in the verification notes; the abstract's antenna values and obstructions
differ from 1.4's; no test pattern set exists for the new chains; density
rules were not run. The full list is in the run record.

## Release 1.4

Release 1.4 adds `REVISION` (address 4, 0x0104) and `CONTROL` (address 5),
whose bit 0 `SINGULAR_EITHER` gives a block singular in either pass the
release 1.0 result: offset 0, confidence 0, `singular` set and counted. It
is made in the metal masks alone on the signed-off 1.3 routed database,
from 41 of its spare cells in clusters c04, c08, c09, c21, c34 and c40
(`eco/1.4/changes.tcl`, `doc/eco.rst` section "Release 1.4",
`runs/2026-12-25-release-1.4.rst`). The 1.4 RTL and bench are patches on the
locked 1.3 sources (`eco/1.4/` at 2930f6a), which the build applies to a
copy; from 1.5 they are part of the sources. Each
figure below is from the clean-checkout run of commit 2930f6a unless the row
says otherwise.

![Release 1.4, used spares marked](doc/spares_used.png)

| Target | Release goal | Measured, release 1.4 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS as a release on the 1.4 configuration | SIGNOFF PASS mvr-1.4 (31 passed; not applicable: rebuilt, levels, faults); record 17 of 17 | `make signoff`, 2930f6a |
| Function | registers 4 and 5 as specified, on the 1.4 RTL and the layout's netlist | 17 of 17 bench runs on the 1.4 copy (12 locked, 5 new); the 5 new fail on the 1.3 RTL; 14 of 15 mutants caught, 1 proved to change no port | `make r14-bench`, `r14-bench-on-1.3`, `r14-mutants`, 2930f6a |
| Base layers | unchanged against the 1.3 DEF; base layers, pins, pin order, outline, ports and TopVia1 to TopMetal2 frozen; no cell added, removed or resized | every frozen item unchanged; 0 added, 0 removed, 0 resized, 0 moved; 121 nets rerouted | sign-off `frozen` and goals, 2930f6a |
| Masks changed | metal only | Via1 to Via4 and Metal2 to Metal5 (121 nets); Metal1 and below and TopVia1 to TopMetal2 unchanged; 9,131 um of wire added | `scripts/layer_changes.py`, 2930f6a |
| Netlist | `equiv` and `rtl` against the 1.4 synthesis and RTL | both pass; the layout's netlist is also proved equal to the 1.4 synthesis register by register | sign-off; `make r14-equiv-layout`, 2930f6a |
| New registers | spare flops, each on its own clock and in a chain of that clock; the chains shift | 3 spare flops: `CONTROL` and holding bit 16 in chain 7 (98 to 100), the core copy in chain 0 (561 to 562); 8 chains shift | stage check, `scripts/scan_shift_sim`, 2930f6a |
| Full-load power | at most 36.2 mW | 35.64 mW (1.3: 35.63 mW) | sign-off, 2930f6a |
| Quarter-load power | at most 38.0% of full load, by the power runs and by sign-off's own run | 37.3% standard cells, 33.2% total (sign-off's own run 37.7% and 34.2%); 1.3: 37.2% and 37.7% | own checks and `make r14-signoff-power`, 2930f6a |
| Idle standard-cell power | at most 15% of full load | 6.6% (sign-off's own run 6.5%) | same |
| Setup, slow corner | at least +0.20 ns func, >= 0 shift | +0.506 ns (func), +0.962 ns (shift); new paths +0.578 ns | sign-off; `make r14-paths`, 2930f6a |
| Hold, every corner, both modes | slack >= 0 | +0.079 ns; new paths +0.167 ns (func), +0.153 ns (shift) | same |
| Pin order | `doc/pin_order.rst` from the 1.4 DEF equals 1.3's apart from its source line | equal | `make r14-pin-order`, 2930f6a |
| Static IR drop | at most 1.6% | 0.44% (5.32 mV) | sign-off, 2930f6a |
| DRC, LVS, antennas | no marker | 0 markers (main and extra rules), LVS clean, strict antenna deck 0 markers | sign-off, `scripts/antenna_strict`, 2930f6a |
| Spares | a report of used and free spares | 41 used (533 um2, 3 flops), 743 free (109 flops), every register within 173.2 um of a cluster | `scripts/spare_report.py --changes` (own check), 2930f6a |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.6% branches; 27 of 30, 18 of 20 | sign-off, 2930f6a |

Open or thin, and stated: the locked bench, unpatched, fails on the 1.4
RTL at its first read of address 4 (its 1.3 register model), so 1.4 runs it
with the 1.4 register model; five locked runs are outside sign-off's 1.4
bench, which takes 12 runs, and run in `make r14-bench`; test patterns
must be made again for the longer chains 0 and 7, and none were made; the
used flops keep their spare names, and the hand-off's register map names
their registers; the flow's extraction reads functional setup 57 ps under
sign-off's, traced to its resistance and capacitance but not changed,
since that would change the 1.3 layout; Metal5 is not holdable; density
rules were not run. The full list is in the run record.

## Release 1.3

Release 1.3 implements the 1.2 RTL anew, synthesis to GDS, with spare cells
placed where the registers are, so that a later fix can be made in the
metal masks alone (`doc/spares.rst`, `runs/2026-12-24-release-1.3.rst`).
The spares go in at the end of the clock tree stage, so the tree is 1.2's.
A rehearsal swaps four cells for spares by metal alone on the release
database and passes a sign-off of its own (`signoff/mvr_rehearsal.toml`).
Each figure below is from the release run of commit c5c482e unless the row
says otherwise.

| Target | Specification or release goal | Measured, release 1.3 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS as a release (31 passed; not applicable: frozen, rebuilt, levels) | `make signoff`, c5c482e |
| Spare cells | every cluster holds every kind; at least 9,300 um2 and 64 flops | 56 clusters of 14 cells of 11 kinds, 14,530 um2 (2.34% of 1.2's cell area), 112 flops; 280 tie cells besides | `make spare-report` (own check), c5c482e |
| Reach | every functional register and clock gate within 200 um of a cluster | worst 173.2 um, 0 over, among 4,028 registers and 100 clock gates | same |
| Spare inputs and outputs | every input on a tie, outputs open | 2,016 inputs on tie cells, 784 outputs unconnected | same |
| Full-load power | at most 36.2 mW (a goal) | 35.63 mW (1.2: 35.64 mW) | sign-off, c5c482e |
| Quarter-load power | at most 38% of full load, by the power runs and by sign-off's own run | 37.2% standard cells, 33.2% total (sign-off's own run 37.7% and 34.2%) | `make signoff` (own checks and `make signoff-power`), c5c482e |
| Idle standard-cell power | at most 15% of full load | 6.6% (sign-off's own run 6.4%) | same |
| Setup, slow corner | at least +0.20 ns in functional mode, >= 0 in shift | +0.506 ns (func), +0.963 ns (shift) | sign-off, c5c482e |
| Hold, every corner, both modes | slack >= 0 | +0.078 ns (fast) | same |
| Outline, pins, pin order | those of 1.2 | `doc/pin_order.rst` from the 1.3 DEF equals 1.2's apart from its source line | `make pin-order-doc`, c5c482e |
| Rehearsal | SIGNOFF PASS on its own configuration, base layers, pins, pin order, outline, ports and the grid's top layers frozen | SIGNOFF PASS (32 passed); 4 cells in 4 clusters swapped, 22 nets rerouted, frozen items all unchanged | `make rehearsal`, c5c482e |
| Port skew | 500 ps with macros | 319 ps | sign-off, c5c482e |
| Flops behind clock gates | at least 90% | 96.2% (3,873 of 4,028; 112 spare flops on a tied clock left out) | `scripts/gated_share.py` (own check), c5c482e |
| Static IR drop | at most 1.6% | 0.44% (5.32 mV, VSS) | sign-off, c5c482e |
| DRC, LVS | no marker | 0 markers (main and extra rules), LVS clean | sign-off, c5c482e |
| Antennas into the SRAMs, diodes not counted | no marker | 0 markers in 31 rule categories, release and rehearsal GDS | `scripts/antenna_strict`, c5c482e |
| Scan, reset unknowns, floorplan | own checks | 8 chains shift (4,028 flops), no unknown control output after reset (RTL and final netlist), floorplan check passes | `make signoff` own checks, c5c482e |
| Coverage, mutants, deliberate bugs | 90%; 85% and 70%; each caught | 99.2% lines, 97.6% branches; 27 of 30, 19 of 20; 6 of 6 | sign-off, c5c482e |
| Threshold 65535 | a further run of the locked bench | 2 runs on the `thr_max` set pass, and fail with one expected word changed | `make bench-thr-max` (in CI) |
| Die | 1.5:1, at most 3,361,000 um2 | unchanged, 3,360,975 um2 | sign-off, c5c482e |

Open or thin, and stated: the rehearsal's change touched Metal1 to Metal5
(the router moves neighbouring wires), so only the grid's top layers are
held; the spare flops are outside the scan chains while unused; a new
register built from spares has no rehearsal, since the rehearsal only swaps
cells; the threshold 65535 runs are outside sign-off's bench; density rules
were not run. The full list is in the run record.

## Release 1.2

Release 1.2 implements the 1.1 function anew, from RTL to GDS, to cut the
power that does not scale with load (`runs/2026-12-24-release-1.2.rst`).
The clock tree no longer uses the largest buffer, the threshold and status
holding registers have clock gates of their own, the pass-through columns
get clock arrivals of their own so that their pins need less hold delay, and
the pass-through bus is routed at twice the spacing. Outline, pins and pin
order are 1.1's: `doc/pin_order.rst` regenerated from the 1.2 DEF differs
only in its source line. Each figure below is from the release run of commit
e902467 unless the row says otherwise.

| Target | Specification or release goal | Measured, release 1.2 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS as a release (31 passed; not applicable: frozen, rebuilt, levels) | `make signoff`, e902467 |
| Quarter-load power | at most 40% of full load; 38% for release 1.2, by the power runs and by sign-off's own run | 37.2% standard cells, 33.2% total (sign-off's own run 37.7% and 34.1%) | `make signoff` (own checks and `make signoff-power`), e902467 |
| Full-load power | at most 36.2 mW for release 1.2 (a goal) | 35.64 mW (1.1: 38.11 mW) | sign-off, e902467 |
| Idle standard-cell power | at most 15% of full load | 6.6% (sign-off's own run 6.4%) | same as quarter load |
| Setup, slow corner, both modes | slack >= 0, and at least +0.20 ns in functional mode for release 1.2 | +0.598 ns (func), +1.050 ns (shift) | sign-off, e902467 |
| Hold, every corner, both modes | slack >= 0 | +0.079 ns (fast) | same |
| Outline, pins, pin order | those of 1.1 | `doc/pin_order.rst` from the 1.2 DEF equals 1.1's apart from its source line | `make pin-order-doc`, e902467 |
| Flow timing against sign-off | within 50 ps, or the residue explained | worst setup 14 ps and hold 3 ps apart; shift-mode setup 51 ps apart, on the flow's extraction of the `rst_n` recovery path | `make timing` on the release DEF with the `--record` run's parasitics, e902467 |
| Throughput | one vector per 32 cycles | 32.000 cycles per vector | sign-off bench, e902467 |
| Port skew | 500 ps with macros | 283 ps | sign-off, e902467 |
| Flops behind clock gates | at least 90% | 96.2% (3,873 of 4,028) | `scripts/gated_share.py` (own check), e902467 |
| No SRAM enabled without a needed access | all three power runs | enabled = needed in every run; workload 47,104 / 12,288 / 1,024 / 1,024, quarter 11,040 / 2,880 / 240 / 240, idle 0 | sign-off bench, e902467 |
| Static IR drop | at most 1.6% | 0.44% (5.32 mV, VSS); VDD 0.26% | sign-off, e902467 |
| DRC, LVS | no marker | 0 markers (main and extra rules), LVS clean | sign-off, e902467 |
| Antennas into the SRAMs, diodes not counted | no marker | 0 markers in 31 rule categories | `scripts/antenna_strict`, e902467 |
| Scan, reset unknowns, floorplan | own checks | 8 chains shift, no unknown control output after reset (RTL and final netlist), floorplan check passes | `make signoff` own checks, e902467 |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.6% branches; 27 of 30, 19 of 20 | sign-off, e902467 |
| Deliberate test bugs | each caught | 6 of 6, among them the four of the new clock gates | sign-off `faults`, e902467 |
| Die | 1.5:1, at most 3,361,000 um2 | unchanged, 3,360,975 um2 | sign-off, e902467 |

Open or thin, and stated: no bench run writes threshold 65535, so a
fallback at the top of the threshold's range is not simulated (the bench is
locked and its thresholds come from the case sets); the router drops the
bus's spacing rule on congested nets; one SRAM clock gate still hangs 367 um
from its macro; the flow's shift-mode setup is 51 ps off sign-off's; density
rules were not run. The full list is in the run record.

## Release 1.1

Release 1.1 is an ECO on the 1.0 layout. A block whose second pass alone is
singular now keeps its first pass's offset, with confidence 0 and
`singular` clear (`doc/eco.rst`). `make signoff` from a clean checkout of
commit 3b072b4 rebuilds 1.0 and signs it off as a release as before, then
applies the ECO to the 1.0 routed database and signs it off as a release
with its own configuration (SIGNOFF PASS); DRC with
the kit's extra rules, every own check, sign-off's power runs and the 1.1
hand-off pass on the ECO database (`runs/2026-12-24-release-1.1.rst`).

| Target | Specification | Measured, release 1.1 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS as a release for 1.0 and for the ECO | `make signoff`, 3b072b4 |
| Result rule | 1.1 table of the specification | 12 of 12 runs pass against the patched model, 128 blocks in `special_thr`; 11 of 12 fail on the 1.0 RTL; 7 of 7 targeted mutants of the changed lines caught | ECO sign-off bench, `make eco-bench-on-1.0`, `make eco-mutants`, 3b072b4 |
| ECO confined | no 1.0 cell moved; ports, pins, pin order, outline, clock tree kept | 36 cells added, 15 removed, 0 resized, 0 moved, 97 nets rerouted (bounds 80, 60, 0, 250) | sign-off `frozen` and goals, 3b072b4 |
| Equivalence | ECO netlist equal to the patched RTL | proved: patched synthesis to patched RTL, ECO netlist to patched synthesis; sign-off `equiv` and `rtl` pass | `make eco-equiv eco-equiv-layout`, sign-off, 3b072b4 |
| Throughput | one vector per 32 cycles | 32.000 cycles per vector (4 and 8 lanes) | ECO sign-off bench, `make eco-bench-lanes8`, 3b072b4 |
| Setup, slow corner, both modes | slack >= 0 | +0.517 ns (func), +1.663 ns (shift); into the changed registers +0.324 ns | sign-off, 3b072b4; `make eco-paths` |
| Hold, every corner, both modes | slack >= 0 | +0.076 ns (fast); into the changed registers +0.261 ns | same |
| Port skew | 500 ps with macros | 352 ps | sign-off, 3b072b4 |
| Idle standard-cell power | at most 15% of full load | 8.1% (sign-off's own run 8.2%) | power runs on the ECO netlist, `make eco-signoff-power`, 3b072b4 |
| Quarter-load power | at most 40% of full load | 39.4% standard cells, 35.3% total (sign-off's own 39.8% and 36.2%) | same |
| Full-load power | | 38.11 mW (sign-off) | sign-off, 3b072b4 |
| Flops behind clock gates | at least 90% | 95.0% (3,825 of 4,028) | ECO netlist, 3b072b4 |
| No SRAM enabled without a needed access | all three power runs | enabled = needed in every run; workload 47,104 / 12,288 / 1,024 / 1,024 | ECO sign-off bench, 3b072b4 |
| Static IR drop | at most 1.6% | 0.48% (5.70 mV, VSS) | sign-off, 3b072b4 |
| DRC, LVS | no marker | 0 markers (main and extra rules), LVS clean | sign-off, 3b072b4 |
| Antennas into the SRAMs, diodes not counted | no marker | 0 markers in 31 rule categories | `scripts/antenna_strict`, 3b072b4 |
| Scan, reset unknowns, floorplan | own checks | 8 chains shift, no unknown control output after reset (patched RTL and ECO netlist), floorplan check passes | `make eco-own-checks`, 3b072b4 |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 98.1% branches; 27 of 30, 19 of 20 | ECO sign-off, 3b072b4 |
| Die | 1.5:1, at most 3,361,000 um2 | unchanged, 3,360,975 um2 | sign-off, 3b072b4 |

Open or thin, and stated: the router's and OpenSTA's own timing of the
unchanged layout differ from sign-off's (+0.978 and +0.29 ns setup against
+0.517) and were not traced; the changed paths lost 0.40 ns; the 1.1 bench
has no fallback block with both offset axes inside the range and none at
threshold 65535; the quarter-load margin is 0.6 points (0.2 by sign-off's own run); density rules
were not run. The full list is in the run record.

The ECO's patches, stage and configuration lived in `eco/`, `flow/eco.tcl`
and `signoff/mvr_eco.toml` of that commit. From 1.2 on, its change is part
of the sources: the RTL, model, testbench and case sets carry the 1.1 rule.

## Release 1.0

Release 1.0 is commit e6639ac. `make signoff` from a clean checkout of that
commit rebuilt the design from RTL to GDS and runs the sign-off command as a release, which
gives SIGNOFF PASS; DRC runs again with the kit's extra rules, which a release
of this size leaves out, and passes; every check of the project's own
passes; and the hand-off views are built and checked. Every target below
holds at once on that routed database (`runs/2026-12-24-release-1.0.rst`).
`signoff/pending` is empty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS as a release, 31 checks passed, 3 not applicable | `make signoff`, e6639ac |
| Throughput | one vector per 32 cycles | 32.000 cycles per vector (4 and 8 lanes) | sign-off bench `+test=workload`, e6639ac; `make bench-lanes8` in CI |
| Loop, last product to first product | at most 34 cycles | 33, asserted in every RTL run | sign-off bench, e6639ac |
| Setup, slow corner, both modes | slack >= 0 | +0.517 ns (func), +1.663 ns (shift) | sign-off, e6639ac |
| Hold, slow and fast, both modes | slack >= 0 | +0.076 ns, fast corner, `scan_in[7]` to `u_registers.vectors[3]` (SCD) | sign-off, e6639ac |
| `scan_en` to every scan flop, shift mode | settles within a 40 ns shift cycle | latest arrival 11.9 ns after the port (24.51 ns from the clock edge with the 10 ns input delay), +17.14 ns setup at the slow corner; +0.151 ns hold (fast) | timer on the routed database with sign-off's slow parasitics, e6639ac; hold from the routing stage |
| Port skew | sign-off's limit, 500 ps with macros | 353 ps (slow) | sign-off, e6639ac |
| Idle standard-cell power | at most 15% of full load | 8.1% | `scripts/power_runs.py`, routed netlist, sign-off's typical parasitics, e6639ac |
| Quarter-load power | at most 40% of full load | 39.3% standard cells, 35.3% total | same |
| Sign-off's own power on the same runs | | quarter 36.2% total, 39.8% standard cells; idle 7.2% total, 8.2% standard cells (38.10 mW full load) | `make signoff-power`, e6639ac |
| Full-load power | | 38.10 mW (sign-off), 29.54 mW in standard cells and 34.36 mW in all by the power runs (9.8% under sign-off) | same |
| Flops behind clock gates | at least 90% | 95.0% (3,825 of 4,028) | `scripts/gated_share.py`, routed netlist, e6639ac |
| No SRAM enabled without a needed access | checked in all three power runs | enabled cycles = needed accesses in every run; workload: window 47,104, current 12,288, each FIFO 1,024; quarter: 11,040, 2,880 and 240; idle: 0 in every group | unit checks in every bench run of sign-off's bench, e6639ac; sign-off faults `window_read_both_halves`, `vin_read_every_command` |
| Static IR drop | at most 1.6% at the full-load workload | 0.48% (5.70 mV, VSS), 0.27% on VDD | sign-off, e6639ac |
| DRC, LVS | no marker, no waiver | 0 markers (main rules in the release, extra rules in a second run), LVS clean | sign-off, e6639ac |
| Antennas into the SRAMs, diodes not counted | no marker | 0 markers in 31 rule categories (549 s) | `scripts/antenna_strict`, e6639ac |
| Die | 1.5:1, at most 3,361,000 um2 | 2,245.32 x 1,496.88 um, 3,360,975 um2 | sign-off goal, e6639ac |
| Pass-through bus | in bit order, level on both edges | 273 pins, y 246.96 to 1,246.98 um | floorplan check, routed DEF, e6639ac |
| Size | 31,000 instances planned | 31,807 cells at synthesis | sign-off, e6639ac |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); survivors 13 and 21 proved to change no port | sign-off mutants, e6639ac; `make equiv-mutants` |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches | sign-off coverage, e6639ac |

Closed: function against the reference model at four and eight lanes,
equivalence, crossings, timing in both modes at every corner with `scan_en`
timed in the shift mode, electrical rules, placement, routing, antennas, the
power grid and IR drop, DRC with the kit's main and extra rules, LVS, scan
shift through all eight chains, unknown control outputs after reset, the
gated-flop share, the power ratios, the SRAM access check, the floorplan
check and the hand-off views.

Open or thin, and stated: the quarter-load ratio has 0.7 points of margin, and
sign-off's own figure for the same run is closer still; the kit's density
rules were not run (the block is delivered without fill); current density is
judged against the kit's limits at 105 C, since it gives none at 125 C;
mutants 8 and 109 are argued, not proved; in sign-off's IR solution the three
south VSS pins carry far less current than the two north ones; release 1.1's
run record traces this to the solver's mesh of the strap, and the reported
drop is conservative. The full list is in the run record.

Its hand-off (`make handoff`) holds GDS, LEF, netlist, Liberty and SPEF at
three corners, plain SDC per mode and corner, pin order, power, IR and
current-density reports, checksums and a manifest naming the commit and the
run. Integration notes are in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `mvr`, whose parameter `LEAN` selects the memory configuration (`rtl/mvr_config.sv`) |
| `tb/` | top-level testbench `mvr_tb` (the release 1.4 bench, with its capacities from the configuration), scan and reset checks; unit benches, with the memory bench of both configurations, in `tb/unit/` |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests; `tests/cases/` holds the bench's case files, made by `scripts/gen_cases.py`; `tests/bench_runs.txt` lists every bench run; planted faults, mutant patches (the lean configuration's in `tests/lean_mutants/`), a bad antenna layout, change lists for the metal-only stage and the proof behind the `CONTROL` mutant that changes no port |
| `constraints/` | SDC for the functional (150 MHz) and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts with their make rules; `flow/lean/` holds the lean configuration's settings, which stand in for the files of the same names |
| `scripts/` | the project's own checks (floorplan, power ratios, gated-flop share, scan shift, reset unknowns, stricter antennas) and the hand-off's reports and checks |
| `signoff/` | sign-off configuration (`mvr.toml`, release 1.7, with `mvr.common.toml` and `mvr.faults.toml`; `mvr_lean.toml` for the lean level, with `design_lean.json`), locked limits of both levels and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, verification and design review |
| `runs/` | table of runs and a record of each run that decided something; `signoff.csv` holds the recorded sign-off figures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools needed are the synthesis, router, simulator and equivalence tools
listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 with
pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` together
with the project's own checks counts as signed off.

    make synth           # synthesis at the slow corner
    make CONFIG=lean synth equiv place-trial  # the lean configuration, under build/lean
    make place           # floorplan, scan, placement
    make gds             # clock tree, routing, final database and GDS of the base (release 1.6)
    make release-layout  # release 1.7: the fix of eco/1.7/changes.tcl on the base's routed database
    make release-equiv   # the release 1.7 netlist proved equal to the synthesis of the sources
    make release-spare-image  # the release 1.7 layout with its used spares marked
    make bench           # the twenty bench runs of tests/bench_runs.txt in Verilator
    make bench-lanes8    # the workload and a core reset run at LANES = 8
    make bench-thr-max   # two runs on the thr_max set, at threshold 65535 and between 65535 and 0
    make equiv-mutants   # proofs that surviving mutants 13 and 21 change no port
    make result-mutants  # targeted mutants of the result assembly, each must be caught
    make control-mutants # targeted mutants of REVISION and CONTROL, each caught or proved
    make control-proof   # the proofs behind the one CONTROL mutant that changes no port
    make unit            # the unit testbenches of the back end, front end and control
    make signoff         # everything to release 1.7's GDS, the release sign-off, DRC with the
                         # extra rules, the own checks, sign-off's power on the quarter and idle
                         # runs, the metal-only stage's fault lists, the pin order check, the
                         # comparison of the base with release 1.6, the hand-off
    make signoff-record  # a sign-off run that renews runs/signoff.csv
    make path-groups     # worst setup paths by group (PATH_GROUPS_DB, default the placed database)
    make timing          # the final database timed with the flow's extraction and sign-off's parasitics
    make power-breakdown # sign-off's power of the three runs split into rows
    make ndr-spacing     # how much of the pass-through bus keeps its doubled spacing
    make metal-eco       # a metal-only change from ECO_CHANGES on the routed database
    make eco-faults      # the metal-only stage on its fault lists
    make release-netlist # release 1.6 synthesized from its commit and compared with the base netlist
    make release-def     # the base's final DEF, names restored, against release 1.6's checksum
    make bench-lean      # the twenty runs and room in the lean configuration (bench-room: room in the full one)
    make unit-lean       # the unit testbenches, lean
    make bench-lean-netlist  # sign-off's twelve runs on the lean synthesized netlist
    make lean-mutants    # the lean configuration's targeted mutants, each caught or proved
    make signoff-bench-lean  # sign-off's front-end checks of the lean level
    make ci              # what CI runs

The test command is `make ci` (called by `.ci/run`). It runs the model tests,
the three unit testbenches (`make unit`), all twenty bench runs
(`make bench`), the workload and core reset bench runs at eight lanes
(`make bench-lanes8`), the two runs at threshold 65535
(`make bench-thr-max`), the proofs of two surviving mutants
(`make equiv-mutants`), the targeted mutants of the result assembly
(`make result-mutants`), the proofs behind the `CONTROL` mutant that changes
no port and the targeted mutants of `REVISION` and `CONTROL`
(`make control-proof control-mutants`),
`signoff run signoff/mvr.toml --only lock,design,bench,coverage,mutants`,
synthesis, the base netlist's checksum against release 1.6's, placement,
the equivalence proofs of the synthesized and placed netlists, the early
sign-off run on the placed DEF, the floorplan check and the pin order fault.
For the lean configuration it runs `room` in both configurations, the
lean bench runs, the eight-lane and threshold 65535 runs, the unit benches,
the reset unknown check, sign-off's twelve runs on the lean synthesized
netlist, the lean mutants and sign-off's front-end checks of `mvr_lean`.
`make signoff` adds the layout, the release 1.7 change and its proof, the
synthesis of release 1.6 from its commit with the proof, and the DEF
checksum.

`make release-handoff` writes the views of release 1.7 that chip
integration receives into `build/handoff/` (`make handoff` writes those of
the base layout): GDS, netlist, LEF abstract, Liberty and SPEF at the slow,
typical and fast corners, one plain SDC per mode and corner, the pin order
(also in `doc/pin_order.rst`), the power, IR and current-density reports,
`SHA256SUMS`, `MANIFEST.txt` and the register map of the used spare flops.
It checks that each SDC reads back alone to
the same port delays and that each timing view agrees with the block timed
flat.

Stages rerun only when the content of their inputs changes. `build/` may be
a link to a folder elsewhere.
