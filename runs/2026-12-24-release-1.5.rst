Release 1.5: boundary-driver ECO of the partition for the top's measured loads
==============================================================================

Release 1.4 (8e5b89e) signed both levels off, but the project's
``make hierarchy-timing`` still found the partition's slow view optimistic
at two pins, beyond its 0.1 ns (run hierarchy-timing-4, on release 1.4):

.. code-block:: text

   hierarchy-timing-4 (release 1.4), func slow; shift and capture alike
   DIFFERS u_partition_1/cfg_rdata[3] hold: hierarchical 3.3209, flat 3.2190, optimism +0.1019
   DIFFERS u_partition_3/tx_delay_out_data[12] setup: hierarchical 3.9971, flat 4.1638, optimism +0.1666

Every output of the partition was closed and characterized at 20 fF, and
driven by an ``sg13g2_buf_1``. The top's routed wires load the two pins
with 119 fF and 62 fF.

Measure
-------

``make boundary-table`` (``scripts/boundary_loads.tcl``,
``scripts/boundary_table.py``) times the routed top, ``eco_supply.v`` with
its slow-corner parasitics and the partition's slow view, in func, shift
and capture, and writes the generated table
``constraints/budget/tfm_partition_boundary_table.txt`` (run
boundary-table-1, committed at a9569d0; ``make boundary-check`` measured
it again in the release run and found it equal). Each figure is the worst
of the four instances and three modes.

- Outputs, the top's wire and sink pins: 12.6 to 172.9 fF, median 84.6 fF.
  Of the 84 outputs, 1 is at or under 20 fF, 10 under 40 fF, 37 under
  80 fF, 67 under 120 fF, 80 under 160 fF and all 84 under 180 fF.
- Inputs: transitions from 0.007 ns (``scan_en``) to 1.174 ns
  (``scan_in``), median 0.807 ns. Drivers in the top include
  ``sg13g2_buf_1`` and flip-flop outputs of drive 1 (``echo_data``,
  ``cfg_wdata``, ``scan_in``), and ``sg13g2_buf_2``.

Budget
------

``make boundary-budget`` writes ``constraints/budget/tfm_partition_boundary.sdc``
(generated) from the table: each output group's worst load plus 25% for a
derivative's wiring, rounded up to 10 fF, and each input group's driving
cell, ``sg13g2_buf_4`` unless the top drives it with a weaker cell.

.. code-block:: text

   group               worst (fF)  budget (fF)
   bist_fail                96.70        130
   cfg_rdata               139.45        180
   cfg_rvalid               65.82         90
   ctrl_solve_busy          91.14        120
   ctrl_solve_issued        98.30        130
   ctrl_sum_busy            81.96        110
   ctrl_sum_released        70.97         90
   partial_sum             163.55        210
   partial_valid            21.74         30
   scan_out                118.95        150
   tx_delay_out_data       172.89        220
   tx_delay_out_valid       64.22         90

   driving cell sg13g2_buf_1: bist_clear bist_enable cfg_addr cfg_valid cfg_wdata cfg_write ctrl_element
                              ctrl_op echo_data echo_valid rst_n scan_en scan_in test_mode
   driving cell sg13g2_buf_2: bist_addr bist_background bist_read ctrl_valid tx_delay_in_data
                              tx_delay_in_valid
   driving cell sg13g2_buf_4: clk (the top drives it with sg13g2_inv_16)

Every mode of the partition's sign-off reads the budget after its own
constraints, and ``signoff/tfm_partition.toml`` carries the same loads and
drivers as ``[[timing.port]]`` entries. The layout stages up to ``final``
keep the 20 fF that they were closed against, so ``make`` rebuilds release
1.4's final database: in the release clone its ``final.def`` has the sha256
of release 1.4's (0ceae495...71d0). The locked limits are unchanged.

A first partial sign-off (eco-signoff-1) failed ``sdc`` on the drivers:
the group entries stood after the ``"*"`` entry, and the first entry that
names a port binds each key, so ``"*"`` (``sg13g2_buf_4``) bound every
input. The group entries now stand before ``"*"``; ``sdc`` then passed 29
of 29.

Rule and ECO
------------

The rule (``doc/floorplan.rst``, Boundary budget and ECO): every output
port is driven by one ``sg13g2_buf_8``, which drives the port alone and
whose output pin lies within 200 um of the port's pin. In the kit's slow
table this cell's delay departs from a straight line by at most 17 ps up
to 312 fF, for input transitions up to 0.33 ns. No output met the rule, so
the ``eco`` stage (``flow/partition/eco.tcl``, run eco-1) added 84 buffers:

* fill cells removed, every placed cell locked, each buffer inserted at the
  core's edge in front of its port, the old driver left to drive it alone;
* legalized with every other cell locked. The rows along the south edge
  are full, so the buffers moved into the nearest rows with free sites,
  which the picture ``runs/tfm_partition_eco_ports.png`` shows (``make
  build/tfm_partition/eco_ports.png``, the 84 buffers highlighted). They
  stand 53.8 to 172.5 um from their port pins, median 93.9 um
  (``build/tfm_partition/eco_changes.txt``). A first reach of 30 um failed
  the stage for every port, which set the rule at 200 um;
* only the new nets and the port nets routed again: the router ended with
  0 violations and the antenna check with 0;
* rows filled again, supplies joined, parasitics extracted as in the
  final stage.

The stage's own timing under the budget, before and after the edits:
setup +0.472 ns (``scan_out[4]``, driven by a ``sg13g2_buf_1`` into
150 fF) and +0.543 ns; hold +0.125 ns and +0.126 ns.

Sign-off of the ECO
-------------------

Release run release-10, at a32d519: SIGNOFF PASS tfm_partition, 32 passed.

* ``frozen`` against release 1.4's final database passed every item:
  ports, netlist, logic, placement, base_layers, clock_tree, pins,
  pin_order, outline, and the layers TopVia1, TopVia2 and TopMetal2. The
  ``except`` names the buffers and their nets (``eco_port*``), the refilled
  rows (``FILLER_*``) and the 12 output groups, whose nets each have a new
  driver; its ``listed`` item finds no name that matches no change.
  Figures: 84 cells added, 0 removed, 0 resized, 0 moved, 183 nets routed
  again.
* ``equiv`` (6 of 6), ``rtl`` and ``gatesim`` (20 of 20) ran on the ECO's
  netlist; drc ran 590 rules with no marker; lvs compared 45,540 instances,
  22,493 nets and 312 ports.
* ``rebuilt`` holds the renewed ``views/tfm_partition/*.lef`` and
  ``*.lib`` to the hand-off. ``make abstract-check`` finds the abstract's
  size, 312 pins and 12 obstruction statements equal to release 1.4's; only
  the antenna figures of 85 pins changed (the 84 outputs and one net routed
  again beside them). The top's sign-off ran its ``antenna`` check with the
  new abstract and passed.

Top
---

The top's layout is release 1.4's: its ``eco_supply.def`` and ``fill.def``
and its fill plan have release 1.4's sha256, and its ``frozen`` check passed
every item (top-release-10: SIGNOFF PASS tfm_top, 34 passed). Its GDS
changes only by the partitions merged in. It is timed, handed off and
signed off with the partition's views after the ECO, while its layout
stages keep the views that they were built against.

The density rules run at the top over the whole die, with the ECO'd and
filled partitions in it: Activ 36.98%, Metal1 to Metal5 44.02%, 39.42%,
39.01%, 46.65%, 47.93%, TopMetal1 38.64%, TopMetal2 46.32%, and no marker.

Timing before and after
-----------------------

Sign-off, partition (release-9 and release-10), worst of each kind in ns:

.. code-block:: text

   item                        mode     corner   1.4       1.5
   setup                       func     slow     +0.664    +0.664
   recovery                    func     slow     +0.778    +0.486   rst_n now driven by sg13g2_buf_1
   output_setup                func     slow     +1.208    +0.952   scan_out[4] at 150 fF
   hold                        func     fast     +0.124    +0.124
   output_hold                 func     fast     +0.182    +0.271   partial_valid
   removal                     func     fast     +0.174    +0.267
   setup                       shift    slow     +10.637   +10.483
   recovery                    shift    slow     +10.378   +10.086
   hold                        shift    fast     +0.124    +0.124
   setup, hold                 capture           as shift

Sign-off, top (top-release-9 and top-release-10): 54 of 66 slack items are
unchanged, every hold item among them. The 12 that change are setup items,
by 0.083 ns at most (``output_setup`` from ``u_partition_2/scan_out[5]`` to
``scan_out[25]``: +2.799 to +2.740 ns in func at slow, +21.425 to +21.342
ns in shift). Worst setup +2.175
ns and hold +0.086 ns, as before.

Flat and through the views, over all paths and out of the partitions'
outputs (``make boundary-timing``, runs boundary-timing-2 before and
boundary-timing-1 after; the after run is also in project-checks-7):

.. code-block:: text

                          all paths            out of the partitions' outputs
                          setup      hold      setup         hold
   session                before/after         before/after  before/after
   flat func slow         0.5455     0.3264    2.6828/2.6043  0.8460/0.9326
   flat func fast         3.8483     0.1022    5.9891/5.9470  0.2816/0.3235
   flat shift slow        2.9276/2.9269 0.3263 3.3162/3.2932  3.4881/3.4315
   flat shift fast        5.3625/5.3546 0.1010 5.5203/5.5021  1.3050/1.3033
   flat capture slow      9.1319     0.3264    23.7302/23.6517 0.7830/0.8696
   flat capture fast      15.4253/15.4248 0.1010 27.0587/27.0165 0.2551/0.2970
   views func slow        2.0574     0.3264    2.6787/2.5974  0.9394/1.0399
   views func fast        3.8483     0.1022    5.9866/5.9435  0.2872/0.3438
   views shift slow       2.9336/2.9330 0.3263 3.3102/3.2843  3.4933/3.4356
   views shift fast       5.3659/5.3580 0.1010 5.5165/5.4985  1.3078/1.3053
   views capture slow     9.1319     0.3264    23.7262/23.6448 0.8764/0.9769
   views capture fast     15.4288/15.4283 0.1010 27.0561/27.0130 0.2726/0.3292

Worst hold at the fast corner, at the top (views) and flat, every mode:
+0.101 ns before and after over all paths; out of the partitions' outputs it
rises, from +0.255 to +0.297 ns at least (flat capture). The new buffer and
its wire add delay behind every output, which the faster edge into a heavy
load does not undo at the fast corner. No slack fell below zero, so nothing
needed a fix. Setup out of the partitions' outputs falls by 0.081 ns at
most (views capture slow).

``make flat-timing`` (project-checks-7): func slow setup +0.546 ns, hold
+0.059 ns (func and capture fast), as in project-checks-6; shift fast setup
+5.355 ns (was +5.362), capture fast setup +15.440 ns (was +15.425).

``make fill-timing`` (project-checks-7): flat chip with the fill grounded
+0.426 ns setup and +0.117 ns hold, as at 1.4.

Views against the flat partitions
---------------------------------

``make hierarchy-timing`` passes on every pin, in every mode at both
corners (hierarchy-timing-5, and in project-checks-7):

.. code-block:: text

   project-checks-7
   func    slow 2434 checks at 1240 pins, 0 differ; the views' optimism at most +0.0862 ns (u_partition_2/echo_data[119] hold), their pessimism at most 0.0888 (u_partition_2/echo_data[119] setup)
   func    fast 2434 checks at 1240 pins, 0 differ; the views' optimism at most +0.0664 ns (u_partition_2/echo_data[119] hold), their pessimism at most 0.0730 (u_partition_2/echo_data[119] setup)
   (shift and capture give the same figures)

The two pins: ``tx_delay_out_data[12]`` now differs by 0.0097 ns (setup)
and ``cfg_rdata[3]`` by 0.0054 ns (hold) at the slow corner. The largest
difference at any output is 0.055 ns, at ``u_partition_3/tx_delay_out_data[3]``
at the fast corner (0.013 ns before). The two pending rows of the check are
removed; its ``*/rst_n`` row stays.

The partition's views changed: its slow output arcs are faster into heavy
loads and slower into light ones (largest table difference 0.462 ns, at
``cfg_rdata[14]``), with new load points for 129 tables at slow. Through
them, the top's views changed too, most at ``scan_out[12]``, whose
clock-to-output is 0.567 ns faster at slow, 0.305 ns at typ and 0.158 ns at
fast (``scripts/compare_views.py`` against 8e5b89e, by hand). The chip must
time the top again with them.

Drop
----

.. code-block:: text

                           1.4 (release-9, top-release-9)    1.5 (release-10, top-release-10)
   partition, solve        25.93 mW, 0.0702% / 0.0705%       25.94 mW, 0.0702% / 0.0705%
   top, solve              114.17 mW, 0.2642% / 0.2310%      114.21 mW, 0.2642% / 0.2311%
   partition, scan shift   9.97 mW, 0.0259% / 0.0216%        10.10 mW, 0.0259% / 0.0216%   (scan-ir-9)
   top, scan shift         110.85 mW, 0.2316% / 0.1998%      110.89 mW, 0.2316% / 0.1998%  (top-scan-ir-10)
   chip, (partition + top) x 1.25, solve        VDD 0.418%, VSS 0.377%
   chip, (partition + top) x 1.25, scan shift   VDD 0.322%, VSS 0.277%

Release
-------

``make release`` from a clean clone of a32d519, in an empty build folder
with an empty HOME, exited 0 in 53 minutes; ``make handoff`` followed.
Every project check passed and every damaged input failed, among them the
new ``hierarchy-timing-bad``, ``boundary-check-bad``,
``boundary-timing-bad`` and ``abstract-check-bad`` (project-checks-7).
``make read-views``: 437 ports within 0.0159 ns; the partition's views
within 0.003 ns of its layout and 0.024 ns of sign-off, the top's within
0.004 ns and 0.040 ns (read-views-8).

.. code-block:: text

   tfm_partition.gds  4a82c77add3dce5f67551997aa7871fd838f2cd386b9352fcbd6c4f3dfa11695  (1.4: c9f761d6...a0ec)
   tfm_top.gds        7114215535b9a2606ac56bca303d143eed42b47c5ac3b11a1f3c225290ee14ce  (1.4: 65f90585...8487)

The picture ``runs/tfm_partition_eco_ports.png`` was made after the release
run, at 3d7f945, by ``make build/tfm_partition/eco_ports.png`` on an ECO
database whose sha256 equals release-10's (0eb5fa71...081f for
``eco.def``); its make target was added after a32d519 and changes no
product of the flow.

Each manifest names, for every file, the release 1.4 file that it replaces
(``replaces_release``) or equals (``unchanged_since``): all 13 of the
partition's files are replaced; of the top's 28, the GDS and the nine
Liberty views are replaced, and the abstract, netlists, SPEF and every
constraint file equal release 1.4's. The partition's manifest names no
recorded run, since no row of the run table had its slacks when the
hand-off was written.

After the release
-----------------

On the layouts of the release, whose GDS the build at 3d7f945 reproduced
byte for byte:

* the kit's extra rules in sign-off without the release bars (``signoff
  run --only drc``) on the filled partition: 862 rules, no marker (run
  extra-part-1);
* ``make extra-rules-deep`` on the filled top: 272 rules of the extra deck
  in deep mode, no marker, 58 minutes (run extra-deep-3). Sign-off's own
  flat run of the extra deck on the top was not tried again; it did not fit
  in memory at release 1.3.
* CI (``.ci/run`` in a clean clone with an empty HOME) passed at 3d7f945
  and a5f918d (runs ci-24 and ci-25).

Before the release run, the partition's sign-off at the release bars ran by
hand on the working build (eco-release-partition-1: SIGNOFF PASS, 32
passed), and ``make project-checks``, ``read-views``, ``read-views-bad`` and
``compare-views`` passed there (pre-release-checks-1). The release was
started on those results.

Review
------

Read after the runs: ``flow/partition/eco.tcl``, ``flow/partition.mk``,
``flow/boundary.mk``, ``scripts/boundary_loads.tcl``,
``scripts/boundary_table.py``, ``scripts/boundary_timing.tcl`` (since removed),
``scripts/compare_abstract.py``, the changes to ``flow/top.mk``,
``flow/handoff.mk``, ``flow/handoff.py``, ``flow/checks.mk`` and both
sign-off configurations, and the changed docs.

Left as they are, and listed:

* The rule's 200 um reach is what legalization with every other cell
  locked gave, not "at the port": the rows in front of the ports are full.
  The wire from the old driver to the new buffer makes each output slower
  into light loads (``output_setup`` of the top through
  ``u_partition_2/scan_out[5]``, up to 0.083 ns).
* The budget's driving cell for inputs models the top's weakest cell, not
  its wire: the top's transitions reach 1.17 ns, which the partition's own
  sign-off does not see; the views' tables cover them up to 2.5 ns, and
  ``make hierarchy-timing`` holds the inputs within 0.09 ns.
* ``boundary-timing``'s before state times the final stage's netlist with
  the views of the final stage; it runs only by hand.

Second review
-------------

Read again: ``git diff fab2833`` of ``flow/partition/eco.tcl``,
``flow/partition/final.tcl``, ``flow/top/final.tcl``,
``flow/top/eco_supply.tcl``, ``flow/partition.mk``, ``flow/boundary.mk``,
``flow/checks.mk``, ``flow/top.mk``, ``flow/handoff.mk``,
``flow/handoff.py``, ``flow/handoff.tcl``, ``flow/fill_timing.mk``,
``scripts/boundary_loads.tcl``, ``scripts/boundary_timing.tcl``,
``scripts/boundary_table.py``, ``scripts/compare_abstract.py``,
``scripts/partition_pins.tcl``, ``scripts/compare_partition_pins.py``,
``scripts/compare_views.py``, ``scripts/fill_parasitics.tcl`` and both
sign-off configurations.

Mended (run review-2; every product and figure as in the release):

* Work done twice: ``make boundary-timing`` ran 12 timing sessions of its
  own, the same sessions, constraints and parasitics as ``make
  hierarchy-timing``. The hierarchy sessions now also write the worst slack
  out of the partitions' outputs, and ``make boundary-timing`` reads them;
  ``scripts/boundary_timing.tcl`` is gone. ``BOUNDARY_STATE=before`` runs
  the same sessions on the final stage.
* Written again: the hierarchical session's loading stood in
  ``scripts/partition_pins.tcl``, ``scripts/boundary_loads.tcl`` and
  ``scripts/boundary_timing.tcl``; it is now
  ``scripts/hierarchical_design.tcl``, beside ``scripts/flat_design.tcl``.
  ``make boundary-check`` took the SRAM libraries by hand where
  ``check_libs`` had them. ``scripts/compare_abstract.py`` read the earlier
  abstract with its own ``git show``, where ``scripts/compare_views.py``
  already had one.
* More complicated than needed: ``boundary_table.py`` chose the input
  drivers through a logarithm and wrote the driver block with three
  passes; both are plain now, and the budget it writes is byte for byte
  the committed one. The partition's three GDS streams (final, ECO, metal
  fill) share one make function instead of three copies of the command.
* The ECO stage's SPEF scaling now fails if the extraction's unit line is
  missing, as ``scripts/fill_parasitics.tcl`` already did.

Left as it is: the ECO stage keeps its own copy of the final stage's
extraction and scaling lines, as the top's supply ECO does, because moving
them into a shared file would change the final stages' scripts and sums and
rebuild release 1.4's layouts.

