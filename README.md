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

## Release 1.5

Release 1.5 is commit a32d519. Both levels are signed off at the release
bars: `make release` from a clean clone gives SIGNOFF PASS for the
partition (32 checks, run `release-10`) and for the top (34 checks,
`top-release-10`), with the kit's density rules judged on the merged chip.
Every project check passes and every damaged input fails
(`project-checks-7`).

It fits the partition's boundary to the top that it sits in. The partition
had been closed against 20 fF on every output, driven by `sg13g2_buf_1`
cells, while the routed top loads 83 of its 84 outputs with more, up to
173 fF (run `boundary-table-1` at a9569d0). Through its views, two pins read
up to 0.167 ns optimistic against the flat partitions, and `make
hierarchy-timing` failed (`hierarchy-timing-4` at 8e5b89e).

- `make boundary-table` measures the load on every partition output and
  the transition and driver at every input in the routed top, and
  `make boundary-budget` turns the table into the partition's budget:
  30 to 220 fF by output group, and the top's weaker driving cells on
  20 input groups (`constraints/budget/`).
- A scripted `eco` stage on the final routed partition drives every output
  with one `sg13g2_buf_8`. It adds 84 cells, moves or removes nothing else
  and routes only the touched nets again. Fill then runs on the ECO's
  database. Sign-off's frozen check holds it to release 1.4's final
  database: 84 cells added, 183 nets routed again (`release-10`).
- The partition's views agree with the flat partitions within 0.1 ns at
  every pin, in every mode at both corners (the two pins within 0.010 ns,
  `project-checks-7`), and `make hierarchy-timing` is now one of the
  project checks.
- The top's layout is release 1.4's. It is timed, handed off and signed
  off with the new views: every hold slack is unchanged, and 12 setup
  slacks fall by at most 0.083 ns (`top-release-10` against
  `top-release-9`).
- The partition's and the top's timing views change, and so does each GDS.
  The manifests name the release 1.4 file that each file replaces or
  equals. `doc/integration.rst` has the change notice, and
  `runs/2026-12-24-release-1.5.rst` has the record, with the tables
  before and after.

![The partition's south edge after the ECO: the 84 new buffers, highlighted, stand in the first rows with free sites behind the full rows at the ports](runs/tfm_partition_eco_ports.png)

## Release 1.4

Release 1.4 is commit 8e5b89e (runs `release-9`, `top-release-9`, record
`runs/2026-12-23-release-1.4.rst`). Both levels are signed off at the
release bars, and the density rules are judged on the merged chip. The
kit's global density rules are rules of a whole die. The partition leaves
TopMetal2 to the top, so it can't meet the TopMetal2 rule alone. Its
sign-off now leaves the density rules out, and the top's runs them over
the whole die, with the filled partitions in it. Every global figure equals
release 1.3's (`top-release-9` against `top-fill-signoff-1` at 9d911e5), and
no window is marked. The GDS and every view are release
1.3's, byte for byte.

## Release 1.3

Release 1.3 is commit fc99504 (runs `release-8`, `top-release-8`, record
`runs/2026-12-23-release-1.3.rst`). It fills both levels on release 1.2's
layouts and runs the kit's density rules, which release 1.2 had never run.
Neither level was signed off at its release bars. The partition's run
judged the global TopMetal2 rule on the partition alone (0%). The top's
run then looked inside the partitions, where it could not compare them in
LVS and marked the kit's SRAM pins as off grid. Release 1.3 listed these
items as faults of the sign-off command. They were not: they followed from
running a whole-die rule on a block, which release 1.4 corrects. The extra
rules on the filled top and the partition testbench came after the
release; they are recorded in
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

Every figure below comes from the runs of release 1.5, made at commit
a32d519 from a clean clone by `make release` and named in its column,
unless the row names another. Scan-shift drops come from variant runs of
the power and drop checks on the same layouts (`make scan-ir`, runs
`scan-ir-9` and `top-scan-ir-10`). Utilization, channels and chain lengths
come from the floorplan check (`make check-floorplan`, run
`floorplan-check-1` at d120707) on the placed layouts, which no later
release changes.

| Target | Limit | Partition (`release-10`) | Top / chip (`top-release-10`) |
|---|---|---|---|
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.486 ns (recovery at `rst_n`, driven by the budget's `sg13g2_buf_1`); +0.664 ns register to register | +2.175 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.124 ns | +0.086 ns (shift and capture), +0.095 ns (func) |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +10.086 ns | +2.836 ns (shift), +9.193 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners (project check) | >= 0 | | +0.546 ns setup, +0.059 ns hold (`project-checks-7`) |
| Partition's views against the flat partitions, every pin, every mode, slow and fast (`make hierarchy-timing`) | 0.1 ns | every pin within 0.089 ns; the two pins of release 1.4 (0.167 ns and 0.102 ns, `hierarchy-timing-4` at 8e5b89e) within 0.010 ns (`project-checks-7`) | |
| Worst hold out of the partitions' outputs, fast corner, every mode, flat and through the views (`make boundary-timing`) | >= 0 | | +0.297 ns (+0.255 ns before the ECO, `boundary-timing-2` at 3eccce4; `project-checks-7`) |
| Output load budget against the routed top (`make boundary-check`) | every output's worst load plus 25% | 30 to 220 fF by group, from 12.6 to 172.9 fF measured (`boundary-table-1` at a9569d0, again in `project-checks-7`) | |
| Boundary-driver ECO against release 1.4's final database (sign-off's frozen check) | listed changes only | 13 of 13 items: 84 cells added, 0 moved or removed, 183 nets routed again | |
| Abstract after the ECO against release 1.4's (`make abstract-check`) | same size, pins, obstructions | same; antenna figures changed on 85 pins (`project-checks-7`) | |
| Functional insertion delay, flops and 36 SRAM clock pins (project check) | <= 5.1 ns | | 2.476 ns flops, 2.316 ns SRAMs (`project-checks-7`) |
| Scan edge separation in shift (project check) | >= 6 ns | | 7.32 ns (groups 1 to 2, slow corner, `project-checks-7`) |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 (`floorplan-check-1`) | 8 x 198 to 199 (`floorplan-check-1`); all 32 shift (`project-checks-7`) |
| Die area | <= 1,603,200 and 8,174,000 um2 | 1,603,142 um2 | 8,173,872 um2 |
| Static IR drop a level, delay-solve phase | <= 0.8% | 0.0705% (25.9 mW) | 0.264% (114.2 mW, partitions included) |
| Static IR drop a level, scan-shift workload | <= 0.8% | 0.026% (10.1 mW, `scan-ir-9`) | 0.232% (110.9 mW, partitions at their delay-solve power, `top-scan-ir-10`) |
| Chip drop, tap to cell, (partition + top) x 1.25, delay-solve phase | <= 2% a rail | | `VDD` 0.418%, `VSS` 0.377% |
| Chip drop, tap to cell, (partition + top) x 1.25, scan shift | <= 2% a rail | | `VDD` 0.322%, `VSS` 0.277% (`scan-ir-9`, `top-scan-ir-10`) |
| Supply taps, six a net on TopMetal2, reachable from the edge (project checks) | 12 | | 12 of 12: each meets only its own pin in the abstract (`make read-views`, `read-views-8`), and reaches its edge in the layout (`make check-supply`, `project-checks-7`) |
| Top's layout against release 1.4 (sign-off's frozen check of the fill stage against the supply ECO, every item and every layer without fill) | unchanged | | 15 of 15 items unchanged; the supply ECO's and the fill stage's databases and the fill plan have release 1.4's sha256 |
| Filled GDS without its fill against the unfilled one (`make fill-xor`, `project-checks-7`) | 0 differences | 0 on 34 layers | 0 on 41 layers |
| Global density after fill, Activ; Metal1 to Metal5; TopMetal1; TopMetal2 | 35 to 55%; 35 to 60%; 25 to 70%; 25 to 70% | judged on the merged chip; the partition alone, on the layers it owns: 36.91%; 41.52%, 35.62%, 37.82%, 45.01%, 48.94%; 38.67%; none of its own (`fill-signoff-2` at 8172a44, before the ECO) | 36.98%; 44.02%, 39.42%, 39.01%, 46.65%, 47.93%; 38.64%; 46.32%, the partitions' shapes and fill included |
| Local density, every 800 um window (MFil.h/k, AFil.g2/g3) | 25 to 75% (Activ 65%) | judged on the merged chip | no window marked, the windows over the partitions included |
| Worst slack with the fill grounded, flat chip, every mode (`make fill-timing`, `project-checks-7`) | >= 0 | | +0.426 ns setup, +0.117 ns hold |
| TopMetal2 fill in a supply tap's corridor (`make check-supply`) | none within 3.0 um | | none |
| Partition utilization (cells over core less SRAM) | 53% | 52.9% (`floorplan-check-1`; sign-off's own figure, 130%, takes the core from the rows) | |
| Channels | <= 40 um | | 38.88 um (`floorplan-check-1`) |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels (project check) | about 430,000 | | 426,292 cycles (`project-checks-7`) |
| DRC, LVS | clean | clean (590 rules; the density rules at the top) | clean, with the partitions taken as signed off by `release-10` |
| Kit's extra rules on the filled layout | no marker | none: 862 rules in sign-off without the release bars on the filled partition after the ECO (`extra-part-1` at 3d7f945, the GDS of `release-10`) | none in deep mode, 272 rules (`make extra-rules-deep`, `extra-deep-3` at 3d7f945, the GDS of `top-release-10`); sign-off's flat run did not fit in memory (pending, `tool:`) |
| Mutants caught, all and control | 85%, 70% | 93.3%, 85%; 96.7%, 100% with the partition testbench (`partition-bench-1` at 5fa6b9d) | 96.7%, 100% |
| Lines and branches covered | 90% | 98.4%, 95.8%; 99.0%, 96.7% with the partition testbench (`partition-bench-1` at 5fa6b9d) | 98.2%, 96.6% |
| Cells at synthesis | planned 17,997 and 6,880 | 17,997 (and 84 added by the ECO) | 6,880 (first estimate 11,000) |
| Hand-off views against the layout and sign-off (`make read-views`) | 1%, or 0.1 ns against sign-off | within 0.003 ns and 0.024 ns (`read-views-8`) | within 0.004 ns and 0.040 ns (`read-views-8`) |
| Top's views of each mode at its ports against the flat design, every port, func, shift and capture, slow and fast (`make read-views`) | 0.1 ns | | 437 ports within 0.0159 ns; resets not judged (`read-views-8`) |

The chip drop is the project's own sum of the per-rail drops that sign-off
reports, formed as `doc/floorplan.rst` derives it, not a check of its own.

## Status

Both levels are signed off at the release bars (release 1.5). The pending
list (`signoff/pending`) holds one `tool:` row: sign-off runs the kit's extra
rules on the filled top flat, on one thread, and that run was killed out of
memory twice (runs `top-extra-1` at 3198c47, `top-extra-3` at e573fe8). Its
stand-in, `make extra-rules-deep`, runs the same deck in deep mode and finds
no marker on the filled top of release 1.5 (run `extra-deep-3` at 3d7f945). The other rows are the project's own: the reset
ports, which the view checks report without judging, each with its figure
and run. The project checks pass on the filled layouts after the ECO, and
each fails on its damaged input: scan shift through all 32 chains, the
four-state reset check, flat timing, the partition's views against the flat
partitions, insertion delay, scan edge separation, the full position, the
supply entry with the fill's tap corridors, the fill XOR, timing with the
fill, the boundary budget and its timing, the partition's abstract against
release 1.4's, and the hand-off views with the supply taps' reach and each
mode's views at the top's ports.

Open items and limitations of the release, each stated in
`doc/integration.rst`: sign-off's `utilisation_pct` reads 130% because it
takes the core from the rows; the chip's scan-shift drop counts the
partitions at their higher delay-solve power; the kit's SRAM layouts hold
placeholder bit cells; the views can't carry the resets' bound (an
exception without clock latency), so they read the resets better than the
flat design and reset timing comes from sign-off and the flat check; at
outputs launched by the top's registers, the views at the pins read up to
0.254 ns below sign-off, which credits their shared clock tree
(`read-views-8`); the fill's
capacitance is in no view and in neither level's sign-off timing, only
bounded by `make fill-timing`; the ECO's buffers stand 54 to 173 um from
their ports, behind the full rows there (`eco-1` at 3eccce4), so the
partition's outputs are slower into light loads; the partition's own
sign-off models the top's drivers by their cell, not the top's input
transitions of up to 1.17 ns (`boundary-table-1`);
two mutants survive, none visible at the ports, with the partition
testbench (six in the release's own runs, which leave that bench out,
`doc/verification.rst`); the bench checks the exact reset and access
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
| `constraints/` | SDC by level and mode (func, shift, capture); `budget/` holds the partition's boundary table measured in the routed top and the budget written from it (both generated) |
| `flow/` | layout stages of both levels, from floorplan to GDS, the partition's boundary-driver ECO, the top's supply ECO, fill, the hand-off views, and the project checks |
| `scripts/` | the project checks: floorplan and scan, supply entry, scan shift, flat timing, insertion delay, edge separation, reading of the hand-off views at the layout, at the top's ports and the supply taps' reach, the partition's views against the flat partitions; the partition's boundary measured in the routed top, its budget and timing, and its abstract against release 1.4's; the comparison of the views with release 1.0 and the table of test-mode timing |
| `signoff/` | sign-off configuration of each level with the specification's locked limits, and the pending list |
| `views/` | the abstract and the Liberty views of each level at three corners (the top's of each mode), generated by `make handoff` from the signed-off layouts and committed for chip integration; `release-1.4/` holds release 1.4's hand-off manifests, which the hand-off names its replaced files from |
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
| `make route-partition gds-partition views-partition` | the partition from RTL to GDS, with a buffer at each output port, and the views of its final database |
| `make ports-partition` | the final database and the picture of its south edge with the port buffers highlighted (`build/tfm_partition/port_buffers.png`); `build/tfm_partition/final_port_buffers.txt` lists each output's buffer and distance |
| `make boundary-table`, `make boundary-budget` | the partition's boundary measured in the routed top (`constraints/budget/tfm_partition_boundary_table.txt`), and the budget written from it (`constraints/budget/tfm_partition_boundary.sdc`) |
| `make route-top gds-top views-top` | the chip from the partition's views to release 1.0's routed top, the supply ECO on it, the GDS of both and the top's views from the ECO's layout |
| `make fill-partition`, `make fill-top` | each level's fill stage: the plan, the filled database and the filled GDS |
| `make fill-xor`, `make fill-timing` | each filled GDS without its fill against the unfilled one, and every level and the flat chip timed with the fill grounded; `make fill-xor-bad` and `make fill-timing-bad` must fail on damaged inputs |
| `make extra-rules-top` | the kit's extra rules once on the filled top in sign-off, which its configuration leaves out as at a release |
| `make extra-rules-deep` | the stand-in: the kit's extra deck in deep mode on the filled top's GDS; `make extra-rules-bad` must fail on a damaged layout |
| `make project-checks` | scan shift through all 32 chains, the four-state reset check, flat timing, insertion delay, scan edge separation, the full-position cycle count, the supply entry with the fill's tap corridors, the fill XOR, timing with the fill, the partition's views against the flat partitions, the boundary budget (`make boundary-check`), the worst timing out of the partitions' outputs (`make boundary-timing`) and the partition's abstract against release 1.4's (`make abstract-check`); `make project-checks-bad` shows each failing on a bad input |
| `make scan-ir` | the power and drop checks of both levels in the scan-shift workload |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the scan-shift drop, the project checks, the hand-off views, their reading and their comparison with release 1.0; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same with sign-off's release bars (`--release`) |
| `make handoff` | each level's hand-off views and manifest in `build/handoff/<level>/`, from the routed layouts |
| `make read-views` | the committed views timed as a chip team would, against the layout and the sign-off report; the top's views of each mode at its ports against the flat design (`make flat-ports`); and a TopMetal2 wire drawn to each supply tap of the top's abstract; `make read-views-bad` must fail a view made 5% slower, three damaged sets of test-mode views and two abstracts whose taps cannot be reached |
| `make hierarchy-timing` | the partition's views against the flat partitions at every partition pin, in every mode at the slow and fast corners; `make hierarchy-timing-bad` must fail views made 10% faster |
| `make test-mode-table TEST_MODE_TABLE_RUN=NAME` | the table of test-mode timing at the scan ports in `doc/test_mode_timing.inc`, from the last `make read-views` |
| `make compare-views` | how the top's views differ from release 1.0's: pins, supply pins and every timing table |
| `make cases` | regenerates `tests/cases/` from the reference model |
