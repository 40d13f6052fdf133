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

![The routed chip of release 1.7: four partitions around the spine of the top](runs/tfm_top_routed_1.7.png)

## After release 1.7

The head of `main` is not a release. After release 1.7 the top's RTL
changed for resets asserted alone in mid-traffic, and the top was laid out
again from synthesis. The partition's RTL did not change, and its layout,
rebuilt from an empty build, is byte for byte release 1.7's (filled GDS
758460043e29...c23f). Each change at the ports is listed under Changes
after release 1.7 in `doc/integration.rst`:

- Ingress remembers whether the last beat it took was a tlast beat, in a
  flop that only the two resets asserted together clear. A core reset
  therefore drops the rest of a shot in progress, or goes on with a drop
  under way, also after a host reset alone.
- A SLOWNESS write is acknowledged once it is in every partition's table,
  three core edges after the edge that applies it, and a table read
  completes one edge after its data returns.
- The register port's request fields have no reset, and the core side of
  the handshake takes `host_rst_n` through a two-flop synchronizer as a
  synchronous clear. A register read acknowledged less than a core cycle
  before a core reset returns the register's reset value.

The table under Targets and results gives the figures of these layouts,
and Status says what is signed off. The records are
`runs/2026-12-25-reset-faults.rst` and `runs/2026-12-25-ingress-marker.rst`.

The ECO scripts of earlier releases, which the flow no longer needs, stand
in `eco/`, outside the build and CI (`eco/README.rst`). Each runs only at
its release's commit: the partition's boundary-driver ECO as
`flow/partition/eco.tcl` at release 1.5 (a32d519), and the top's supply
ECO as `flow/top/eco_supply.tcl` at release 1.6 (4bb47d9).

![The routed top at the head of main: the spine between the four partitions](runs/tfm_top_routed_ingress.png)

## Release 1.7

Release 1.7 is commit 5d063a5, a base-layer spin of both levels laid out
anew from synthesis. Both levels are signed off at the release bars:
`make release` from a clean clone gives SIGNOFF PASS for the partition
(31 checks, run `release-15`) and for the top (34 checks, with density on
the merged chip, `top-release-15`). Every project check passes and every
damaged input fails (`project-checks-17-4`, in the same run). The record
is `runs/2026-12-24-release-1.7.rst`, and `doc/integration.rst` has the
change notice. A later commit moved the top's input-buffer hold into the
placement stage as one procedure shared with the partition; laid out
again with it, both final databases equal the release's (`input-buffers-1`
at 556c938).

- The top drives its boundary on purpose. The partition's views bound
  every input's transition at 0.5 ns and every output's load at its
  group's release 1.6 budget, and the top's repair works 20% inside both:
  every partition input is at most 0.230 ns at the slow corner (release
  1.6: up to 1.174 ns on `scan_in` and 1.064 ns on `echo_data`, run
  `boundary-table-1` at a9569d0), and every output load lies inside its
  budget (`make boundary-check`, `project-checks-17-4` at 5d063a5).
- The partition's clock tree is built in one call again, and the top's
  tree is balanced against the partitions' latency from their views. The
  partitions' input hold lead is 0.1 ns (release 1.6: 0.4 ns). Flat hold
  is +0.091 ns at the fast corner in every mode and +0.391 ns at slow
  (`project-checks-17-4` at 5d063a5). The flat arrivals are reported by
  `make clock-arrivals` (`arrivals-2` at ab99da2); in capture at slow the released top
  clocks `u_partition_2` 0.115 ns after the earliest top flop that
  launches into it, more than the lead, and the flat check judges those
  paths (`doc/clocking.rst`, Boundary hold).
- Power in the delay-solve window: 18.67 mW a partition (goal 20.5 mW,
  release 1.6 21.72 mW) and 80.80 mW the chip (goal 93.0 mW, release 1.6
  97.32 mW), from `release-15` and `top-release-15` at 5d063a5. The
  partition's capture-and-sum window draws 13.78 mW (release 1.6:
  14.81 mW; `power-breakdown-5` at 99efd9b, on the same layouts). The top
  gates three register groups and the partition its four SRAM output
  registers, each after a power breakdown and a review
  (`power-breakdown-3` at 82c16bb, `power-breakdown-4` at b49cc41).
- A REVISION register at 0x008 reads the layout revision, 0x01, from eight
  tie-cell pairs that a Metal1 and Metal2 change can set
  (`make revision-check`), with a testbench of its own.
- Spare cells at both levels, every row site within 250 um of a group:
  12 groups (1.01% of the cells) in the partition and 26 (4.36%) in the
  top, listed and handed off (`make spare-check`, `project-checks-17-4`
  at 5d063a5).
- The top's supply entry is drawn by its grid stage; the supply ECO stage
  is gone.
- Plan and reviews: `doc/plan_1_7.rst`, rows R17-1 to R17-16, G1 to G11,
  T1, P2, S4 and V11 of `doc/design_review.rst`.

## Release 1.6

Release 1.6 is commit 4bb47d9. Both levels are signed off at the release
bars: `make release` from a clean clone gives SIGNOFF PASS for the
partition (31 checks, run `release-12`) and for the top (34 checks,
`top-release-12`). Every project check passes and every damaged input
fails (`project-checks-8`).

It cuts the partition's power. A breakdown of release 1.5's partition
(`make power-breakdown`, run `power-breakdown-1` at e7f1b67) showed 25.94 mW in the
delay-solve window, with the configuration settings, the delay-and-sum's
data banks and the data port registers clocked in every cycle while they
held. Ten clock gates now stop their clock (`doc/clocking.rst`, Clock
gates), after a design review of the proposal whose findings are rows C1
to C4 of `doc/design_review.rst`.

- The partition draws 21.72 mW in the delay-solve window (goal 22.0 mW,
  release 1.5 25.94 mW), 14.81 mW in the capture-and-sum window
  (21.37 mW) and 10.38 mW in the scan-shift workload (10.10 mW). The
  chip draws 97.32 mW (goal 98.5 mW).
- The partition is laid out anew from synthesis at release 1.5's outline,
  pins and SRAM places, against the boundary budget from its first stage.
  Each output's `sg13g2_buf_8` is placed by the main flow within 27 um of
  its pin (13.1 to 26.9 um; release 1.5's ECO put them 54 to 173 um away),
  and each input is timed with the top's measured transition plus 25%.
- The top's layout is release 1.5's, item for item (sign-off's frozen
  check, 15 of 15), timed with the new partition views. The partition's
  clock tree is built behind its gates first, which keeps its latency
  near release 1.5's, for 1.7 mW of clock power; with the tree of one call
  the flat chip missed hold by 0.002 ns (the project checks of the first
  release run, at 496c20f, `project-checks-release-11`).
- `doc/integration.rst` has the change notice, and
  `runs/2026-12-24-release-1.6.rst` the record, with the breakdown before
  and after.

![The partition's south edge in release 1.6: the 84 output buffers, highlighted, in the first rows in front of their pins](runs/tfm_partition_port_buffers.png)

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

Every figure below comes from the layouts at the head of `main`, the
partition of release 1.7 and the top laid out with the ingress mend, unless
the row names another run. The partition's sign-off is `ingress-signoff-1`
(at bb6f254) and the top's `top-ingress-signoff-2` (at 2417cae, which
changes only documents after it), both in the working build and with the
extra benches counted, as outside a release. The project checks' figures
come from `project-checks-20` and from `hierarchy-timing-8` (at 8039b7a,
which changed that check), and the views' from `read-views-13`. The
partition's layout is byte for byte release 1.7's, so its figures from
runs of release 1.7 on that layout stand where the row names them. Channels come from the floorplan check
(`make check-floorplan`, run `floorplan-check-1` at d120707), whose
outline, ports and macros no later layout changes.

| Target | Limit | Partition (`ingress-signoff-1`) | Top / chip (`top-ingress-signoff-2`) |
|---|---|---|---|
| Power, delay-solve window (`[[goal]]`) | <= 20.5 mW a partition, <= 93.0 mW the chip | 18.67 mW (21.72 mW in release 1.6, `release-12` at 4bb47d9) | 80.94 mW: the top's own 6.26 and four partitions (97.32 mW in release 1.6, `top-release-12`) |
| Power, capture-and-sum window (`make power-breakdown`, `power-breakdown-5` at 99efd9b on the same partition layout) | <= 14.81 mW (release 1.6) | 13.78 mW | |
| Power, scan-shift workload (`make scan-ir`) | reported | 9.85 mW (`scan-ir-12` at 5d063a5, the same layout) | 81.94 mW, partitions at their delay-solve power (`top-scan-ir-15`) |
| Setup slack, func, slow corner, 5% OCV, 3% uncertainty | >= 0 at 10 ns | +0.362 ns | +2.113 ns |
| Hold slack, fast corner, every mode | >= 0 (50 ps) | +0.099 ns | +0.126 ns |
| Setup slack, shift and capture, slow corner | >= 0 at 40 ns | +9.962 ns | +2.628 ns (shift), +9.525 ns (capture) |
| Flat timing across the hierarchy, every mode, both corners (project check) | >= 0 | | +0.418 ns setup, +0.091 ns hold |
| Partition's views against the flat partitions, every pin, every mode, slow and fast (`make hierarchy-timing`) | 0.05 ns | every pin within 0.007 ns; `rst_n` not judged | |
| Worst hold at the fast corner, every mode, flat and through the views, over all paths and out of the partitions' outputs (`make boundary-timing`) | >= 0 | | +0.091 ns over all paths, +0.261 ns out of the outputs |
| Partition input transition at the slow corner, in the routed top (`make boundary-check`) | <= 0.5 ns | every input at most 0.253 ns (`echo_data`), `clk` 0.067 ns against its 0.085 ns budget | |
| Partition output load in the routed top against release 1.6's budget (`make boundary-check`) | inside the group's budget (30 to 220 fF) | every output inside, at most 124 fF (`partial_sum`, `cfg_rdata`) | |
| Partition's mean clock arrival before the earliest top flop that launches into it, func and capture, slow and fast (`make clock-arrivals`, `arrivals-5`) | 0.1 ns lead taken by the partition's repair | | every partition before, by at least 0.043 ns (`u_partition_3`, func fast) |
| Output buffer at every output port | one `sg13g2_buf_8` within 30 um | 84 of 84 within 27 um, at most 26.86 um (the final stage's list, `clean-40`) | |
| Abstract against release 1.6's (`make abstract-check`) | same size, pins, obstructions | same; antenna figures changed | |
| Spare cells (`make spare-check`) | every row site within 250 um of a group, <= 5% of cells | 12 groups, 247.7 um, 1.01% | 26 groups, 247.4 um, 4.39% |
| REVISION read from its tie cells, pairs abutting (`make revision-check`) | 0x01 | | 0x01 in the synthesized and the final netlist, eight pairs abutting |
| Functional insertion delay, flops and 36 SRAM clock pins (project check) | <= 5.1 ns | | 2.711 ns flops, 2.537 ns SRAMs |
| Partition clock latency and skew (sign-off's clock figures) | | 1.561 ns, 0.118 ns (1.345 and 0.147 ns in release 1.6) | |
| Scan edge separation in shift (project check) | >= 6 ns | | 7.236 ns (groups 1 to 2, slow corner) |
| Scan chains | 32, within 5% in a group | 6 x 547 to 548 | 8 x 199 to 200; all 32 shift |
| Die area | <= 1,603,200 and 8,174,000 um2 | 1,603,142 um2 | 8,173,872 um2 |
| Static IR drop a level, delay-solve phase | <= 0.8% | 0.072% (18.7 mW) | 0.196% (80.9 mW, partitions included) |
| Static IR drop a level, scan-shift workload | <= 0.8% | 0.029% (9.9 mW, `scan-ir-12`) | 0.178% (81.9 mW, partitions at their delay-solve power, `top-scan-ir-15`) |
| Chip drop, tap to cell, (partition + top) x 1.25, delay-solve phase | <= 2% a rail | | `VDD` 0.321%, `VSS` 0.303% |
| Chip drop, tap to cell, (partition + top) x 1.25, scan shift | <= 2% a rail | | `VDD` 0.259%, `VSS` 0.223% |
| Supply taps, six a net on TopMetal2, reachable from the edge (project checks) | 12 | | 12 of 12: each meets only its own pin in the abstract (`make read-views`), and reaches its edge in the layout (`make check-supply`) |
| Filled GDS without its fill against the unfilled one (`make fill-xor`) | 0 differences | 0 | 0 |
| Global and local density after fill | the kit's | judged on the merged chip | clean: sign-off's density rules on the whole die with the filled partitions |
| Worst slack with the fill grounded, flat chip, every mode (`make fill-timing`) | >= 0 | | +0.276 ns setup, +0.120 ns hold |
| TopMetal2 fill in a supply tap's corridor (`make check-supply`) | none within 3.0 um | | none |
| Partition utilization (cells over core less SRAM) | 53% | sign-off's own figure, 130%, takes the core from the rows | |
| Channels | <= 40 um | | 38.88 um (`floorplan-check-1`) |
| `FIGURE delay_cycles` | <= 72 | 72 | 72 |
| `FIGURE shot_cycles` (512 pixels) | <= 4,200 | 4,106 | 4,106 |
| Full position, 512 pixels (project check) | about 430,000 | | 426,292 cycles |
| DRC, LVS | clean | clean (590 rules) | clean, with the partitions taken as signed off by `ingress-signoff-1`, and the density rules on the merged chip |
| Kit's extra rules on the filled layout | no marker | none: 862 rules in sign-off without the release bars (`signoff-17-2` at 99efd9b, on the same GDS) | none: 862 rules in sign-off without the release bars, the partitions taken as signed off (`make extra-rules-top`, `top-extra-8`), and 272 rules in deep mode (`make extra-rules-deep`, `extra-deep-6`) |
| Mutants caught, all and control (in place, the extra benches counted) | 85%, 70% | 96.7%, 100% (29 of 30, 20 of 20) | 100%, 95% (30 of 30, 19 of 20) |
| Lines and branches covered | 90% | 98.6%, 96.3% | 98.1%, 96.5% |
| Cells at synthesis | planned 17,997 and 6,880 | 18,259 with the clock gates | 7,050 (first estimate 11,000) |
| Hand-off views against the layout and sign-off (`make read-views`) | 1%, or 0.1 ns against sign-off | within 0.003 ns and 0.043 ns | within 0.005 ns and 0.011 ns |
| Top's views of each mode at its ports against the flat design, every port, func, shift and capture, slow and fast (`make read-views`) | 0.1 ns | | 437 ports within 0.021 ns; resets not judged |

The chip drop is the project's own sum of the per-rail drops that sign-off
reports, formed as `doc/floorplan.rst` derives it, not a check of its own.

## Status

Release 1.7 is the released design. The head of `main` changes the top
after it (After release 1.7, above) and is signed off in place at both
levels on its layouts: SIGNOFF PASS for the partition (31 checks,
`ingress-signoff-1`) and for the top (33 checks, with density on the merged
chip, `top-ingress-signoff-2`). Every project check passes and each fails
on its damaged input (`project-checks-20`, `hierarchy-timing-8`,
`read-views-13`): scan shift through all 32 chains, the four-state reset check, flat timing, the
partition's views against the flat partitions, insertion delay, scan edge
separation, the full position, the supply entry with the fill's tap
corridors, the fill XOR, timing with the fill, the boundary measure inside
the budget and its timing, the partition's abstract against release 1.6's,
REVISION, the spare cells, and the hand-off views with the supply taps'
reach and each mode's views at the top's ports. A clean clone of 457451f
ran `make signoff` as a whole with an empty HOME, exited 0, and rebuilt
both filled GDS byte for byte (`clean-40`). No release run has been made
of these layouts. The power goals hold: 18.67 mW a partition and
80.94 mW the chip in the delay-solve window. The pending list
(`signoff/pending`) holds the project's own rows, each with its figure and
run: the reset ports, which the view checks report without judging.

Open items and limitations, each stated in
`doc/integration.rst`: sign-off's `utilisation_pct` reads 130% because it
takes the core from the rows; the chip's scan-shift drop counts the
partitions at their delay-solve power; the kit's SRAM layouts hold
placeholder bit cells; the views can't carry the resets' bound (an
exception without clock latency), so they read the resets better than the
flat design and reset timing comes from sign-off and the flat check; at
outputs launched by the top's registers, the views at the pins read below
sign-off, which credits their shared clock tree; the fill's capacitance is
in no view and in neither level's sign-off timing, only bounded by `make
fill-timing`; release 1.7's top clocks `u_partition_2` 0.115 ns after the
earliest top flop that launches into it in capture at slow, more than the
partitions' 0.1 ns input hold lead (the top at the head of `main` meets
that rule), and hold across the boundary is judged by the flat checks
(`doc/clocking.rst`, Boundary hold); a reset in the setup and hold window
of a core edge is covered by the crossings' structure only, the register
read that a core reset cuts returns the reset value by a rule that no test
exercises, and a host reset that overlaps a core reset, the one case that
clears the ingress marker, is not tested; the input
transitions are modelled by a pin load on each input's driving cell, which
also slows that cell; a clock gate held open survives every port-level
test (rows G4 and G10); no trial metal-only change of REVISION has been
drawn; mutants survive in the partition's release run (four, none visible
at the chip's ports) and one in the top's draw (the host reset's clear of
the handshake's core side held inactive, which no port shows,
`doc/verification.rst`); the bench checks the exact
reset and access latencies with its own clock phases only; the hand-off
manifest can name only a run already in the checkout's run table.

The RTL was frozen at commit d5c0a4f (`CORDIC_STAGES` = 10). Release 1.6
changed the partition's RTL for its clock gates (91727ec), and release 1.7
the top's for REVISION and its three clock gates and the SRAM wrapper for
the partition's output gates (2ee50ab), each for the reason of a power
breakdown or a review row. After release 1.7 the top's RTL changed for the
reset faults (b976323, 02a2b15 and 1485d0a), each with a test that fails
without it. Later RTL changes need a reason from a report, a
review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, clocking, floorplan, verification plan, design review and integration notes (reStructuredText; start at `doc/index.rst`) |
| `rtl/` | SystemVerilog, one module per file: `tfm_pkg.sv`, wrappers in `common/`, `partition/`, `top/` |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, the partition and REVISION testbenches and the SRAM models that plant the memory faults |
| `tests/` | model unit tests, generated cases, the reset-check and scan-shift benches, bad inputs of the project checks |
| `constraints/` | SDC by level and mode (func, shift, capture); `budget/` holds the partition's boundary table measured in the routed top and the budget written from it (both generated) |
| `flow/` | layout stages of both levels, from floorplan to GDS, with spare cells, fill, the hand-off views, and the project checks |
| `scripts/` | the project checks: floorplan and scan, supply entry, scan shift, flat timing, insertion delay, edge separation, reading of the hand-off views at the layout, at the top's ports and the supply taps' reach, the partition's views against the flat partitions; the partition's boundary measured in the routed top, its budget and timing, and its abstract against release 1.4's; the comparison of the views with release 1.0 and the table of test-mode timing |
| `signoff/` | sign-off configuration of each level with the specification's locked limits, and the pending list |
| `views/` | the abstract and the Liberty views of each level at three corners (the top's of each mode), generated by `make handoff` from the signed-off layouts and committed for chip integration; `release-1.4/` to `release-1.7/` hold each release's hand-off manifests; the hand-off names its replaced files from release 1.6's, and release 1.7's are kept for the next release |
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
| `make route-top gds-top views-top` | the top from synthesis against the committed partition views to its routed layout with the grid-drawn supply entry, its GDS and its views |
| `make fill-partition`, `make fill-top` | each level's fill stage: the plan, the filled database and the filled GDS |
| `make fill-xor`, `make fill-timing` | each filled GDS without its fill against the unfilled one, and every level and the flat chip timed with the fill grounded; `make fill-xor-bad` and `make fill-timing-bad` must fail on damaged inputs |
| `make extra-rules-top` | the kit's extra rules once on the filled top in sign-off, which its configuration leaves out as at a release |
| `make extra-rules-deep` | the stand-in: the kit's extra deck in deep mode on the filled top's GDS; `make extra-rules-bad` must fail on a damaged layout |
| `make project-checks` | scan shift through all 32 chains, the four-state reset check, flat timing, insertion delay, scan edge separation, the full-position cycle count, the supply entry with the fill's tap corridors, the fill XOR, timing with the fill, the partition's views against the flat partitions, the boundary budget (`make boundary-check`), the worst timing out of the partitions' outputs (`make boundary-timing`) and the partition's abstract against release 1.5's (`make abstract-check`); `make project-checks-bad` shows each failing on a bad input |
| `make scan-ir` | the power and drop checks of both levels in the scan-shift workload |
| `make power-breakdown` | the partition's power by group and by unit in the delay-solve, capture-and-sum and scan-shift windows, and the chip's in the delay-solve and scan-shift workloads, with the top's own units and each partition at its own run's figure (`build/power/breakdown_*.rst`, `breakdown_top_*.rst`), each within 2% of sign-off's figure; both levels table their registers by unit, with those clocked in every cycle while they hold; `make power-breakdown-bad` must fail eight damaged runs, four of them the top's |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the scan-shift drop, the project checks, the hand-off views, their reading and their comparison with release 1.0; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same with sign-off's release bars (`--release`) |
| `make handoff` | each level's hand-off views and manifest in `build/handoff/<level>/`, from the routed layouts |
| `make read-views` | the committed views timed as a chip team would, against the layout and the sign-off report; the top's views of each mode at its ports against the flat design (`make flat-ports`); and a TopMetal2 wire drawn to each supply tap of the top's abstract; `make read-views-bad` must fail a view made 5% slower, three damaged sets of test-mode views and two abstracts whose taps cannot be reached |
| `make hierarchy-timing` | the partition's views against the flat partitions at every partition pin, in every mode at the slow and fast corners; `make hierarchy-timing-bad` must fail views made 10% faster |
| `make test-mode-table TEST_MODE_TABLE_RUN=NAME` | the table of test-mode timing at the scan ports in `doc/test_mode_timing.inc`, from the last `make read-views` |
| `make compare-views` | how the top's views differ from release 1.0's: pins, supply pins and every timing table |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make spare-check` | each level's spare cells: groups, ties, open outputs, dont_touch, no chain or timed path, the final list, every row site within 250 um and at most 5% of the cells; `make spare-check-bad` must fail a damaged partition |
| `make revision-check` | the REVISION bits read from their tie cells in the synthesized and final netlists and each tie pair abutting in the layout; `make revision-check-bad` must fail a netlist that reads a constant and a pair pulled apart |
| `make clock-arrivals` | the flat clock arrivals of the top's flops, of those that launch into the partitions and of each partition's flops, in every mode at slow and fast |
