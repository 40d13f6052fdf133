Release 1.7: the top's boundary drivers and clock balance, the one-call partition tree, spare cells and REVISION
================================================================================================================

Both levels were laid out anew from synthesis, the partition first, and
signed off in place: the partition's layout was built at e8fe05f and
signed off at d8449d1 (signoff-17-1), the top's was built at d8449d1 and
signed off at da2eea4 (top-signoff-17-1), and the project checks ran on
both with the scripts of 8a2ffcb (project-checks-17-1). The clean-clone ``make release`` and the
hand-off of the release were started and stopped unfinished, so release
1.7 is not released and release 1.6 stays the released design.

Plan and reviews
----------------

The plan (``doc/plan_1_7.rst``) was reviewed before any RTL or flow change,
given the requirements, the architecture and the proposal (review-4): 16
findings, rows R17-1 to R17-16. The serious ones were a proposed echo
gate that would have held ``echo_valid`` high, a hold lead taken from
mean arrivals in one mode, and a REVISION read path that synthesis could
fold to a constant. The top's three clock gates, proposed after the top's
power breakdown, had a review of their own (review-5, rows G1 to G4, none
serious).

Boundary
--------

The partition's views now bound every input's transition (0.5 ns) and
every output's load (its group's release 1.6 budget), and the top's repair
works 20% inside both. Before (release 1.6's top, boundary-table-1) and
after (``make boundary-table`` on the release 1.7 top), worst by group at
the slow corner:

.. code-block:: text

   input group          1.6 ns   1.7 ns      output group         budget fF   1.7 fF
   scan_in              1.174    0.179       cfg_rdata              180     124
   echo_data            1.064    0.222       partial_sum            210     114
   ctrl_element         0.873    0.185       tx_delay_out_data      220     111
   ctrl_valid           0.870    0.193       scan_out               150     103
   cfg_wdata            0.812    0.202       bist_fail              130      67
   cfg_addr             0.807    0.194       ctrl_solve_issued      130      56
   bist_read            0.796    0.165
   rst_n                0.576    0.164

The first top (top-route-17-1), with the input bound alone, loaded outputs
up to 442 fF, which led to the output limits in the views. No ingress
register had to be copied (``doc/floorplan.rst``).

Clocks and hold
---------------

Flat latest arrivals (``make clock-arrivals``), func, ns:

.. code-block:: text

                                 slow: earliest  mean    fast: earliest  mean
   top flops                           2.780   2.875           1.149   1.183
   top flops into the partitions       2.846   2.881           1.170   1.190
   partitions (mean, worst of four)            2.829                   1.139

No partition's mean arrival follows the earliest top flop that launches
into it, in func or capture at either corner, so the partitions' input
hold lead is the 0.1 ns margin alone (release 1.6: 0.4 ns). The flat check
of the first gated top (flat-timing-17-2) then failed hold at fast by
-0.050 ns in capture and -0.001 ns in func, from ``echo_tdata`` into the
gated ``east_data`` flops, because the partitions' earlier flops move the
flat chip's mean arrival, which the top's port budgets count from. The top's
flow now repairs input hold against a reference 0.2 ns earlier
(``PORT_HOLD_LEAD``), and flat hold at fast is +0.049 ns (func), +0.111 ns
(shift) and +0.109 ns (capture) (flat-timing-17-3).

Margins
-------

.. code-block:: text

                          release 1.6          release 1.7
                          setup    hold        setup    hold
   partition (sign-off)   +0.318   +0.109      +0.347   +0.114
   top (sign-off)         +2.175   +0.086      +1.892   +0.093
   flat, fast hold                 +0.092               +0.049

Power
-----

Delay-solve window, sign-off's ``power_mw``:

.. code-block:: text

                         release 1.6   release 1.7   goal
   partition               21.715        19.755      20.5
   top's own part          10.459         6.397
   chip                    97.317        85.416      93.0

The top's breakdown of release 1.6 (power-breakdown-3) showed 1,593 of its
1,602 registers clocked in every cycle while they held. Three gates now
stop the clock of ``geometry_q`` (272 flops), the echo ingress's data (256)
and the geometry pass's configuration bus (141). The breakdown by unit of
release 1.7's layouts, the partition's capture-and-sum window and the
scan-shift figures were not run.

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

Checks
------

- Sign-off in place: partition SIGNOFF PASS, 30 checks, with the record
  renewed (signoff-17-1); top SIGNOFF PASS, 33 checks, with density on the
  merged chip (top-signoff-17-1). Mutants 96.7% and 100% at both levels,
  lines 98.6% and 98.2%, branches 96.3% and 96.6%, outside the release
  bars.
- IR drop, delay solve: partition VDD 0.057%, VSS 0.073%; top VDD 0.197%,
  VSS 0.174%; chip sum at 1.25 times VDD 0.318%, VSS 0.308%. The scan-shift
  workload was not run.
- Project checks (project-checks-17-1): every check passes and every
  damaged input fails, with ``make spare-check``, ``make revision-check``
  and the boundary measure inside the budget among them. Edge separation
  7.08 ns (slow) and 7.63 ns (fast) at the nearest pair.
- Spares: partition 12 groups, 228 cells, 1.03%, farthest site 247.7 um;
  top 26 groups, 494 cells, 4.55%, farthest 247.4 um.

Not run
-------

The clean-clone release run, ``make handoff`` into a release build and its
manifests, ``make scan-ir``, ``make power-breakdown`` on the new layouts,
the kit's extra rules on either filled level (flat and deep), and the
release bars of sign-off (the in-place runs count the extra benches).
