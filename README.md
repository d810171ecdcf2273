# afloat-mvr

afloat-mvr is the sub-pixel motion vector refiner of a 1080p 120 Hz
frame-rate converter. It takes each 8x8 luma block with its integer vector and
a 16x14 reference window, runs two Lucas-Kanade passes (the second on a
bilinear warp of the reference by the first pass's offset) and returns the
vector refined to 1/8 pel with a determinant-based confidence, one vector
every 32 cycles. It is one flat block on IHP SG13G2 with 12 SRAM macros,
clocked at 135 MHz, with a register ring on its own 27 MHz clock and a
272-bit read-return bus passing through it.

![Routed layout](doc/layout.png)

The routed layout (2,217.60 x 1,496.88 um): ten window and current-block
banks and the two vector FIFOs stand in two strips, with the lanes,
accumulator, solver and sequencer in the centre column and the pass-through
stages at the west and east edges.

## Status

The RTL is frozen (commit d66de77) and the outline fixed. `make signoff` from
a clean checkout of commit c87cbfb rebuilds the design to GDS, and on that
routed database the sign-off command gives SIGNOFF PASS and every check of
the project's own passes, so every target below holds at once
(`runs/2026-12-24-final-signoff.rst`). `signoff/pending` is empty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | `make signoff`, commit c87cbfb |
| Throughput | one vector per 32 cycles | 32.000 cycles per vector | bench `+test=workload` |
| Loop, last product to first product | at most 34 cycles | 33, asserted in every RTL run | bench |
| Setup, slow corner, both modes | slack >= 0 | +0.699 ns (func), +2.268 ns (shift) | sign-off, commit c87cbfb |
| Hold, slow and fast, both modes | slack >= 0 | +0.071 ns (fast) | sign-off, commit c87cbfb |
| Port skew | within 300 ps of the mean | 143 ps | sign-off, commit c87cbfb |
| Idle standard-cell power | at most 15% of full load | 7.1% | `scripts/power_runs.py`, routed netlist, sign-off's typical parasitics, commit c87cbfb |
| Quarter-load power | at most 40% of full load | 39.1% standard cells, 35.0% total | same |
| Full-load power | | 37.93 mW (sign-off), 29.37 mW in standard cells | same |
| Flops behind clock gates | at least 90% | 95.0% (3,825 of 4,028) | `scripts/gated_share.py`, routed netlist |
| No SRAM enabled without an access | asserted in all three power runs | held in every bench run | wrapper assertions |
| Static IR drop | at most 1.6% at the full-load workload | 0.48% (5.7 mV) | sign-off, commit c87cbfb |
| DRC, LVS | no marker, no waiver | 0 markers (main and extra rules), LVS clean | sign-off, commit c87cbfb |
| Size | 31,000 instances planned | 31,807 cells at synthesis | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | sign-off mutants |
| Coverage | 90% of lines and branches | 99.1% lines, 98.0% branches | sign-off coverage |

Closed: function against the reference model, equivalence, crossings, timing
in both modes at every corner, electrical rules, placement, routing,
antennas, the power grid and IR drop, DRC and LVS, scan shift through all
eight chains, unknown control outputs after reset, the gated-flop share, the
power ratios and the floorplan check. DRC ran the kit's main and extra rules;
its density rules were not checked. The stricter antenna deck for the SRAM inputs, run by hand, found no marker on
the final GDS. Power figures rest on
the SRAMs' Liberty models. The quarter-load ratio has 0.9 points of margin.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `mvr` |
| `tb/` | top-level testbench `mvr_tb` with twelve runs, scan and reset checks; unit benches in `tb/unit/` |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests; `tests/cases/` holds the bench's case files, made by `scripts/gen_cases.py` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts with their make rules |
| `scripts/` | the project's own checks: floorplan, power ratios, gated-flop share, scan shift, reset unknowns |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
    make place           # floorplan, scan, placement
    make gds             # clock tree, routing, final database and GDS
    make bench           # all bench runs in Verilator
    make bench-lanes8    # the workload and a core reset run at LANES = 8
    make equiv-mutants   # proofs that surviving mutants 13 and 21 change no port
    make unit            # the unit testbenches of the back end, front end and control
    make signoff         # everything to GDS, the sign-off run, the own checks and the hand-off views
    make ci              # what CI runs

The test command is `make ci` (called by `.ci/run`). It runs the model tests,
the three unit testbenches (`make unit`), the workload and core reset bench
runs at eight lanes (`make bench-lanes8`), the proofs of two surviving mutants
(`make equiv-mutants`),
`signoff run signoff/mvr.toml --only lock,design,bench,coverage,mutants`,
synthesis, placement, the equivalence proofs of the synthesized and placed
netlists, the early sign-off run on the placed DEF and the floorplan check.

`make handoff` writes the views that chip integration receives into
`build/handoff/`: GDS, netlist, LEF abstract, Liberty at the slow, typical
and fast corners, SPEF, SDC and the pin order (also in `doc/pin_order.rst`).

Stages rerun only when the content of their inputs changes. `build/` may be
a link to a folder elsewhere.
