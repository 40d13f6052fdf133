After release 1.3: the top's extra rules and a partition testbench
=================================================================

Release 1.3 (fc99504) left two things open that need no change to the
layout: the kit's extra rules had not run to the end on the filled top, and
six mutants survived sign-off's mutation check. Neither the GDS nor the
views changed.

Extra rules on the filled top
-----------------------------

Sign-off runs the kit's extra deck (``sg13g2_maximal.drc``) flat on one
thread. On the filled top, with the partitions looked at from inside, that
run grew past what the machine holds:

.. list-table::
   :header-rows: 1

   * - Run
     - What ran beside it
     - End
   * - top-extra-1
     - a release run of the top
     - killed out of memory at 26 GB
   * - top-extra-2
     - nothing
     - stopped after 75 minutes, at the end of a working session
   * - top-extra-3
     - its own run's main decks (8 GB) and a bench run
     - killed out of memory at 35.4 GB after 80 minutes

.. code-block:: text

   top-extra-3
   ERROR drc          2 of 3 items passed, 9398 s
         error run: klayout exited with -9
   Out of memory: Killed process 30559 (klayout.bin) anon-rss:35360164kB

With one deck at a time (``JOBS=1``, run top-extra-4), sign-off reaches the
extra deck only after the main decks, so that run could not have ended
before this work landed, and it was stopped. The sign-off item stays a
``tool:`` row of ``signoff/pending``.

The same deck in deep mode keeps the four partitions as cells. By hand on
the GDS that top-extra-3 had streamed for its checks (run extra-deep-1), it
took 77.5 minutes and 3.2 GB and found nothing. ``make extra-rules-deep``
now runs it on the top's hand-off GDS, with the kit's image buffers in it
(run extra-deep-2):

.. code-block:: text

   build/tfm_top/fill.gds: 272 rules of the kit's extra deck, 0 markers, 0 reader warnings
   PASS extra rules
   KLayout DRC run for maximum ruleSet completed in 4848.8 seconds

``make extra-rules-bad`` shows the check failing on a small layout with
Metal1 fill drawn too narrow and too close:

.. code-block:: text

   FAIL extra rules: M1Fil.a1 1, M1Fil.b 1

Top without ``--release``
-------------------------

The top had not run without ``--release`` since its pending rows were
listed. Run top-open-1 gives SIGNOFF OPEN, with 31 checks passed and the
figures of top-release-8 (setup +2.175 ns, hold +0.086 ns, drop 0.264% and
0.231% at 114.2 mW):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5888 s
         fail rule/metal1_pin_Offgrid: 14336 ... [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
         fail tfm_partition: build/signoff/tfm_partition/report.json says OPEN
   SIGNOFF OPEN tfm_top (not signed off): 31 passed; open: drc, lvs, levels

Partition testbench
-------------------

Five of the six survivors were in the partition, and four of them changed
partition outputs only in cycles in which the top does not read them
(``cfg_rdata`` between reads, ``cfg_rvalid`` and ``ctrl_solve_busy`` without
reset, samples past the 1,024th). Sign-off refuses a bench that reaches
inside the design, so a check of those ports in the top-level bench failed
the design check (``bench/inside``, run bench-inside-1). The partition now has a testbench of
its own, ``tb/tfm_partition_tb.sv``, which sign-off runs as an extra bench
of the partition, and ``doc/interface.rst`` states the three behaviours it
checks. Run partition-bench-1:

.. list-table::
   :header-rows: 1

   * - Partition
     - release-8
     - partition-bench-1
   * - Mutants, all
     - 28 of 30
     - 29 of 30
   * - Mutants, control
     - 17 of 20
     - 20 of 20
   * - Lines, branches
     - 98.4%, 95.8%
     - 99.0%, 96.7%

Sign-off leaves an extra bench out of its release runs, so a release run
still counts 28 of 30. The one survivor left in the partition clears bit 5
of the solver's delay index after the last batch has been issued, and
nothing reads the index until the next SOLVE command sets it.

Not run
-------

* Sign-off's own run of the extra rules on the top has not ended. A run
  with nothing beside it and one deck at a time was not carried through.
* The partition has not had a whole sign-off run with the new bench.
  Design, bench, mutants, coverage and gate-level simulation ran, each alone.
  Sign-off's gate-level check runs only the top-level bench. The partition
  testbench was run on the partition's two netlists outside sign-off and
  passed.

Review
------

Files read again after the work: ``tb/tfm_partition_tb.sv`` in full, the
case loading and echo pattern of ``tb/tfm_tb.sv``, the echo pattern and
sample rounding of ``model/tfm_model.py``, ``scripts/extra_rules.py``,
``tests/cases/extra_rules_bad/draw.py``, ``flow/checks.mk``, the
``Makefile``, ``signoff/pending``, ``signoff/tfm_partition.toml``, and the
changed parts of the README, ``doc/integration.rst``,
``doc/verification.rst`` and ``doc/interface.rst``.

The partition testbench loaded the case files again with a weaker check
than the top-level bench's: it took a slowness or delay file that was too
long and went on after one that was too short. It now requires exactly 256
slowness entries and 32 delays a pixel and ends the run on a bad file. A
delay file one line short and one a line long each end the solve run with
``delays.hex does not hold 256 delays`` in the simulator. Both runs pass on
the committed case, and sign-off's coverage check, which runs the partition
testbench, passes. The mutation check of CI in a clean clone at dcdfd5b,
which follows the change, again catches 29 of 30 and 20 of 20.

Left as they are: the two testbenches each keep their own clock, reporting
and echo pattern, which match the model's, because sign-off builds each
bench from its own file list. The partition testbench computes the element
positions and the partial sums from the case files and the echo pattern, as
the specification states them, instead of reading them from the model.
