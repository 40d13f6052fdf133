Release 1.7: the top's boundary drivers and clock balance, the one-call partition tree, spare cells and REVISION
================================================================================================================

Both levels were laid out anew from synthesis, the partition first. The
first layouts (partition built at e8fe05f, top at d8449d1) passed sign-off
in place (signoff-17-1, top-signoff-17-1) and the project checks
(project-checks-17-1), and their clean-clone release run passed too
(release-13 and top-release-13 at 9ee009e). Their breakdown then showed
the partition's capture-and-sum window above release 1.6's, so the
partition's four SRAM output registers were gated (rows G5 to G11) and
both levels were laid out again at 20d6e09. Those layouts are release 1.7,
released by the clean-clone run at 5d063a5 (release-15 and
top-release-15).

Plan and reviews
----------------

The plan (``doc/plan_1_7.rst``) was reviewed before any RTL or flow change,
given the requirements, the architecture and the proposal (review-4): 16
findings, rows R17-1 to R17-16. The serious ones were a proposed echo
gate that would have held ``echo_valid`` high, a hold lead taken from
mean arrivals in one mode, and a REVISION read path that synthesis could
fold to a constant. The top's three clock gates, proposed after the top's
power breakdown, had a review of their own (review-5, rows G1 to G4, none
serious), and so had the partition's SRAM output gates (review-7, rows G5
to G11, none serious; the saving was measured on the routed partition
before the change was merged).

Boundary
--------

The partition's views now bound every input's transition (0.5 ns) and
every output's load (its group's release 1.6 budget), and the top's repair
works 20% inside both. Before (release 1.6's top, boundary-table-1) and
after (``make boundary-table`` on the release 1.7 top), worst by group at
the slow corner:

.. code-block:: text

   input group          1.6 ns   1.7 ns      output group         budget fF   1.7 fF
   scan_in              1.174    0.179       cfg_rdata              180      91
   echo_data            1.064    0.230       partial_sum            210     126
   ctrl_element         0.873    0.203       tx_delay_out_data      220     126
   ctrl_valid           0.870    0.161       scan_out               150      98
   cfg_wdata            0.812    0.205       bist_fail              130      70
   cfg_addr             0.807    0.219       ctrl_solve_issued      130      24
   bist_read            0.796    0.175
   rst_n                0.576    0.147

The first top (top-route-17-1), with the input bound alone, loaded outputs
up to 442 fF, which led to the output limits in the views. No ingress
register had to be copied (``doc/floorplan.rst``).

Clocks and hold
---------------

Flat latest arrivals of the released layouts (``make clock-arrivals``,
arrivals-2), ns. The launching flops are the top's flops that launch into
a partition's data inputs:

.. code-block:: text

                              func slow        func fast        capture slow     capture fast
                              earliest  mean   earliest  mean   earliest  mean   earliest  mean
   top flops                  2.745  2.827     1.123  1.149     2.683  2.763     1.109  1.135
   launching flops            2.808  2.834     1.131  1.153     2.746  2.772     1.117  1.139
   u_partition_0                     2.694            1.062            2.710            1.068
   u_partition_1                     2.668            1.062            2.679            1.069
   u_partition_2                     2.787            1.087            2.861            1.114
   u_partition_3                     2.766            1.102            2.608            1.042

On the first top of release 1.7 no partition's mean arrival followed the
earliest top flop that launches into it, in func or capture at either
corner, so the partitions' input hold lead is the 0.1 ns margin alone
(release 1.6: 0.4 ns). The flat check of the first gated top
(flat-timing-17-2) then failed hold at fast by -0.050 ns in capture and
-0.001 ns in func, from ``echo_tdata`` into the gated ``east_data`` flops,
because the partitions' earlier flops move the flat chip's mean arrival,
which the top's port budgets count from. The top's flow now repairs input
hold against a reference 0.2 ns earlier (``PORT_HOLD_LEAD``).

The released top, laid out against the gated partition, clocks
``u_partition_2`` 0.115 ns after the earliest launching flop in capture at
slow. The top's tree balances func mode only, and the scan clocks reach
the partitions through their own multiplexers. A trial with a lead of
0.22 ns (lead-trial-1) gave a new top whose largest such amount was
0.153 ns, in func at slow, so deriving the lead from the arrivals does not
converge. The lead stays 0.1 ns, and hold is judged per path on the flat
chip: +0.091 ns at fast in every mode and +0.391 ns at slow
(flat-timing-17-4).

Margins
-------

.. code-block:: text

                          release 1.6        1.7, first layouts    release 1.7
                          setup    hold      setup    hold         setup    hold
   partition (sign-off)   +0.318   +0.109    +0.347   +0.114       +0.362   +0.099
   top (sign-off)         +2.175   +0.086    +1.892   +0.093       +1.990   +0.142
   flat, fast hold                 +0.092             +0.049                +0.091
   flat, slow setup                                                +0.418

Sign-off figures of release 1.7 are signoff-17-2 and top-signoff-17-2, and
the release run's equal them (release-14, top-release-14). The flat
figures are flat-timing-2, flat-timing-17-3 and flat-timing-17-4.

Power
-----

Sign-off's ``power_mw`` by window (``make power-breakdown``; release 1.6
power-breakdown-3, first layouts power-breakdown-4, release 1.7
power-breakdown-5), mW:

.. code-block:: text

                                   release 1.6   1.7, first layouts   release 1.7   goal
   partition, delay solve             21.715          19.755            18.672     20.5
   partition, capture and sum         14.813          14.888            13.781     14.81
   partition, scan shift              10.379           9.629             9.852
   top's own part, delay solve        10.459           6.397             6.109
   chip, delay solve                  97.317          85.416            80.796     93.0
   chip, scan shift                   93.982          86.252            82.015

The chip's scan-shift figure counts each partition at its delay-solve
power, because that is what sign-off adds for a hardened block.

The top's breakdown of release 1.6 (power-breakdown-3) showed 1,593 of its
1,602 registers clocked in every cycle while they held. Three gates now
stop the clock of ``geometry_q`` (272 flops), the echo ingress's data (256)
and the geometry pass's configuration bus (141). By unit, delay solve, mW:

.. code-block:: text

   unit                                  release 1.6   release 1.7
   u_reg_core                                  1.499         0.321
   u_echo_ingress                              1.255         0.185
   u_geometry                                  1.205         0.597
   clock tree (after u_core_clock_mux)         3.291         1.798

The first layouts' breakdown put the partition's capture-and-sum window at
14.888 mW, above release 1.6's 14.813 mW. The SRAMs were unchanged, and
the clock network had risen from 0.925 to 1.091 mW with the one-call
tree. The four SRAM output registers (224 flops) were clocked in every
cycle while their outputs changed in under 1% of cycles. With a gate on
each, partition by group, mW:

.. code-block:: text

                         delay solve           capture and sum        scan shift
                         1.6    first  1.7     1.6    first  1.7      1.6    first  1.7
   clock network         5.715  3.799  3.550   0.925  1.091  0.777    2.088  1.371  1.493
   registers            11.341 11.306 10.440   2.063  2.058  1.293    5.632  5.610  5.629
   combinational         1.414  1.406  1.439   0.621  0.534  0.507    1.602  1.591  1.500
   SRAM macros           3.245  3.244  3.244  11.204 11.204 11.204    1.057  1.057  1.230

In both windows the four ``rdata`` groups leave the column of registers
clocked in every cycle, which shows that the gates close (row G10). The
capture-and-sum figure is that of the bench's 8-pixel frame. In a frame
of 512 pixels the echo banks are read in every sum cycle, and the saving
there is smaller (row G8). Scan shift rises by 0.22 mW, since every gate is
open in shift and the SRAMs' control pins see other shift data after the
chains were stitched again.

Supply entry, spares and REVISION
---------------------------------

The grid stage now draws the supply entry that release 1.1's ECO drew on
the routed top. Laid out again on release 1.6's top (supply-1), the taps
file equals release 1.6's line for line, the supply wiring equals the
ECO's DEF, and LVS, IR, power and the frozen check against the final
database pass (signoff-supply-1). A DRC run there failed on 14,336
off-grid pin markers inside the partition's SRAM, because that build held
no passing partition run and sign-off looked inside the partition
(signoff-supply-drc-1); the release 1.7 top's DRC passes with the
partition's run in place.

Spare groups are placed right after global placement and checked at every
later stage. The first partition with spares failed sign-off's electrical
check on one repair buffer's net, 304.2 fF against 300 fF, far from any
spare (signoff-spares-1); global-route repair now keeps 10% of each
capacitance limit in hand, and the partition passed (signoff-spares-2).

The REVISION bench passes its five runs and fails three hand-made faults
(bench-revision-1). It adds no caught mutant to sign-off's draw, which has
none in ``u_revision`` (mutants-revision-1).

Layouts with the SRAM output gates
----------------------------------

The gated partition was laid out from synthesis with the flow unchanged.
Its spare list came out equal to the first layout's, and its abstract has
the same size, pins and obstructions as release 1.6's. The first top laid
out against its views failed sign-off's electrical check: setup repair in
the tree stage had removed the input buffer of ``echo_tvalid`` (input
delay 5.0 ns), so the port met logic directly. The tree stage now keeps
every input's buffer under dont_touch before it repairs, as the
partition's placement stage does, and the next top passed.

Release run
-----------

``make release JOBS=8`` in a clean clone of 20d6e09 with an empty HOME
(release-14, top-release-14) passed both sign-offs at the release bars
and every project check. In ``make project-checks-bad`` the views made
10% faster failed ``make hierarchy-timing`` at pins of ``u_partition_2``
and ``u_partition_3``, but the expected message named ``u_partition_0``,
so the target failed and stopped before its last five damaged inputs. The
matcher now accepts a difference at any partition's pin (5d063a5). In
the same clone the six remaining damaged inputs then failed as they must,
and a second clean-clone run at 5d063a5 (release-15, top-release-15)
passed as a whole.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tfm_top: 34 passed

Both runs built the same layouts as the runs in place: the filled GDS are
758460043e29...c23f (partition) and bc5ab1e3154f...368e (top).

Checks
------

- Sign-off at the release bars: partition 31 checks, top 34 with density
  on the merged chip. Mutants, counted without the partition testbench and
  the REVISION bench, 93.3% and 90% in the partition (the four survivors
  listed in ``doc/verification.rst``) and 100% and 100% in the top. Lines 98.4%
  and 98.1%, branches 95.8% and 96.4%. In place, with the extra benches
  (signoff-17-2, top-signoff-17-2): 96.7% and 100%, 100% and 100%.
- IR drop, delay solve: partition VDD 0.060%, VSS 0.072%; top VDD 0.188%,
  VSS 0.165%; chip sum at 1.25 times VDD 0.310%, VSS 0.296%. Scan shift
  (``make scan-ir``): partition 9.85 mW, VDD 0.029%, VSS 0.025%; top
  82.02 mW, VDD 0.180%, VSS 0.152%; chip sum VDD 0.261%, VSS 0.222%.
- Project checks of the second release run (project-checks-17-4): scan shift through all 32 chains,
  the reset check, flat timing (+0.418 ns setup, +0.091 ns hold), the
  views against the flat partitions (optimism at most 0.030 ns), insertion
  delay (2.878 ns flops, 2.601 ns SRAMs), edge separation (7.203 ns slow,
  7.716 ns fast), the full position (426,292 cycles), the supply entry and
  fill corridors, the fill XOR, fill timing (+0.276 ns setup, +0.120 ns
  hold), the boundary measure inside the budget, boundary timing (+0.091 ns
  over all paths, +0.257 ns out of the outputs), the abstract against
  release 1.6's, REVISION and the spares. The views read within 0.003 ns
  of the layout and 0.043 ns of sign-off, and the top's mode views within
  0.035 ns at its 437 ports (read-views-11).
- The kit's extra rules on the filled layouts of the release: the
  partition's in sign-off without the release bars (signoff-17-2, 862
  rules), the top's flat (top-extra-6, 862 rules with density, 1,560 s)
  and deep (extra-deep-5, 272 rules), no marker in any.
- Spares: partition 12 groups, 228 cells, 1.01%, farthest site 247.7 um;
  top 26 groups, 494 cells, 4.36%, farthest 247.4 um.

Not met or not done
-------------------

- The rule for the partitions' input hold lead is not met on the released
  top (0.115 ns in capture at slow against a 0.1 ns lead), and setting the
  lead from it does not converge (lead-trial-1). Hold is judged by the
  flat checks, which pass. The miss is a row of ``signoff/pending``.
- A trial metal-only change of REVISION was not made. That Metal1 and
  Metal2 suffice rests on the abutting pairs that ``make revision-check``
  checks, not on a drawn change.
- Weaknesses G4 and G10: a clock gate held open survives every port-level
  test. Only the power breakdown shows the gates close.
- The layout stages are redone when the content of the previous stage's
  DEF changes. A setting that lives only in the database, such as
  dont_touch, does not start the later stages again in a build that
  already holds them; a clean build is not affected.

Review after the release
------------------------

Read again (review-8): ``git diff b49cc41`` over ``rtl/common/tfm_sram.sv``,
``rtl/partition/tfm_partition.sv``, ``rtl/top/tfm_top.sv``,
``flow/top/cts.tcl``, ``flow/top/placed.tcl``, ``flow/partition/placed.tcl``,
``flow/checks.mk``, ``scripts/clock_arrivals.tcl``, ``scripts/power_breakdown.py``,
``flow/power.mk``, ``constraints/tfm_partition_common.sdc``, the README and
this record. The views and the boundary measure were checked by
sign-off's rebuilt check and ``make boundary-check``, not read.

- The top's tree stage held a copy of the partition's loop that keeps the
  input buffers, and run after the tree it also put the seven clock-root
  buffers under dont_touch. One procedure,
  ``flow/common/input_buffers.tcl``, now serves both levels in their
  placement stages and leaves clock ports to the tree (556c938). Both
  levels were laid out again with it (input-buffers-1): every final
  database equals the release's, so the filled GDS stay
  75846004...c23f and bc5ab1e3...368e.
- ``scripts/clock_arrivals.tcl`` starts its launching-flop table empty
  (b38f201); its report is unchanged.
- The README's release 1.7 figures now name their run and commit, and the
  lead's miss stands in ``signoff/pending``.
