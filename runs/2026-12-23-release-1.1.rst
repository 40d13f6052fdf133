Release 1.1: supply entry ECO of the top
========================================

Release 1.0 (d120707) was signed off, but its top could not be connected as
delivered. Each ``VSS`` tap sat on the inner TopMetal2 ring, 17.24 um inside
the north or south edge and behind the ``VDD`` ring on the same layer, each
``VDD`` tap 2.24 um inside, and the abstract blocked TopMetal2 over the
whole die, so a chip's TopMetal2 wire met blockage before any tap. The
supply was twelve pins that the block shorts inside.

Release 1.1 fixes this by a metal-only ECO of release 1.0's routed top, a
stage of its own after the final stage (``flow/top/eco_supply.tcl``):

* every tap runs on TopMetal2 from its edge to the inner edge of its net's
  ring, 10 um wide;
* the ``VDD`` ring opens for 20 um around each ``VSS`` tap, 5 um clear of it
  on each side, and a TopMetal1 bridge of the ring's width carries ``VDD``
  under the opening, with a TopVia2 array of 6 by 5 cuts at each end;
* the six taps of a net are the ports of one pin, ``VDD`` or ``VSS``;
* the top's abstract leaves TopMetal2 free at each tap, 2 um on each side,
  from the edge to the tap's inner end.

The current through the ring at a ``VSS`` tap was read from release 1.0's
drop analysis (``ir/VDD.current.csv`` of top-signoff-8): at most 6.7 mA in
any ring segment on TopMetal2, against 300 mA for 30 cuts and 150 mA for
the 10 um bridge. No TopMetal1 signal wire comes within the layer's spacing
of a bridge, so every array kept its 30 cuts and no signal net was touched.
The four scan clock wires that reach the south edge on TopMetal1 near the
middle taps (``scan_clk_top``, ``scan_clk_p0``, ``scan_clk_p1`` and
``scan_clk_p3``) pass at least 6.4 um west of the nearest bridge.

Change notice
-------------

The full notice, with both releases' pin shapes, is in
``doc/integration.rst`` (Change notice, release 1.1). In short:

* Layers changed: TopMetal1, TopVia2 and TopMetal2 only.
* Pins: ``VDD_tap_0`` to ``VDD_tap_5`` become pin ``VDD`` and ``VSS_tap_0``
  to ``VSS_tap_5`` pin ``VSS``, six TopMetal2 ports each, 10 um wide at
  unchanged x. The ``VDD`` taps now span y 0 to 12.24 um (south) and
  2,391.84 to 2,404.08 um (north), the ``VSS`` taps y 0 to 27.24 um and
  2,376.84 to 2,404.08 um.
* Views changed: the top's GDS, LEF, Liberty (supply pins only, timing
  within 0.05 ps), SPEF (15 nets, at most 0.07% of capacitance) and
  netlist with supply pins.
* Views unchanged: the partition's views, the top's netlist without supply
  pins and the SDC of the three modes, byte for byte, and the top's timing
  arcs.
* Frozen check: 0 cells added, 0 removed, 0 resized, 0 moved; 2 nets
  rerouted, both supply nets; no signal net rerouted.

Start of the ECO
----------------

The ECO reads the top's final database, which ``make`` still builds from the
RTL as before. The top's GDS that the clean build of d120707 streamed (runs
release-2 and top-release-2) and the one that the clean build of release
1.1 streamed from its own final database have the same sha256::

   6b7825e245cf78be5fc33e023f575ec4be9ce00559e5d72ca05c7ee16d603c85  d120707, build/tfm_top/final.gds
   6b7825e245cf78be5fc33e023f575ec4be9ce00559e5d72ca05c7ee16d603c85  412a52c, build/tfm_top/final.gds
   bb1f8bcd9cb4c07d2581121d7b7e80070fd2f258530d4a693bac5b96ae70a5d4  412a52c, build/tfm_top/eco_supply.gds (handed off)

The ECO's own stage is therefore the only difference between the two
releases. Its report (``build/tfm_top/eco_supply_report.txt``):

.. code-block:: text

   VSS_tap_4 south x 1743.04: VDD ring opened from 1733.04 to 1753.04, TopMetal1 bridge (1721.04 2.24) (1765.04 12.24), 60 TopVia2 cuts
   VSS_tap_4 VSS tap (1738.04 0.00) (1748.04 27.24)
   VDD_tap_4 VDD tap (1702.85 0.00) (1712.85 12.24)
   6 VDD ring openings, 360 TopVia2 cuts in their bridges; no signal net rerouted

Sign-off settings met on the way
--------------------------------

Partial sign-off runs on the working build (``--only``, runs frozen-try-1,
frozen-try-2 and eco-drc-1) settled two settings of the ``[frozen]`` table
and showed the ECO's GDS clean in DRC and LVS before the whole runs:

* With ``start`` set to the final ``.odb``, the check stopped: sign-off's
  OpenROAD reads an older database schema than the router writes
  (``incompatible database schema revision 0.139 > 0.129``). The start is
  the final DEF, which holds the same layout.
* ``layers`` names the layers held unchanged. Listing only the three that the
  ECO draws on failed on the ECO's own shapes. The table now lists every
  metal and cut layer, with the two supply nets under ``except``, so that it
  proves that no signal wire changed on any layer, and that on TopMetal1,
  TopVia2 and TopMetal2 only ``VDD`` and ``VSS`` did.

The first whole run of the top on the ECO's layout (top-signoff-9, working
build at 24bbe10) passed all 34 checks, with every timing figure and the
record check equal to release 1.0's.

Release (runs release-3, top-release-3)
---------------------------------------

``make release`` from a clean clone of 412a52c, in an empty build folder
and with an empty ``HOME``, rebuilt both levels from the RTL, applied the
ECO and ran sign-off with ``--release`` at both levels, the scan-shift drop,
the project checks with their damaged inputs, the hand-off, the reading of
the views and their comparison with release 1.0. It took 27.6 minutes and
ended with exit status 0. ``make handoff`` then wrote both manifests against
the release reports (``same_gds`` true at both levels).

.. code-block:: text

   SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tfm_top: 34 passed
   frozen  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
   frozen  23 of 23 items: ports, netlist, logic, placement, base_layers, clock_tree, pins,
           pin_order, outline and 13 layers with 0 changes; the except list allows VDD and VSS
           on TopMetal1 (1 net), TopVia2 (1) and TopMetal2 (2)
   ir      drop/VDD 0.26417 %, 3.17 mV; drop/VSS 0.231 %, 2.77 mV (at most 0.8)
   PASS supply_joins     184 partition supply pins, 0 ends without a top strap
   PASS supply_pins      12 taps on TopMetal2, each reaching its edge
   PASS supply_taps      12 taps in build/tfm_top/eco_supply_taps.txt, 12 sources in signoff/tfm_top.toml
   supply reach: PASS (12 of 12 taps meet their own pin at the edge)
   the supply reach check failed the setback abstract, as it must
   the supply reach check failed the release-1.0 abstract, as it must

The two nets that the frozen check counts as rerouted are ``VDD`` and
``VSS``. The project checks of the same run are recorded as
project-checks-1. Every other figure equals release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-release-2, d120707)
     - Release 1.1 (top-release-3, 412a52c)
   * - Setup slack, func, slow
     - +2.175 ns
     - +2.175 ns
   * - Hold slack, worst mode, fast
     - +0.086 ns
     - +0.086 ns
   * - Flat timing, setup and hold
     - +0.546 ns, +0.059 ns
     - +0.546 ns, +0.059 ns
   * - Insertion delay, flops and SRAMs
     - 2.476 ns, 2.316 ns
     - 2.476 ns, 2.316 ns
   * - Wire length, signal nets
     - 1,643,224 um
     - 1,643,224 um
   * - Power, delay-solve phase
     - 114.17 mW
     - 114.17 mW
   * - Drop, delay-solve phase, ``VDD`` and ``VSS``
     - 0.239%, 0.211%
     - 0.264%, 0.231%
   * - Drop, scan shift, ``VDD`` and ``VSS``
     - 0.207%, 0.180% (top-scan-ir-3)
     - 0.232%, 0.200% (top-scan-ir-4)
   * - Chip drop, (partition + top) x 1.25, delay-solve, ``VDD`` and ``VSS``
     - 0.386%, 0.352%
     - 0.418%, 0.377%
   * - Chip drop, (partition + top) x 1.25, scan shift, ``VDD`` and ``VSS``
     - 0.291%, 0.252%
     - 0.322%, 0.277%
   * - Views against layout, against sign-off
     - 3.6 ps, 21 ps
     - 3.6 ps, 21 ps

The drop rises by 0.3 mV on ``VDD`` and 0.24 mV on ``VSS``: the taps are fed
where they leave the die instead of on the ring, and ``VDD`` passes under
each ``VSS`` tap through the bridge. The partition's scan-shift drop is that
of scan-ir-3 (0.0259% and 0.0216%), equal to scan-ir-2. The record check
passed against the figures of runs/signoff.csv, which were not renewed.

``make compare-views`` against the views of d120707 (run compare-views-1): the abstract lost the
twelve tap pins and gained ``VDD`` and ``VSS``, no signal pin changed
shape, and each timing view has the same 1,767 tables, every value within
0.05 ps (largest at ``scan_out[7]``, fast corner). Two fast-corner tables
are sampled at one index point fewer. The SPEF of 15 nets near the bridges
gained up to 0.07% of their capacitance (``scan_clk_p1``, 14 aF). The
netlist without supply pins and the three SDC files are byte for byte those
of release 1.0.

Repeat at 1d95228 (runs release-4, top-release-4)
-------------------------------------------------

A review of the change then mended the view comparison (it now reads the
timing views with the project's Liberty parser, reads every pin shape, and
fails its make target when the script fails, which ``tee`` had hidden) and
made the ECO stage from the top's stage template, with every stage sum
unchanged. ``make release`` and ``make handoff`` were repeated from a clean
clone of 1d95228 with an empty build folder and an empty ``HOME`` (36
minutes). The partition's GDS, the top's final GDS and the ECO's GDS have
the same sha256 as at 412a52c, and every sign-off figure, every item of the
drop and frozen checks, the scan-shift drops, the project checks, the view
reading and the view comparison are equal. Release 1.1 is 1d95228.

Not run or not checked
----------------------

Density rules and the kit's extra DRC rules were not run, as at release
1.0 (sign-off leaves them out above 10,000 cells). The kit's antenna deck,
made stricter so that a gate counts as protected only by a diode on its own
net, found no marker in 31 rule categories on the release's merged GDS
(run antenna-strict-2, 8 minutes). A manifest names the last matching row
of its checkout's run table. The manifests of the clean clone of 412a52c
name release-2 and top-release-2, because release-3 and top-release-3 were
added afterwards, and those of 1d95228 name release-3 and top-release-3,
the identical runs before release-4 and top-release-4.
