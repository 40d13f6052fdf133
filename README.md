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

## Release 1.3

Release 1.3 is commit fc99504. It fills both levels and signs them off
with the kit's density rules, which release 1.2 (commit 715a3c3) had never
run: on its GDS the partition broke twelve density rules in 16 windows and
globally, the top thirteen rules in 156 windows and globally (runs `density-before-1`,
`top-density-before-1`). Cells, signal wiring, abstracts and timing views
are release 1.2's.

- Fill is planned on the routed layout from the kit's layout rules
  (`flow/common/fill.py`): Metal1 to TopMetal1 in the partition, the top's
  own area on those layers and TopMetal2 over the whole die, and Activ and
  GatPoly where no cell stands. The fill stage adds the metal fill to each
  level's database and the device fill to its GDS alone. Keep-outs and
  patterns are in `doc/floorplan.rst`.
- Every global and local density rule holds at the top, with the
  partitions in it, and at the partition but for TopMetal2, which the
  partition leaves to the top (table below).
- Only fill changed: sign-off's frozen check holds each fill stage's
  database to release 1.2's on every item and on every layer without fill,
  and `make fill-xor` finds each filled GDS without its fill equal to
  release 1.2's on every layer.
- Timed with the fill as a grounded net, which bounds its load, every mode
  keeps positive slack at both levels and on the flat chip; setup falls by
  at most 0.547 ns (capture) and hold rises (`make fill-timing`, run
  `fill-timing-1`). The views are not renewed.
- The hand-off GDS of each level is the filled one; the manifest names the
  unfilled GDS it replaces.

Neither level is signed off at the release bars. Every sign-off item that
fails is a fault of the sign-off command, listed in `signoff/pending` with a
stand-in. The partition's run judges its global TopMetal2 density (0%), a
layer that its abstract leaves to the top, and says OPEN on that item alone
(`fill-signoff-2`). The top's run takes a block as clean only after a run
of its own that says PASS, so it then looks inside the partitions, can't
compare them in LVS and marks the Metal1 pins of the kit's SRAMs inside
them as off grid, which the partition's own run passes. Without
`--release` the top's run says SIGNOFF OPEN on those two items and on the
partition's verdict alone, with 31 checks passed (`top-open-1` at e573fe8). `make
release` therefore ends in SIGNOFF FAIL at both levels, since the release
bars allow no open item; every other check of both levels passes. The
record is `runs/2026-12-23-release-1.3.rst`, the change notice is in
`doc/integration.rst`. The extra rules on the filled top and the partition
testbench, which came after the release and change neither its layouts nor
its views, are recorded in
`runs/2026-12-23-extra-rules-and-partition-bench.rst`.

Release 1.2 is commit 715a3c3 (runs `release-7`, `top-release-7`, record
`runs/2026-12-23-release-1.2.rst`): the top's timing views of the test
modes and every mode's constraints at the top's ports, signed off at the
release bars without density rules.

Release 1.1 is commit 1d95228 (runs `release-4`, `top-release-4`, record
`runs/2026-12-23-release-1.1.rst`): a metal-only ECO of the top's supply
entry, which runs every tap out to its edge on TopMetal2. Release 1.0 is
commit d120707 (runs `release-2`, `top-release-2`, record
`runs/2026-12-22-release-1.0.rst`); its top could not be connected as
delivered, because the `VSS` taps lay behind the `VDD` ring and the abstract
blocked TopMetal2 over the whole die.

`make handoff` writes, for each level, into `build/handoff/<level>/`: the
GDS, the LEF abstract, Liberty at the slow, typical and fast corners (for the
top, of each of the func, shift and capture modes), the final netlist with
and without supply pins, SPEF at the three corners, the constraints of the
func, shift and capture modes (for the top also at its ports, for each
corner) and a `manifest.json` that names each file with its corner and
mode, its sha256, the commit and the sign-off report it belongs to. The abstracts and Liberty views of both
levels are committed under `views/` and sign-off's `rebuilt` check holds
them equal to the ones built from the signed-off layouts. `make read-views`
reads them back as a chip team would. `doc/integration.rst` is the
integration manual.

## Targets and results

Every figure below comes from the runs of commit fc99504 named in its
column (`make release` from a clean clone), unless the row names another.
Each equals the figure of releases 1.0 to 1.2 except where the row is of
the fill. Scan-shift drops come from variant runs of the power and drop
checks on the same layouts (`make scan-ir`, runs `scan-ir-7` and
`top-scan-ir-8`). Utilization, channels and chain lengths come from the
floorplan check (`make check-floorplan`, run `floorplan-check-1` at
d120707) on the placed layouts, which no later release changes.

| Target | Limit | Partition (`release-8`) | Top / chip (`top-release-8`) |
|---|---|---|---|
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.664 ns | +2.175 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.124 ns | +0.086 ns (shift and capture), +0.095 ns (func) |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +10.378 ns | +2.837 ns (shift), +9.193 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners (project check) | >= 0 | | +0.546 ns setup, +0.059 ns hold (`project-checks-5`) |
| Functional insertion delay, flops and 36 SRAM clock pins (project check) | <= 5.1 ns | | 2.476 ns flops, 2.316 ns SRAMs (`project-checks-5`) |
| Scan edge separation in shift (project check) | >= 6 ns | | 7.32 ns (groups 1 to 2, slow corner, `project-checks-4`) |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 (`floorplan-check-1`) | 8 x 198 to 199 (`floorplan-check-1`); all 32 shift (`project-checks-5`) |
| Die area | <= 1,603,200 and 8,174,000 um2 | 1,603,142 um2 | 8,173,872 um2 |
| Static IR drop a level, delay-solve phase | <= 0.8% | 0.0705% (25.9 mW) | 0.264% (114.2 mW, partitions included) |
| Static IR drop a level, scan-shift workload | <= 0.8% | 0.026% (10.0 mW, `scan-ir-7`) | 0.232% (110.9 mW, partitions at their delay-solve power, `top-scan-ir-8`) |
| Chip drop, tap to cell, (partition + top) x 1.25, delay-solve phase | <= 2% a rail | | `VDD` 0.418%, `VSS` 0.377% |
| Chip drop, tap to cell, (partition + top) x 1.25, scan shift | <= 2% a rail | | `VDD` 0.322%, `VSS` 0.277% (`scan-ir-7`, `top-scan-ir-8`) |
| Supply taps, six a net on TopMetal2, reachable from the edge (project checks) | 12 | | 12 of 12: each meets only its own pin in the abstract (`make read-views`, `read-views-6`), and reaches its edge in the layout (`make check-supply`, `project-checks-4`) |
| Fill stage against release 1.2 (sign-off's frozen check, every item and every layer without fill) | fill only | 16 of 16 items unchanged | 15 of 15 items unchanged |
| Filled GDS without its fill against release 1.2's GDS (`make fill-xor`, `project-checks-5`) | 0 differences | 0 on 34 layers | 0 on 41 layers |
| Global density after fill, Activ; Metal1 to Metal5; TopMetal1; TopMetal2 | 35 to 55%; 35 to 60%; 25 to 70%; 25 to 70% | 36.91%; 41.52%, 35.62%, 37.82%, 45.01%, 48.94%; 38.67%; 0.00% (pending, judged at the top) | 36.96%; 44.04%, 39.45%, 39.04%, 46.66%, 47.96%; 38.64%; 46.32% |
| Local density, every 800 um window (MFil.h/k, AFil.g2/g3) | 25 to 75% (Activ 65%) | no window marked (16 before fill) | no window marked (156 before fill) |
| Worst slack with the fill grounded, flat chip, every mode (`make fill-timing`, `fill-timing-1`) | >= 0 | | +0.426 ns setup (0.120 ns less), +0.117 ns hold |
| TopMetal2 fill in a supply tap's corridor (`make check-supply`) | none within 3.0 um | | none |
| Partition utilization (cells over core less SRAM) | 53% | 52.9% (`floorplan-check-1`; sign-off's own figure, 130%, takes the core from the rows) | |
| Channels | <= 40 um | | 38.88 um (`floorplan-check-1`) |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels (project check) | about 430,000 | | 426,292 cycles (`project-checks-5`) |
| DRC, LVS | clean | clean but for TopMetal2 density (pending, `tool:`) | clean on the top's own layout; inside the partitions not compared (pending, `tool:`) |
| Kit's extra rules on the filled layout | no marker | none (`fill-signoff-2` at 8172a44) | none in deep mode (`make extra-rules-deep`, `extra-deep-2` at c869dd9); sign-off's flat run did not fit in memory (pending, `tool:`) |
| Mutants caught, all and control | 85%, 70% | 93.3%, 85%; 96.7%, 100% with the partition testbench (`partition-bench-1` at 5fa6b9d, after the release) | 96.7%, 100% |
| Lines and branches covered | 90% | 98.4%, 95.8%; 99.0%, 96.7% with the partition testbench (`partition-bench-1` at 5fa6b9d) | 98.2%, 96.6% |
| Cells at synthesis | planned 17,997 and 6,880 | 17,997 | 6,880 (first estimate 11,000) |
| Hand-off views against the layout and sign-off (`make read-views`) | 1%, or 0.1 ns against sign-off | within 0.002 ns and 0.021 ns (`read-views-6`) | within 0.004 ns and 0.009 ns (`read-views-6`) |
| Top's views of each mode at its ports against the flat design, every port, func, shift and capture, slow and fast (`make read-views`) | 0.1 ns | | 437 ports within 0.0151 ns; resets not judged (`read-views-6`) |
| Partition's views against the flat partitions, every pin, every mode, slow and fast (`make hierarchy-timing`) | 0.1 ns | 2 pins beyond, at the slow corner: 0.167 ns and 0.102 ns (`hierarchy-timing-3` at 715a3c3, listed miss) | |

The chip drop is the project's own sum of the per-rail drops that sign-off
reports, formed as `doc/floorplan.rst` derives it, not a check of its own.

## Status

Neither level is signed off at the release bars: every sign-off item that
fails is a fault of the command, listed with its stand-in in
`signoff/pending` (see Release 1.3 above). The kit's extra rules ran clean
in sign-off on the filled partition. On the filled top, sign-off runs them
flat on one thread, and that run was killed out of memory twice (runs
`top-extra-1` at 3198c47, `top-extra-3` at e573fe8), a `tool:` row of the pending list. Its
stand-in, `make extra-rules-deep`, runs the same deck in deep mode and finds
no marker on the filled top (run `extra-deep-2` at c869dd9). The other rows
of the pending list are the project's own, each with its figure and run:
the two pins of `make hierarchy-timing` below and the reset ports that the
view checks report without judging. The project checks (scan shift through
all 32 chains, the four-state reset check, flat timing, insertion delay,
scan edge separation, the full position, the supply entry with the fill's
tap corridors, the fill XOR, timing with the fill and the hand-off views
with the supply taps' reach and each mode's views at the top's ports) pass
on the filled layouts, and each fails on its damaged input.

One check of the project fails and is a listed miss: `make
hierarchy-timing`, which holds the partition's views, through which the
top's sign-off times the partitions, to the flat partitions pin by pin. At
the slow corner, in every mode, two partition outputs that drive long wires
of the top read optimistically through the view,
`u_partition_3/tx_delay_out_data[12]` by 0.167 ns and
`u_partition_1/cfg_rdata[3]` by 0.102 ns, beyond its 0.1 ns, while the
top's worst slacks in shift and capture agree with the flat design within
6 ps (run `hierarchy-timing-3` at 715a3c3). The paths through the two pins
keep at least 4.13 ns and 1.42 ns of slack in the flat design (run
`path-slack-1`, read by hand at b5782f8). `make release` does not run the
check; `doc/integration.rst` gives the cause.

Open items and limitations of the release, each stated in
`doc/integration.rst`: sign-off's `utilisation_pct` reads 130% because it
takes the core from the rows; the chip's scan-shift drop counts the
partitions at their higher delay-solve power; the kit's SRAM layouts hold
placeholder bit cells; the views can't carry the resets' bound (an
exception without clock latency), so they read the resets better than the
flat design and reset timing comes from sign-off and the flat check; at
outputs launched by the top's registers, the views at the pins read up to
0.254 ns below sign-off, which credits their shared clock tree; the fill's
capacitance is in no view and in neither level's sign-off timing, only
bounded by `make fill-timing`; two mutants survive, none visible at the
ports, since the partition testbench was added after the release (six in
the release's own runs, which leave that bench out, `doc/verification.rst`); the bench checks the exact reset and access
latencies with its own clock phases only; the hand-off manifest can name
only a run already in the checkout's run table.

The RTL is frozen at commit d5c0a4f (`CORDIC_STAGES` = 10). Later RTL
changes need a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, clocking, floorplan, verification plan, design review and integration notes (reStructuredText; start at `doc/index.rst`) |
| `rtl/` | SystemVerilog, one module per file: `tfm_pkg.sv`, wrappers in `common/`, `partition/`, `top/` |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, the partition testbench and the SRAM models that plant the memory faults |
| `tests/` | model unit tests, generated cases, the reset-check and scan-shift benches, bad inputs of the project checks |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `flow/` | layout stages of both levels, from floorplan to GDS, the top's supply ECO, the hand-off views, and the project checks |
| `scripts/` | the project checks: floorplan and scan, supply entry, scan shift, flat timing, insertion delay, edge separation, reading of the hand-off views at the layout, at the top's ports and the supply taps' reach, the partition's views against the flat partitions; the comparison of the views with release 1.0 and the table of test-mode timing |
| `signoff/` | sign-off configuration of each level with the specification's locked limits, and the pending list |
| `views/` | the abstract and the Liberty views of each level at three corners (the top's of each mode), generated by `make handoff` from the signed-off layouts and committed for chip integration |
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
| `make route-top gds-top views-top` | the chip from the partition's views to release 1.0's routed top, the supply ECO on it, the GDS of both and the top's views from the ECO's layout |
| `make fill-partition`, `make fill-top` | each level's fill stage: the plan, the filled database and the filled GDS |
| `make fill-xor`, `make fill-timing` | each filled GDS without its fill against the unfilled one, and every level and the flat chip timed with the fill grounded; `make fill-xor-bad` and `make fill-timing-bad` must fail on damaged inputs |
| `make extra-rules-top` | the kit's extra rules once on the filled top in sign-off, which its configuration leaves out as at a release |
| `make extra-rules-deep` | the stand-in: the kit's extra deck in deep mode on the filled top's GDS; `make extra-rules-bad` must fail on a damaged layout |
| `make project-checks` | scan shift through all 32 chains, the four-state reset check, flat timing, insertion delay, scan edge separation, the full-position cycle count, the supply entry with the fill's tap corridors, the fill XOR and timing with the fill; `make project-checks-bad` shows each failing on a bad input |
| `make scan-ir` | the power and drop checks of both levels in the scan-shift workload |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the scan-shift drop, the project checks, the hand-off views, their reading and their comparison with release 1.0; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same with sign-off's release bars (`--release`) |
| `make handoff` | each level's hand-off views and manifest in `build/handoff/<level>/`, from the routed layouts |
| `make read-views` | the committed views timed as a chip team would, against the layout and the sign-off report; the top's views of each mode at its ports against the flat design (`make flat-ports`); and a TopMetal2 wire drawn to each supply tap of the top's abstract; `make read-views-bad` must fail a view made 5% slower, three damaged sets of test-mode views and two abstracts whose taps cannot be reached |
| `make hierarchy-timing` | the partition's views against the flat partitions at every partition pin, in every mode at the slow and fast corners (fails: a listed miss); `make hierarchy-timing-bad` must fail views made 10% faster |
| `make test-mode-table TEST_MODE_TABLE_RUN=NAME` | the table of test-mode timing at the scan ports in `doc/test_mode_timing.inc`, from the last `make read-views` |
| `make compare-views` | how the top's views differ from release 1.0's: pins, supply pins and every timing table |
| `make cases` | regenerates `tests/cases/` from the reference model |
