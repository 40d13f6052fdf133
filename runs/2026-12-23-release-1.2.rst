Release 1.2: test-mode timing views of the top
==============================================

Release 1.1 (1d95228) handed off the top's Liberty views for func mode only.
Written with the func constraints, their scan arcs are against ``core_clk``,
and they know none of the five scan clocks. A chip that times scan shift with
the top as a macro stops ``core_clk`` and so finds no check at ``scan_in[0]``
or at any other scan port. The hand-off constraints of shift and capture
could not help it either: each port budget names the clock pin of a
reference register inside the top, which a chip that loads a Liberty view
can't see.

Release 1.2 adds, on release 1.1's layouts:

* the top's views of shift and capture at the slow, typical and fast
  corners, each written in a session of its own from that mode's constraints
  without the driving cell and that corner's libraries and parasitics of the
  supply ECO's layout (``flow/top/abstract.tcl``);
* each mode's constraints at the top's ports, for func, shift and capture at
  each corner, with every budget moved from its reference register to the
  top's clock pin by that register's latency (``flow/handoff_ports.tcl``);
* a test of the views at the chip's ports against the flat design in
  ``make read-views``, with three damaged sets of views in
  ``make read-views-bad``, and ``make hierarchy-timing``, which holds the
  partition's views to the flat partitions pin by pin.

The generated views were read before they were committed: the shift views
have the setup and hold arcs of ``scan_in`` bits 0 to 7 against
``scan_clk_top``, 8 to 13 against ``scan_clk_p0``, 14 to 19 against
``scan_clk_p1``, 20 to 25 against ``scan_clk_p2`` and 26 to 31 against
``scan_clk_p3``, and the ``scan_out`` bits the same clocks; the capture
views hold arcs of ``scan_clk_top`` alone; neither has an arc of
``core_clk`` or ``host_clk``.

Change notice
-------------

The full notice is in ``doc/integration.rst`` (Change notice, release 1.2).
In short:

* Views added: ``tfm_top_shift_slow.lib``, ``tfm_top_shift_typ.lib``,
  ``tfm_top_shift_fast.lib``, ``tfm_top_capture_slow.lib``,
  ``tfm_top_capture_typ.lib`` and ``tfm_top_capture_fast.lib`` under
  ``views/tfm_top``, and ``tfm_top_<mode>_<corner>_ports.sdc`` (nine files)
  in the hand-off folder.
* Views unchanged, byte for byte: the top's func views, abstract, netlists,
  SPEF and hand-off constraints, and every file of the partition. The
  manifests of the clean clones of 1d95228 and 89dda00 give every file that
  both hold the same sha256.
* A chip team loads, for func, ``tfm_top_<corner>.lib`` with
  ``tfm_top_func_<corner>_ports.sdc``; for shift,
  ``tfm_top_shift_<corner>.lib`` with ``tfm_top_shift_<corner>_ports.sdc``;
  for capture, ``tfm_top_capture_<corner>.lib`` with
  ``tfm_top_capture_<corner>_ports.sdc``.

Release (runs release-5 to release-7, top-release-5 to top-release-7)
---------------------------------------------------------------------

``make release`` from a clean clone of 89dda00, in an empty build folder and
with an empty ``HOME``, rebuilt both levels from the RTL, applied the supply
ECO and ran sign-off with ``--release`` at both levels, the scan-shift drop,
the project checks with their damaged inputs, the hand-off, the reading of
the views with their damaged copies and the comparison with release 1.0. It
took 38 minutes and ended with exit status 0. ``make handoff`` then wrote
both manifests against the release reports (``same_gds`` true at both
levels).

A review of the new checks then found that they took the first path of one
path a group, which need not be the worst, and that the test of the moved
budgets (added after that run, at 00685b1) failed only where they read
better. Both were mended at d4beea1, with no figure changed, and the whole
release was repeated from a clean clone of d4beea1 in the same way (runs
release-6, top-release-6, scan-ir-5, top-scan-ir-6, project-checks-3,
read-views-4, compare-views-3 and hierarchy-timing-2, 41 minutes).

A second review then had the top's abstract script write the test-mode views
too, where a second script had repeated its session, removed repeated
parsers and session lines from the view checks (e06994e, every result
unchanged), and listed every miss in ``signoff/pending`` as project rows
(715a3c3). The whole release was repeated once more from a clean clone of
715a3c3 (runs release-7, top-release-7, scan-ir-6, top-scan-ir-7,
project-checks-4, read-views-5, compare-views-4 and hierarchy-timing-3,
34 minutes). Sign-off read the project rows of the pending list and gave
SIGNOFF PASS at the release bars. Release 1.2 is 715a3c3. The lines below
are of that run; the summaries of read-views and hierarchy-timing are the
same as those of d4beea1 to the last digit.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tfm_top: 34 passed
   6b7825e245cf78be5fc33e023f575ec4be9ce00559e5d72ca05c7ee16d603c85  build/tfm_top/final.gds
   bb1f8bcd9cb4c07d2581121d7b7e80070fd2f258530d4a693bac5b96ae70a5d4  build/tfm_top/eco_supply.gds
   b7a3a4152c02b3722257c73c766b7f76f7249e14801631318e31e90c1349fba2  build/tfm_partition/final.gds

The three GDS hashes are those of release 1.1 in all three runs. Every figure of
both sign-off reports equals release 1.1's (release-4, top-release-4), but
the bench's run time. Sign-off's ``rebuilt`` check held the six new views
equal to the ones that ``make handoff`` wrote from the signed-off layout,
together with the func views and the abstract. The scan-shift drop
(scan-ir-6, top-scan-ir-7), the project checks (project-checks-4) and the
view comparison with release 1.0 (compare-views-4) equal release 1.1's.

The views at the chip's ports (run read-views-5)
------------------------------------------------

.. code-block:: text

   views of each mode at the chip's ports against the flat check, within 0.1 ns:
   func    slow 437 ports, 874 checks, 0 differ; worst difference -0.0146 ns at scan_in[21] setup (views 4.0086, flat 4.0233)
   func    fast 437 ports, 874 checks, 0 differ; worst difference -0.0120 ns at scan_in[21] setup (views 6.3784, flat 6.3904)
   shift   slow 437 ports, 874 checks, 0 differ; worst difference -0.0151 ns at reg_wdata[7] setup (views 27.1456, flat 27.1607)
   shift   fast 437 ports, 874 checks, 0 differ; worst difference -0.0118 ns at scan_in[21] setup (views 16.4950, flat 16.5068)
   capture slow 437 ports, 874 checks, 0 differ; worst difference -0.0151 ns at reg_wdata[7] setup (views 27.1456, flat 27.1607)
   capture fast 437 ports, 874 checks, 0 differ; worst difference -0.0106 ns at scan_in[21] setup (views 15.5090, flat 15.5196)
   the view check failed the scan_in_removed views at scan_in[9], as it must
   the view check failed the clock_moved views at scan_in[14], as it must
   the view check failed the release_1_1 views at scan_in[0], as it must
   the view check failed the better constraints at the ports at scan_out[0], as it must
   the view check failed the worse constraints at the ports at scan_in[0], as it must

The constraints at the ports read every input as the hand-off constraints
do, in the flat design, and every output no better and at most 0.229 ns
worse, within the reference register's latency spread (0.2591 ns at the
slow corner, 0.1049 ns at the fast corner, ``scan_clk_top``).

Not judged, and stated in ``doc/integration.rst``: the resets, whose bound
is an exception without clock latency that no view carries (the views read
``host_rst_n`` up to 2.40 ns and ``core_rst_n`` up to 2.38 ns better than
flat, shift and capture at the slow corner), and the worst output slacks
against sign-off's, which the views read up to 0.254 ns lower where
sign-off credits the clock tree shared by the launching and reference
registers. The release 1.1 damage is the review's failing case (row V6 of
``doc/design_review.rst``): with the func views in the place of the test
views, shift timing at the chip finds no check at ``scan_in[0]``.

The table of test-mode timing at the scan ports in ``doc/integration.rst``
(``doc/test_mode_timing.inc``) was written by ``make test-mode-table
TEST_MODE_TABLE_RUN=read-views-5`` in the same clone after the run.

The partition's views against the flat partitions (run hierarchy-timing-3)
-----------------------------------------------------------------------------

``make hierarchy-timing`` ran in the same clone after the release. It fails,
and is a listed miss, with its two pins in ``signoff/pending``
(hierarchy-timing-1, in the clone of 89dda00 after pulling b5782f8, and
hierarchy-timing-2 at d4beea1 gave the same):

.. code-block:: text

   func    slow 2434 checks at 1240 pins, 2 differ; the views' optimism at most +0.1666 ns (u_partition_3/tx_delay_out_data[12] setup), their pessimism at most 0.0893 (u_partition_2/echo_data[119] setup)
           DIFFERS u_partition_1/cfg_rdata[3] hold: hierarchical 3.3209, flat 3.2190, optimism +0.1019
           DIFFERS u_partition_3/tx_delay_out_data[12] setup: hierarchical 3.9971, flat 4.1638, optimism +0.1666
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 6.168062, flat 6.162175, difference +0.0059
           not judged, bounded by an exception: u_partition_0/rst_n hold: hierarchical 1.374537, flat 1.379327, difference -0.0048
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 6.219587, flat 6.213791, difference +0.0058
           not judged, bounded by an exception: u_partition_1/rst_n hold: hierarchical 1.376607, flat 1.381386, difference -0.0048
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 5.813164, flat 5.808287, difference +0.0049
           not judged, bounded by an exception: u_partition_2/rst_n hold: hierarchical 1.726426, flat 1.730361, difference -0.0039
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 6.472986, flat 6.468114, difference +0.0049
           not judged, bounded by an exception: u_partition_3/rst_n hold: hierarchical 1.139838, flat 1.143902, difference -0.0041
           worst setup, hold (record only): sign-off 2.1746, 0.3233; hierarchical 2.0574, 0.3264; flat 0.5455, 0.3264
   func    fast 2434 checks at 1240 pins, 0 differ; the views' optimism at most +0.0668 ns (u_partition_2/echo_data[119] hold), their pessimism at most 0.0733 (u_partition_2/echo_data[119] setup)
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 8.288401, flat 8.285454, difference +0.0029
           not judged, bounded by an exception: u_partition_0/rst_n hold: hierarchical 0.527593, flat 0.530073, difference -0.0025
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 8.324405, flat 8.321396, difference +0.0030
           not judged, bounded by an exception: u_partition_1/rst_n hold: hierarchical 0.510934, flat 0.513331, difference -0.0024
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 8.201683, flat 8.199273, difference +0.0024
           not judged, bounded by an exception: u_partition_2/rst_n hold: hierarchical 0.614484, flat 0.616362, difference -0.0019
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 8.412653, flat 8.410581, difference +0.0021
           not judged, bounded by an exception: u_partition_3/rst_n hold: hierarchical 0.427663, flat 0.429363, difference -0.0017
           worst setup, hold (record only): sign-off 3.8257, 0.0947; hierarchical 3.8483, 0.1022; flat 3.8483, 0.1022
   shift   slow 2434 checks at 1240 pins, 2 differ; the views' optimism at most +0.1666 ns (u_partition_3/tx_delay_out_data[12] setup), their pessimism at most 0.0893 (u_partition_2/echo_data[119] setup)
           DIFFERS u_partition_1/cfg_rdata[3] hold: hierarchical 19.1259, flat 19.0239, optimism +0.1020
           DIFFERS u_partition_3/tx_delay_out_data[12] setup: hierarchical 35.7067, flat 35.8733, optimism +0.1666
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 14.246859, flat 13.250721, difference +0.9961
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 12.297121, flat 11.299861, difference +0.9973
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 15.217377, flat 14.220048, difference +0.9973
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 12.509014, flat 11.515821, difference +0.9932
           worst setup, hold (record only): sign-off 2.8365, 0.3233; hierarchical 2.9336, 0.3263; flat 2.9276, 0.3263
   shift   fast 2434 checks at 1240 pins, 0 differ; the views' optimism at most +0.0668 ns (u_partition_2/echo_data[119] hold), their pessimism at most 0.0733 (u_partition_2/echo_data[119] setup)
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 17.728957, flat 17.324984, difference +0.4040
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 16.985197, flat 16.581658, difference +0.4035
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 18.106715, flat 17.702592, difference +0.4041
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 17.053688, flat 16.651035, difference +0.4027
           worst setup, hold (record only): sign-off 5.2710, 0.0864; hierarchical 5.3659, 0.1010; flat 5.3625, 0.1010
   capture slow 2434 checks at 1240 pins, 2 differ; the views' optimism at most +0.1666 ns (u_partition_3/tx_delay_out_data[12] setup), their pessimism at most 0.0893 (u_partition_2/echo_data[119] setup)
           DIFFERS u_partition_1/cfg_rdata[3] hold: hierarchical 3.5887, flat 3.4868, optimism +0.1019
           DIFFERS u_partition_3/tx_delay_out_data[12] setup: hierarchical 4.2506, flat 4.4172, optimism +0.1666
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 14.246859, flat 13.250721, difference +0.9961
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 12.297121, flat 11.299861, difference +0.9973
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 15.217377, flat 14.220048, difference +0.9973
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 12.509014, flat 11.515821, difference +0.9932
           worst setup, hold (record only): sign-off 9.1929, 0.3233; hierarchical 9.1319, 0.3264; flat 9.1319, 0.3264
   capture fast 2434 checks at 1240 pins, 0 differ; the views' optimism at most +0.0668 ns (u_partition_2/echo_data[119] hold), their pessimism at most 0.0733 (u_partition_2/echo_data[119] setup)
           not judged, bounded by an exception: u_partition_0/rst_n setup: hierarchical 17.728957, flat 17.324984, difference +0.4040
           not judged, bounded by an exception: u_partition_1/rst_n setup: hierarchical 16.985197, flat 16.581658, difference +0.4035
           not judged, bounded by an exception: u_partition_2/rst_n setup: hierarchical 18.106715, flat 17.702592, difference +0.4041
           not judged, bounded by an exception: u_partition_3/rst_n setup: hierarchical 17.053688, flat 16.651035, difference +0.4027
           worst setup, hold (record only): sign-off 15.3727, 0.0864; hierarchical 15.4288, 0.1010; flat 15.4253, 0.1010
   FAIL: the hierarchical timing differs from the flat timing at a partition pin

For an output pin the figures are arrivals at the first load outside the
partition, so a higher latest arrival in the flat session is the view's
optimism. Both pins drive a long wire of the top from an ``sg13g2_buf_1``
inside the partition. The view's clock-to-output tables of both pins have
load points at 23.4, 180 and 300 fF above a first point of a few
femtofarads, and ``u_partition_3/tx_delay_out_data[12]`` carries 119 fF and
``u_partition_1/cfg_rdata[3]`` 62 fF (boundary-load-1), both between 23.4
and 180 fF. A capture-mode view of the partition at
the slow corner, written by hand (partition-capture-view-1), gives the same
arc at that pin (2.687 ns), so views of each mode would not close the gap,
and none is given. The paths through the two pins keep at least 4.13 ns
(setup) and 1.42 ns (hold) of slack in the flat design (path-slack-1, read
by hand). In shift and capture the worst slacks through the views and flat
agree within 6 ps with the same parasitics, and sign-off, with its own
extraction, is below both but for capture setup at the slow corner, where it
reads 0.061 ns above them on a path from ``core_rst_n`` to a reset pin of
the top, which no partition is on.

``make hierarchy-timing-bad`` made every slow table of the partition's views
10% faster and failed at pins of ``u_partition_0``, as it must.

Not run or not checked
----------------------

Density rules and the kit's extra DRC rules were not run, as at release 1.1
(sign-off leaves them out above 10,000 cells). The stricter antenna deck was
not run again, since no layout changed (antenna-strict-2 at 412a52c). The
reset ports and ``rst_n`` are reported and not judged by the view checks,
and the timing of the views is compared at the slow and fast corners only;
the typical views were read by sign-off's ``rebuilt`` check but not timed
against the flat design.
