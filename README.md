# afloat-mvr

afloat-mvr is the sub-pixel motion vector refiner of a 1080p 120 Hz
frame-rate converter. It takes each 8x8 luma block with its integer vector and
a 16x14 reference window, runs two Lucas-Kanade passes (the second on a
bilinear warp of the reference by the first pass's offset) and returns the
vector refined to 1/8 pel with a determinant-based confidence, one vector
every 32 cycles. It is one flat block on IHP SG13G2 with 12 SRAM macros,
clocked at 135 MHz, with a register ring on its own 27 MHz clock and a
272-bit read-return bus passing through it.

![Placed layout](doc/layout.png)

The picture is the placed design (commit 6814fe9 onwards): ten window and
current-block banks and the two vector FIFOs in two strips, the lanes,
accumulator and solver in the centre column, the pass-through stages at the
west and east edges.

## Status

The RTL, testbench, constraints and flow reach a placed design that meets
timing at the slow corner. Clock tree, routing, GDS and the complete sign-off
run are the next stage, so the design is **not signed off**. Open items stand
in `signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | one vector per 32 cycles | 32.000 cycles per vector | bench `+test=workload`, commit 90f9dcf |
| Loop, last product to first product | at most 34 cycles | 33, asserted in every RTL run | bench, commit d66de77 |
| Setup, slow corner, placed, ideal clocks | WNS >= 0 after routing | +0.653 ns, TNS 0 | first placement, commit 90f9dcf |
| Hold, both corners | met | not yet timed (no clock tree) | |
| Idle standard-cell power | at most 15% of full load | 2.7% (placement estimate) | first placement, commit 90f9dcf |
| Quarter-load power | at most 40% of full load | 35.3% standard cells, 30.8% total (placement estimate) | first placement, commit 90f9dcf |
| Flops behind clock gates | at least 90% | 95.0% (3,825 of 4,028) | synthesized netlist, commit 2a8e385 |
| Static IR drop | at most 1.6% at the full-load workload | not yet measured | |
| Size | 31,000 instances planned | 31,819 cells at synthesis | commit 2a8e385 |
| Mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30), 95% (19 of 20) | `make signoff-bench`, commit 90f9dcf |
| Coverage | 90% of lines and branches | 99.1% lines, 98.0% branches | sign-off coverage, commit 6814fe9 |

Closed: function against the reference model in all twelve bench runs,
equivalence of the synthesized and placed netlists to the RTL, clock-domain
crossings, the early constraint checks, the floorplan check. Open: the
mutant score, and everything from the clock tree on (hold, routing, DRC, LVS,
IR drop, power from extracted parasitics).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `mvr` |
| `tb/` | top-level testbench `mvr_tb` with twelve runs; unit benches in `tb/unit/` |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests; `tests/cases/` holds the bench's case files, made by `scripts/gen_cases.py` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement scripts and their make rules |
| `scripts/` | the project's own checks: floorplan, power ratios, gated-flop share, bench runner |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools needed are the synthesis, router, simulator and equivalence tools
listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 with
pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

    make synth           # synthesis at the slow corner
    make place           # floorplan, scan, placement
    make bench           # all bench runs in Verilator
    make equiv           # synthesized netlist against the RTL
    make ci              # what CI runs

The test command is `make ci` (called by `.ci/run`). It runs the model tests,
`signoff run signoff/mvr.toml --only lock,design,bench,coverage,mutants`,
synthesis, placement, both equivalence proofs, the early sign-off run on the
placed DEF and the floorplan check.

Stages rerun only when the content of their inputs changes. `build/` may be
a link to a folder elsewhere.
