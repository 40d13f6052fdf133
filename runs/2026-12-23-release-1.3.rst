Release 1.3: fill and the kit's density rules
=============================================

.. note::

   The three items that this record calls faults of the sign-off command
   were not: the fault was running the kit's global density rules on the
   partition alone. Release 1.4 judges them on the merged chip, and both
   levels pass at the release bars (``runs/2026-12-23-release-1.4.rst``).

Release 1.2 (715a3c3) had no fill, and sign-off had never run the kit's
density rules, which run only where a configuration sets ``[decks] density
= true``. Run once on release 1.2's GDS with that setting (``signoff run
--only drc`` into a folder of its own), both levels broke most of them:

.. code-block:: text

   density-before-1, tfm_partition
     fail rule/AFil.g   Min. global Activ density 35%: 31.586
     fail rule/M2.j     Min. global Metal2 density 35%: 23.927
     fail rule/M5.j     Min. global Metal5 density 35%: 18.899
     fail rule/M5Fil.h  8 windows of 800 x 800 um under 25%, worst 14.908
     fail rule/TM1.c    Min. global TopMetal1 density 25%: 6.132
     fail rule/TM2.c    Min. global TopMetal2 density 25%: 0.000
   top-density-before-1, tfm_top
     fail rule/M2Fil.h  46 windows under 25%, worst 8.853
     fail rule/TM2.c    Min. global TopMetal2 density 25%: 21.008

Fill
----

Neither of the kit's means served: the router's density fill with the
platform's ``fill.json`` fills no device layer, runs to the outline and
would fill TopMetal2 in the partition, and the kit's filler works only
inside a seal ring. ``flow/common/fill.py`` lays tiles out from the kit's
layout rules on the routed layout of each level, in passes from the largest
tile down (``doc/floorplan.rst``, Fill). A first plan, on one fixed grid
with the metal tiles 1.0 um from the level's wires, added far too little
Metal2 to the partition to reach 35%. Tiles along each layer's routing
direction, in passes down to 1 um, 0.5 um from the wires, bring it to
35.62%.

The first design kept the fill in the GDS alone, with the fill stage's
database equal to the final one. Sign-off's frozen check refuses that
(``frozen.start is the final layout itself``, run ``fill-signoff-0``), and
with the fill in the database it counts the fill as a change of every
filled layer (run ``frozen-fill-1``). The fill stage now adds the metal
tiles to its database, the device tiles to its GDS alone, and the frozen
check keeps every item and every layer without fill; ``make fill-xor``
holds the wires of the filled layers.

The first full run (``fill-signoff-1``) found 102 pairs of metal tiles
closer than the 0.42 um of MFil.b, in the extra rules. Parts of the free
area a sliver apart each took a grid of its own origin. The plan now drops
one tile of each pair closer than its gap, which costs 202 of 236,931 metal
tiles in the partition and 110 of 555,009 in the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global density
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ (35 to 55%)
     - 31.59
     - 36.91
     - 29.59
     - 36.96
   * - GatPoly (at least 15%)
     - 18.57
     - 18.65
     - 19.26
     - 19.37
   * - Metal1 (35 to 60%)
     - 31.50
     - 41.52
     - 27.71
     - 44.04
   * - Metal2
     - 23.93
     - 35.62
     - 19.97
     - 39.45
   * - Metal3
     - 27.23
     - 37.82
     - 23.51
     - 39.04
   * - Metal4
     - 28.62
     - 45.01
     - 24.16
     - 46.66
   * - Metal5
     - 18.90
     - 48.94
     - 16.84
     - 47.96
   * - TopMetal1 (25 to 70%)
     - 6.13
     - 38.67
     - 7.47
     - 38.64
   * - TopMetal2 (25 to 70%)
     - 0.00
     - 0.00
     - 21.01
     - 46.32
   * - 800 um windows marked
     - 16
     - 0
     - 156
     - 0

The after figures are those of ``fill-signoff-2`` and ``top-fill-signoff-1``
and of the release runs below. At the south ``VSS`` tap at x = 546.58 um the
top's TopMetal2 fill stops short of the corridor:

.. image:: tfm_top_fill_tap.png

.. code-block:: text

   fill-signoff-2, tfm_partition
   PASS  frozen       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF OPEN tfm_partition (not signed off): 31 passed; open: drc

   top-fill-signoff-1, tfm_top (before the pending rows of the top)
   PASS  frozen       15 of 15 items passed
   ERROR lvs          11 of 12 items passed
           error inside/tfm_partition: nothing shows that this macro is clean
   FAIL  drc          3 of 4 items passed
           fail rule/metal1_pin_Offgrid: 14336 of '3.1 metal1_pin_Offgrid: ...'
   OPEN  levels       0 of 1 items passed
           fail tfm_partition: build/signoff/tfm_partition/report.json says OPEN

The partition can't meet TM2.c: it holds no TopMetal2, which its abstract
leaves to the top, and no fill goes on a layer that a block's abstract
leaves free for the level above. Sign-off
then takes the partition as not shown clean, so the top's run looks inside
the partitions: it can't compare them in LVS, and every one of its 14,336
off-grid markers lies on the Metal1 pin shapes of the kit's SRAMs inside
the partitions (1,024 in each 1024x64 and 512 in each 256x32 macro), which
the partition's own run takes as black boxes. The three items stand in
``signoff/pending`` as faults of the command, each with the partition's own
run or the top's density rules as stand-in. Every timing, drop and power
figure of both runs equals release 1.2's, since sign-off's extraction sees
no fill.

Timing with the fill, as a grounded net (``fill-timing-1``):

.. code-block:: text

                                          setup                           hold
   level      mode     corner  unfilled    filled    change    unfilled    filled    change
   partition  func     slow       0.546     0.426    -0.120       0.363     0.420    +0.057
   top        capture  slow       9.130     8.598    -0.532       0.326     0.343    +0.017
   chip       func     slow       0.546     0.426    -0.120       0.326     0.343    +0.017
   chip       func     fast       3.893     3.822    -0.071       0.059     0.122    +0.063
   chip       capture  slow       9.217     8.670    -0.547       0.315     0.343    +0.028
   chip       capture  fast      15.425    15.316    -0.109       0.059     0.117    +0.058
   PASS fill timing: no negative slack in 18 rows, without or with fill

The grounded fill adds 12.65% of wire capacitance to the partition and
16.05% to the top; the router's extraction of the filled databases adds
7.5% and 9.6% (``fill-extraction-1``). The views stay release 1.2's.

Release run
-----------

From a clean clone of fc99504, in an empty build folder with an empty HOME,
``make release`` rebuilt both levels to their filled GDS. The filled GDS
hashes equal those of the working build:

.. code-block:: text

   tfm_partition  fill.gds        c9f761d61cfcd07e231edd3f098a6de4a31de0562867c7c9d20131f3c0dfa0ec
   tfm_top        fill.gds        65f905851583e9ce2ff58ed7e0388544a6fd3efd5e4b0ac7861eb394a5c08487
   tfm_partition  final.gds       b7a3a4152c02b3722257c73c766b7f76f7249e14801631318e31e90c1349fba2 (release 1.2)
   tfm_top        eco_supply.gds  bb1f8bcd9cb4c07d2581121d7b7e80070fd2f258530d4a693bac5b96ae70a5d4 (release 1.2)

.. code-block:: text

   release-8, tfm_partition, --release
   FAIL  drc          3 of 4 items passed, 669 s
           fail rule/TM2.c: ... [open: tool: ...]
   SIGNOFF FAIL tfm_partition (not signed off): 31 passed; failed: drc

   top-release-8, tfm_top, --release
   PASS  frozen       15 of 15 items passed
   ERROR lvs          11 of 12 items passed   (inside/tfm_partition, open: tool)
   FAIL  drc          3 of 4 items passed     (metal1_pin_Offgrid 14336, open: tool)
   FAIL  levels       0 of 1 items passed     (the partition's run says FAIL)
   SIGNOFF FAIL tfm_top (not signed off): 31 passed; failed: drc, lvs, levels

The release bars allow no open item, so each open ``tool:`` row fails
there. Every other check of both levels passed, with every timing, drop
and power figure of release 1.2. The project checks and every damaged input
passed as they must (``project-checks-5``), and the scan-shift drops equal
release 1.2's (``scan-ir-7``, ``top-scan-ir-8``). The first run of the top
in that clone ran out of memory and was killed, while the extra-rules run
below shared the machine; ``top-release-8`` is the same command run again
alone (69 minutes, of which the drc took 68). ``make handoff``, ``make
read-views``, ``make read-views-bad`` and ``make compare-views`` followed
(``read-views-6``, ``compare-views-5``).

Not run or not met
------------------

* Neither level passes the release bars: the three pending items above
  are open, and ``--release`` allows none.
* The kit's extra rules ran on the filled partition in ``fill-signoff-2``
  and found nothing. On the filled top (``make extra-rules-top``, run ``top-extra-1``) they
did not finish: the top's run looks inside the partitions, and with a
release sign-off of the top running beside it the kernel killed a
26 GB KLayout process of the extra rules. The run was stopped and not
repeated.
* Timing with fill is a bound from grounded fill, not an extraction of
  floating fill, and neither level's extraction sees the other level's
  fill.

Review after the release
------------------------

Files read: ``signoff/tfm_partition.toml``, ``signoff/tfm_top.toml``,
``signoff/pending``, ``flow/checks.mk``, ``flow/fill_timing.mk``,
``scripts/fill_parasitics.tcl``, ``scripts/fill_timing_table.py``,
``scripts/check_fill_corridors.py``, ``scripts/supply_reach.py``,
``flow/common/fill.py``, and the changed documents. Mended, with every
result unchanged (run ``fill-review-1``):

* ``make fill-timing`` extracted each level a second time without fill, to
  get SPEFs equal byte for byte to the routed ones that the flow already
  writes. The routed SPEFs are now the unfilled state, and only the filled
  state is extracted.
* The router's extraction counts a database's own fill (``fill-extraction-1``),
  so the filled extraction now refuses a database that holds fill, which
  would count the tiles twice; ``make fill-timing-bad`` shows it on the fill
  stage's database. A comment that said the extractor skips fill objects
  was wrong for the router and is gone.
* The corridor check had a LEF reader of its own; it now uses
  ``scripts/supply_reach.py``'s, which the supply reach check of the views
  already used and which refuses what it can't read.
* ``fill.py`` kept one gap under two names and looked the macros' outlines
  up again for every layer.

Left as it is: ``fill.py`` keeps its own reader of the level's abstract,
since the layout flow does not import the project's check scripts.

Corrected in the documents: no top run since the pending rows were listed
has been made without ``--release``, so the README and the integration notes
no longer say that the top's sign-off says OPEN; and the kit's extra rules
did not finish on the top, which the integration notes had said they ran.
The unfinished run now stands in ``signoff/pending``.
