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

## Release 1.2

Release 1.2 is commit 715a3c3. It adds the top's timing views of the test
modes and hands off every mode's constraints at the top's ports, so that a
chip can time scan shift and capture with the top as a macro; release 1.1's
views were func-mode only, and a chip timing shift with them found no check
at `scan_in[0]`. The layout does not change: the GDS, abstracts, netlists,
SPEF and hand-off constraints of both levels are byte for byte those of
release 1.1 (top GDS sha256 bb1f8bcd...5d4, partition b7a3a415...fba2).

- Views added under `views/tfm_top/`: `tfm_top_shift_<corner>.lib` and
  `tfm_top_capture_<corner>.lib` at the slow, typical and fast corners, each
  written in a session of its own from that mode's constraints. In shift
  every `scan_in` and `scan_out` bit has its arcs against its own group's
  scan clock; in capture every data port against `scan_clk_top`; neither
  has an arc of a clock that the mode stops. The func views keep their
  names and content.
- `make handoff` also writes `tfm_top_<mode>_<corner>_ports.sdc` for func,
  shift and capture: each budget moved from its reference register to the
  top's clock pin by that register's latency. The manifest names every view
  and constraint file with its mode, corner and sha256.
- `make read-views` times each mode's views at the chip's ports and holds
  every port to the flat design of both levels under the same constraints:
  all 437 ports agree within 15 ps in func, shift and capture at the slow and
  fast corners. It also holds the constraints at the ports to the hand-off
  constraints they were moved from: inputs equal, outputs worse by at most a
  reference register's latency spread (run `read-views-5`). `make
  read-views-bad` fails release 1.1's views at `scan_in[0]`, a view without
  a `scan_in` arc, a view with a group on another scan clock, and moved
  budgets that read better or worse than they should.

From a clean clone of 715a3c3, in an empty build folder with an empty HOME,
`make release` rebuilt both layouts, gave SIGNOFF PASS at the release bars
for the partition (run `release-7`) and the chip (run `top-release-7`) with
every figure of release 1.1, passed every project check and damaged input,
and wrote and read back the hand-off views; `make handoff` followed. Clean
runs at 89dda00 (`release-5`, `top-release-5`) and at d4beea1 (`release-6`,
`top-release-6`) gave the same. Between them, reviews sorted the checks'
worst paths by slack, made the test of the moved budgets two-sided, wrote
every timing view of the top with one script, and listed every miss in
`signoff/pending`. The change notice is in `doc/integration.rst`, the
record in `runs/2026-12-23-release-1.2.rst`, and the run table in
`runs/runs.csv`.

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

Every figure below comes from the runs of commit 715a3c3 named in its
column (`make release` from a clean clone), unless the row names another.
Each equals the figure of releases 1.0 and 1.1. Scan-shift drops come from variant
runs of the power and drop checks on the same layouts (`make scan-ir`, runs
`scan-ir-6` and `top-scan-ir-7`). Utilization, channels and chain lengths
come from the floorplan check (`make check-floorplan`, run
`floorplan-check-1` at d120707) on the placed layouts, which neither the ECO
nor release 1.2 changes.

| Target | Limit | Partition (`release-7`) | Top / chip (`top-release-7`) |
|---|---|---|---|
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.664 ns | +2.175 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.124 ns | +0.086 ns (shift and capture), +0.095 ns (func) |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +10.378 ns | +2.837 ns (shift), +9.193 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners (project check) | >= 0 | | +0.546 ns setup, +0.059 ns hold (`project-checks-4`) |
| Functional insertion delay, flops and 36 SRAM clock pins (project check) | <= 5.1 ns | | 2.476 ns flops, 2.316 ns SRAMs (`project-checks-4`) |
| Scan edge separation in shift (project check) | >= 6 ns | | 7.32 ns (groups 1 to 2, slow corner, `project-checks-4`) |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 (`floorplan-check-1`) | 8 x 198 to 199 (`floorplan-check-1`); all 32 shift (`project-checks-4`) |
| Die area | <= 1,603,200 and 8,174,000 um2 | 1,603,142 um2 | 8,173,872 um2 |
| Static IR drop a level, delay-solve phase | <= 0.8% | 0.0705% (25.9 mW) | 0.264% (114.2 mW, partitions included) |
| Static IR drop a level, scan-shift workload | <= 0.8% | 0.026% (10.0 mW, `scan-ir-6`) | 0.232% (110.9 mW, partitions at their delay-solve power, `top-scan-ir-7`) |
| Chip drop, tap to cell, (partition + top) x 1.25, delay-solve phase | <= 2% a rail | | `VDD` 0.418%, `VSS` 0.377% |
| Chip drop, tap to cell, (partition + top) x 1.25, scan shift | <= 2% a rail | | `VDD` 0.322%, `VSS` 0.277% (`scan-ir-6`, `top-scan-ir-7`) |
| Supply taps, six a net on TopMetal2, reachable from the edge (project checks) | 12 | | 12 of 12: each meets only its own pin in the abstract (`make read-views`, `read-views-5`), and reaches its edge in the layout (`make check-supply`, `project-checks-4`) |
| Supply ECO against release 1.0 (sign-off's frozen check) | metal only | | 0 cells added, removed, resized or moved; no signal net rerouted (2 supply nets) |
| Partition utilization (cells over core less SRAM) | 53% | 52.9% (`floorplan-check-1`; sign-off's own figure, 130%, takes the core from the rows) | |
| Channels | <= 40 um | | 38.88 um (`floorplan-check-1`) |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels (project check) | about 430,000 | | 426,292 cycles (`project-checks-4`) |
| DRC, LVS | clean | clean | clean |
| Mutants caught, all and control | 85%, 70% | 93.3%, 85% | 96.7%, 100% |
| Lines and branches covered | 90% | 98.4%, 95.8% | 98.2%, 96.6% |
| Cells at synthesis | planned 17,997 and 6,880 | 17,997 | 6,880 (first estimate 11,000) |
| Hand-off views against the layout and sign-off (`make read-views`) | 1%, or 0.1 ns against sign-off | within 0.002 ns and 0.021 ns (`read-views-5`) | within 0.004 ns and 0.009 ns (`read-views-5`) |
| Top's views of each mode at its ports against the flat design, every port, func, shift and capture, slow and fast (`make read-views`) | 0.1 ns | | 437 ports within 0.0151 ns; resets not judged (`read-views-5`) |
| Partition's views against the flat partitions, every pin, every mode, slow and fast (`make hierarchy-timing`) | 0.1 ns | 2 pins beyond, at the slow corner: 0.167 ns and 0.102 ns (`hierarchy-timing-3`, listed miss) | |

The chip drop is the project's own sum of the per-rail drops that sign-off
reports, formed as `doc/floorplan.rst` derives it, not a check of its own.

## Status

Both levels are signed off at the release bars. `signoff/pending` holds no
sign-off item, only the project's own rows, each with its figure and run:
the two pins of `make hierarchy-timing` below, the reset ports that the view
checks report without judging, and the metal fill that was not run. The project checks (scan shift through all 32 chains, the four-state
reset check, flat timing, insertion delay, scan edge separation, the full
position, the supply entry and the hand-off views with the supply taps'
reach and each mode's views at the top's ports) pass on the routed layouts,
and each fails on its damaged input.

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
0.254 ns below sign-off, which credits their shared clock tree; neither
level has metal fill, so the kit's density rules were not run and fill is
left to the chip; six mutants survive, none visible at the ports
(`doc/verification.rst`); the bench checks the exact reset and access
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
| `tb/` | the self-checking top-level testbench and the SRAM models that plant its memory faults |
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
| `make project-checks` | scan shift through all 32 chains, the four-state reset check, flat timing, insertion delay, scan edge separation, the full-position cycle count and the supply entry; `make project-checks-bad` shows each failing on a bad input |
| `make scan-ir` | the power and drop checks of both levels in the scan-shift workload |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the scan-shift drop, the project checks, the hand-off views, their reading and their comparison with release 1.0; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same with sign-off's release bars (`--release`) |
| `make handoff` | each level's hand-off views and manifest in `build/handoff/<level>/`, from the routed layouts |
| `make read-views` | the committed views timed as a chip team would, against the layout and the sign-off report; the top's views of each mode at its ports against the flat design (`make flat-ports`); and a TopMetal2 wire drawn to each supply tap of the top's abstract; `make read-views-bad` must fail a view made 5% slower, three damaged sets of test-mode views and two abstracts whose taps cannot be reached |
| `make hierarchy-timing` | the partition's views against the flat partitions at every partition pin, in every mode at the slow and fast corners (fails: a listed miss); `make hierarchy-timing-bad` must fail views made 10% faster |
| `make test-mode-table TEST_MODE_TABLE_RUN=NAME` | the table of test-mode timing at the scan ports in `doc/test_mode_timing.inc`, from the last `make read-views` |
| `make compare-views` | how the top's views differ from release 1.0's: pins, supply pins and every timing table |
| `make cases` | regenerates `tests/cases/` from the reference model |
