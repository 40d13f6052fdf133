# Timberline-TFM

Timberline-TFM is the ray-traced total focusing engine of a phased-array weld
inspection instrument. From the full-matrix capture of a 32-element wedge
probe it solves the travel time from every element to every pixel through
the wedge, the parent metal and the anisotropic weld (two vectoring CORDICs,
a slowness table read by ray angle, and a fixed two-level bracketing search
of 64 path evaluations per delay), then delays and sums the 32 shots into a
frame of up to 512 pixels. It is built in IHP SG13G2 at 100 MHz as four
hardened partitions (`tfm_partition`, eight receive elements and four SRAMs
each) around a top level (`tfm_top`) that holds the shared logic and two
frame buffers.

![The routed chip: four partitions around the spine of the top](runs/tfm_top_routed.png)

## Targets and results

Both levels are signed off: the whole sign-off of each gives SIGNOFF PASS,
in runs `signoff-5` (partition) and `top-signoff-6` (chip), both made by
`make signoff` at commit 670045d, which also ran the project checks on the
same routed layouts. The layouts are those of commit d45218e, whose runs
gave the same figures. The scan-shift figures are from the variant runs
`scan-ir-2` (partition) and `top-scan-ir-2` (chip) on the same layouts.
Utilization, channels and chain lengths come from the floorplan check
(`make check-floorplan`) on the placed layouts of the same commits, which
the chain-end change of 5e082ff was the last to alter. Records are in
`runs/`.

| Target | Limit | Partition | Top / chip |
|---|---|---|---|
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.664 ns | +2.117 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.124 ns | +0.101 ns |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +10.378 ns | +2.138 ns (shift), +9.387 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners | >= 0 | | +0.546 ns setup, +0.039 ns hold |
| Functional insertion delay, flops and 36 SRAM clock pins | <= 5.1 ns | | 2.743 ns flops, 2.551 ns SRAMs |
| Scan edge separation in shift | >= 6 ns | | 7.24 ns |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 | 8 x 198 to 199 |
| Static IR drop, delay-solve phase | <= 0.8% a level | 0.071% (25.9 mW) | 0.22% (113.3 mW, partitions included) |
| Static IR drop, scan-shift workload | <= 0.8% a level | 0.026% (10.0 mW) | 0.20% (110.5 mW, partitions at their delay-solve power) |
| Partition utilization (cells over core less SRAM) | 53% | 52.9% (sign-off's own figure, 130%, takes the core from the rows) | |
| Channels | <= 40 um | | 38.88 um |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels | about 430,000 | | 426,292 cycles |
| DRC, LVS | clean | clean | clean |
| Mutants caught, all and control | 85%, 70% | 90%, 85% | 86.7%, 95% |
| Lines and branches covered | 90% | 98.4%, 95.8% | 97.8%, 96.1% |
| Cells at first synthesis | planned 17,000 and 11,000 | 17,997 | 6,908 (37% under plan) |


## Status

Both levels are signed off, and `signoff/pending` is empty. The project
checks (scan shift through all 32 chains, the four-state reset check, flat
timing, insertion delay, scan edge separation, the full position) pass on
the routed layouts, and each fails on its damaged input.

The chip's grid was rebuilt after the second chip run, which missed the
drop limit at 22 mV and 33.7 mV: the partitions' TopMetal1 straps now run
to their outlines at a pitch that lines up across the die, and the top
continues them through the spine and out to the ring, so every tap feeds
columns that run from the north ring to the south ring (see
`doc/floorplan.rst` and `runs/2026-12-22-top-supply-columns.rst`).

The RTL is frozen at commit d5c0a4f (`CORDIC_STAGES` = 10). Later RTL
changes need a reason from a report, a review or a failing test.


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, clocking, floorplan, verification plan, design review and integration notes (reStructuredText; start at `doc/index.rst`) |
| `rtl/` | SystemVerilog, one module per file: `tfm_pkg.sv`, wrappers in `common/`, `partition/`, `top/` |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the SRAM models that plant its memory faults |
| `tests/` | model unit tests, generated cases, the reset-check and scan-shift benches, bad inputs of the project checks |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `flow/` | layout stages of both levels, from floorplan to GDS and hand-off views, and the project checks |
| `scripts/` | the project checks: floorplan and scan, scan shift, flat timing, insertion delay, edge separation |
| `signoff/` | sign-off configuration of each level with the specification's locked limits, and the pending list |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The machine's tools are needed: synthesis, the router, the simulator and the
equivalence checker (see `tools/README.rst`), OpenROAD and KLayout, Verilator,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model unit tests, case regeneration check, sign-off's lock, design, bench, coverage and mutant checks of both levels, placement of both levels with the equivalence proof, the floorplan and scan check (and its failure on a damaged layout), and the early sign-off of both levels |
| `make route-partition gds-partition views-partition` | the partition from RTL to GDS and its hand-off views |
| `make route-top gds-top views-top` | the chip from the partition's views to GDS and the top's views |
| `make project-checks` | scan shift through all 32 chains, the four-state reset check, flat timing, insertion delay, scan edge separation and the full-position cycle count; `make project-checks-bad` shows each failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level and the project checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
