Release 1.4: the density rules judged on the merged chip
========================================================

Release 1.3 (fc99504) filled both levels and ran the kit's density rules on
each. Neither level was signed off. The partition's run applied the global
TopMetal2 rule (TM2.c, at least 25%) to the partition alone, which holds no
TopMetal2 because its abstract leaves that layer to the top; it read 0.00%
and said OPEN (run fill-signoff-2). The top's run takes a block as clean
only after a run of its own that says PASS, so it then looked inside the
partitions, could not compare them in LVS and marked the Metal1 pins of the
kit's SRAMs inside them as off grid (run top-fill-signoff-1).

Release 1.3 listed these three items as faults of the sign-off command.
That was not right: the command runs the kit's deck on the GDS it is given.
The fault was the scope of the rules. The kit's global density rules are
rules of a whole die, and their 800 um windows span the partition's edges,
so a block that leaves a layer to the level above can't meet them alone
(review row V8).

Change
------

Commit 8e5b89e takes ``[decks] density = true`` out of
``signoff/tfm_partition.toml``, with a comment that gives the reason, and
removes the three pending rows ``tfm_partition:drc:rule/TM2.c``,
``tfm_top:lvs:inside/tfm_partition`` and
``tfm_top:drc:rule/metal1_pin_Offgrid``. The top keeps ``[decks] density =
true``. Nothing else changes: the partition's fill stage, fill, keep-outs and
GDS are release 1.3's.

Runs
----

``make release`` ran from a clean clone of 8e5b89e, in an empty build
folder with an empty HOME, in 57 minutes, and exited 0. ``make handoff``
followed.

.. code-block:: text

   release-9, tfm_partition   SIGNOFF PASS tfm_partition: 32 passed; not applicable: levels, faults
   top-release-9, tfm_top     SIGNOFF PASS tfm_top: 34 passed

* Partition (release-9): drc ran 590 rules with no marker and without the
  density deck ("density was not checked"); lvs compared 45,606 instances,
  22,409 nets and 312 ports; frozen 16 of 16 against release 1.2's final
  database. Setup +0.664 ns, hold +0.124 ns, 25.93 mW, drop 0.0702% (VDD)
  and 0.0705% (VSS): every figure equals release-8's.
* Top (top-release-9): drc ran 590 rules with the density deck, no marker;
  lvs took the partition as a black box on the strength of release-9's PASS
  ("0 faults at the macro's edge") and compared 78,268 instances, 10,466
  nets and 450 ports; no ``metal1_pin_Offgrid`` marker; levels passed.
  Setup +2.175 ns, hold +0.086 ns, 114.17 mW, drop 0.264% (VDD) and
  0.231% (VSS), as top-release-8.
* Scan-shift drop (scan-ir-8, top-scan-ir-9): 9.97 mW and 0.0259% at the
  partition, 110.85 mW and 0.2316% at the top, as at 1.3.
* Project checks (project-checks-6): every check passes and every damaged
  input fails, with the figures of project-checks-5 (flat worst setup
  +0.546 ns, hold +0.059 ns; fill timing +0.426 ns and +0.117 ns).
* Hand-off views (read-views-7, compare-views-6): ``make read-views``,
  ``read-views-bad`` and ``compare-views`` give the results of read-views-6
  and compare-views-5.

The top's density rules count the partitions
--------------------------------------------

The top's density deck ran on ``build/signoff/tfm_top/drc/density.gds``,
which holds the four ``tfm_partition`` instances with their shapes and
fill: read with KLayout, each instance's Metal1 holds 504,997 um2 of drawn
shapes and 160,646 um2 of fill. The global figures of the deck's report
equal those of top-fill-signoff-1 on every layer:

.. code-block:: text

   top-release-9, density.log
   Activ      Density % = 36.96%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.37%  [Min = 15.00%]
   Metal1     Density % = 44.04%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.45%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.04%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 46.66%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 47.96%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 38.64%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 46.32%  [Min = 25.00%,  Max = 70.00%]

The deck's marker database (``density.lyrdb``) holds no item: no global
rule and no 800 um window, the windows over the partitions included, is
marked.

Hand-off
--------

Both GDS and every committed view equal release 1.3's, byte for byte:

.. code-block:: text

   tfm_partition.gds  c9f761d61cfcd07e231edd3f098a6de4a31de0562867c7c9d20131f3c0dfa0ec
   tfm_top.gds        65f905851583e9ce2ff58ed7e0388544a6fd3efd5e4b0ac7861eb394a5c08487

The manifests list 13 and 28 files, the same files as at 1.3, each
abstract and Liberty view with the sha256 of its committed copy, and name
the sign-off verdict PASS with the release bars. Their ``recorded_run``
names release-8 and top-release-8, the last rows with the same slacks when
the hand-off was written. The two manifests are kept in
``views/release-1.4/``, where the hand-off of release 1.5 reads them.

Not run: sign-off's flat extra-rules run on the top (its stand-in, ``make
extra-rules-deep``, is unchanged from extra-deep-2, since the GDS is the
same).
