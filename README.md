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

## Release 1.0

Release 1.0 is commit d120707. From a clean clone of it, in an empty build
folder, `make signoff SIGNOFF_ARGS=--record` rebuilt both levels from the
RTL and gave SIGNOFF PASS for the partition (run `signoff-7`) and the chip
(run `top-signoff-8`), with every project check and its damaged input
passing on the same layouts, the hand-off views written and read back. The
release bars, `make release` (`signoff run --release` at both levels) on
the same layouts, gave SIGNOFF PASS too (runs `release-2` and
`top-release-2`). The same runs at e5e7d83, before the bench's SRAM models
were folded into one core, gave the same figures (`signoff-6`,
`top-signoff-7`, `release-1`, `top-release-1`). Nothing is open on
`signoff/pending`. Records:
`runs/2026-12-22-release-1.0.rst`, and the run table `runs/runs.csv`.

`make handoff` writes, for each level, into `build/handoff/<level>/`: the
GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the
final netlist with and without supply pins, SPEF at the three corners, the
constraints of the func, shift and capture modes and a `manifest.json` that
names each file with its corner or mode, its sha256, the commit and the
sign-off report it belongs to. The abstracts and Liberty views of both
levels are committed under `views/` and sign-off's `rebuilt` check holds
them equal to the ones built from the signed-off layouts. `make read-views`
reads them back as a chip team would. `doc/integration.rst` is the
integration manual.

## Targets and results

Every figure below comes from the runs of commit d120707 named in its
column, unless the row names another. Scan-shift drops come from variant
runs of the power and drop checks on the same layouts (`scan-ir-2` on the
partition, whose layout is unchanged since that run, and `top-scan-ir-3`).
Utilization, channels and chain lengths come from the floorplan check
(`make check-floorplan`, run `floorplan-check-1`) on the placed layouts of
the same clone.

| Target | Limit | Partition (`signoff-7`) | Top / chip (`top-signoff-8`) |
|---|---|---|---|
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.664 ns | +2.175 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.124 ns | +0.086 ns (shift and capture), +0.095 ns (func) |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +10.378 ns | +2.837 ns (shift), +9.193 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners (project check) | >= 0 | | +0.546 ns setup, +0.059 ns hold |
| Functional insertion delay, flops and 36 SRAM clock pins (project check) | <= 5.1 ns | | 2.476 ns flops, 2.316 ns SRAMs |
| Scan edge separation in shift (project check) | >= 6 ns | | 7.32 ns (groups 1 to 2, slow corner) |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 | 8 x 198 to 199 |
| Die area | <= 1,603,200 and 8,174,000 um2 | 1,603,142 um2 | 8,173,872 um2 |
| Static IR drop a level, delay-solve phase | <= 0.8% | 0.0705% (25.9 mW) | 0.239% (114.2 mW, partitions included) |
| Static IR drop a level, scan-shift workload | <= 0.8% | 0.026% (10.0 mW, `scan-ir-2`) | 0.207% (110.8 mW, partitions at their delay-solve power, `top-scan-ir-3`) |
| Chip drop, tap to cell, (partition + top) x 1.25, delay-solve phase | <= 2% a rail | | `VDD` 0.386%, `VSS` 0.352% |
| Chip drop, tap to cell, (partition + top) x 1.25, scan shift | <= 2% a rail | | `VDD` 0.291%, `VSS` 0.252% (`scan-ir-2`, `top-scan-ir-3`) |
| Partition utilization (cells over core less SRAM) | 53% | 52.9% (sign-off's own figure, 130%, takes the core from the rows) | |
| Channels | <= 40 um | | 38.88 um |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels (project check) | about 430,000 | | 426,292 cycles |
| DRC, LVS | clean | clean | clean |
| Mutants caught, all and control | 85%, 70% | 93.3%, 85% | 96.7%, 100% |
| Lines and branches covered | 90% | 98.4%, 95.8% | 98.2%, 96.6% |
| Cells at synthesis | planned 17,997 and 6,880 | 17,997 | 6,880 (first estimate 11,000) |
| Hand-off views against the layout and sign-off (`make read-views`) | 1%, or 0.1 ns against sign-off | within 0.002 ns and 0.021 ns | within 0.004 ns and 0.009 ns |

The chip drop is the project's own sum of the per-rail drops that sign-off
reports, formed as `doc/floorplan.rst` derives it, not a check of its own.

## Status

Both levels are signed off at the release bars, and `signoff/pending` is
empty. The project checks (scan shift through all 32 chains, the four-state
reset check, flat timing, insertion delay, scan edge separation, the full
position and the hand-off views) pass on the routed layouts, and each fails
on its damaged input.

Open items and limitations of the release, each stated in
`doc/integration.rst`: the `VSS` taps lie behind the `VDD` ring in the
abstract, so the chip's supply must come in on TopMetal1 under the ring;
sign-off's `utilisation_pct` reads 130% because it takes the core from the
rows; the chip's scan-shift drop counts the partitions at their higher
delay-solve power; the kit's SRAM layouts hold placeholder bit cells; the
top's timing views are func-mode only; neither level has metal fill, so
the kit's density rules were not run and fill is left to the chip; six
mutants survive, none visible at
the ports (`doc/verification.rst`); the bench checks the exact reset and
access latencies with its own clock phases only.

The RTL is frozen at commit d5c0a4f (`CORDIC_STAGES` = 10). Later RTL
changes need a reason from a report, a review or a failing test.

The first clean build of this work (at 58b1fe5) failed at the chip: its top
was synthesized against the partition's current timing view, while the
cached build had kept a top synthesized against an earlier one, so the
committed views and recorded figures did not match. The synthesis now
depends on the content of the views it reads (`runs/2026-12-22-release-1.0.rst`).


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
| `scripts/` | the project checks: floorplan and scan, scan shift, flat timing, insertion delay, edge separation, reading of the hand-off views |
| `signoff/` | sign-off configuration of each level with the specification's locked limits, and the pending list |
| `views/` | the abstract and the Liberty views of each level at three corners, generated by `make handoff` from the signed-off layouts and committed for chip integration |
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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the project checks, the hand-off views and their reading; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same with sign-off's release bars (`--release`) |
| `make handoff` | each level's hand-off views and manifest in `build/handoff/<level>/`, from the routed layouts |
| `make read-views` | the committed views timed as a chip team would, against the layout and the sign-off report; `make read-views-bad` must fail a view made 5% slower |
| `make cases` | regenerates `tests/cases/` from the reference model |
