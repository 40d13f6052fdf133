Chip supply grid: columns from ring to ring
============================================

The second whole sign-off of the chip (run top-signoff-2) measured a static
drop of 22 mV on ``VDD`` and 33.7 mV on ``VSS`` against the level's limit of
0.8% (9.6 mV). Its drop analysis was repeated on the same layout with only
the power and drop checks (run ir-base-1, on the layout rebuilt at commit
817c0f1, with the partitions' power given as in ir-columns-1 below), and it
gave the same figures to the fourth decimal. The voltage of every cell pin, binned
over the die, was flat: 15.6 to 22 mV on ``VDD`` and 30 to 33.7 mV on
``VSS`` everywhere, including next to the taps. So the resistance lay
between the taps and the rest of the grid, not across the core.

The analysis models the partitions' TopMetal1 pins as wires (its current
file holds TopMetal1 segments along each pin between the TopMetal2 straps).
What the grid lacked was a join from the ring to them: the ring's north and
south sides are TopMetal2, parallel to the TopMetal2 straps, and the
partitions' TopMetal1 pins ended 11.12 um inside their outlines. Current from
a tap ran along the 10 um ring to its corners, down the ring's east and west
sides, and in along the TopMetal2 straps. The top's own TopMetal1 straps,
fenced out of the partitions, stood in the spine only, at a pitch of 60 um
that matched no pin.

Changes (commit f9dffed):

* The partition's TopMetal1 straps run to its outline, north and south, at
  a pitch of 70.38 um, a 24th of the distance between the west and east
  partitions at the top, so one pattern meets all four.
* The top's TopMetal1 straps take the same width and pitch, in line with the
  pins. A piece closes each gap at an outline that faces the spine, and a
  piece with a TopVia2 array joins each pin that faces the ring to its net's
  ring side: 184 of each.
* Each tap sits on the column of its net nearest to one sixth, one half and
  five sixths of the die width, which also puts it on the manufacturing grid
  (the 32 off-grid markers of top-signoff-2 came from taps at one sixth of
  the width).

Power and drop only, on the routed layout of commit f9dffed (run
ir-columns-1). No whole partition run was present in the build folder at
the time, so a scratch copy of the top's configuration gave each partition
the 25.934 mW of its own power check of the same day through
``power.macro_mw``; the committed configuration takes that figure from the
partition's whole run.

.. code-block:: text

   figures: power_mw=113.37
   ir: drop/VDD 2.65 mV (0.22%), drop/VSS 2.40 mV (0.20%)

Binned worst drop (mV), north at the top, 200 um bins across:

.. code-block:: text

   VDD before: 15.6 ... 22.0 (spine centre)   after: 1.9 ... 2.7 (spine centre)
   VSS before: 30.2 ... 33.7 (spine centre)   after: 1.7 ... 2.4 (spine centre)

The floorplan check now compares the tap pins with the sources in
``signoff/tfm_top.toml`` (``supply_taps``) and finds every partition pin
joined at both ends (``supply_joins``); both fail on the damaged layout of
``tests/cases/floorplan_bad``.
