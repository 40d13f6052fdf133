Release 1.6: clock gating of the partition, laid out anew against its boundary budget
=====================================================================================

The instrument runs on a battery, and the four partitions drew 103.8 of the
chip's 114.2 mW in the delay-solve window of release 1.5 (25.94 mW each,
run release-10). Most of a partition's clock was never gated. Release 1.6
sets the partition's power in that window at 22.0 mW at most, and the
chip's at 98.5 mW, as ``[[goal]]`` entries of the two sign-off
configurations.

Breakdown before
----------------

``make power-breakdown`` (``scripts/power_breakdown.py``, run
power-breakdown-1 on release 1.5's filled partition) tables sign-off's
power by group and by unit in three windows. Each table sums to sign-off's
``power_mw`` within 0.00%.

.. code-block:: text

   release 1.5, mW          delay solve   capture and sum   scan shift
   clock network                  5.804             2.773        1.455
   registers                     15.399             5.858        5.623
   combinational logic            1.463             1.043        1.371
   SRAM macros                    3.273            11.696        1.652
   total (power_mw)              25.939            21.370       10.100

In the delay-solve window an idle flop cost about 4.35 uW, almost all of it
its clock pin. Groups clocked in every cycle while they held:

.. code-block:: text

   unit                          registers   mW, delay solve
   u_config (settings)                 525             2.285
   u_delay_sum (data banks)            306             1.328
   partition's port registers          219             1.008
   clock tree of clk                     -             2.771

The capture-and-sum window is partition 0's, from its solve end to the end
of its last sum in the frame run (163,315 to 862,875 ns, 32 sums). A
monitor bound into the bench in the project's own simulation takes it
(``tb/tfm_phase_monitor.sv``), since sign-off's bench may not reach into
the design.

Plan and review
---------------

Ten clock gates, each the wrapper ``tfm_clock_gate`` with ``scan_en`` as its
test enable: the configuration settings, ``cfg_rdata``, five data banks of
the delay-and-sum, and the three data port registers, which load with
their port's valid (``doc/clocking.rst``, Clock gates). A review given only
the requirements, the plan and the proposed gates with this breakdown found
four faults (``doc/design_review.rst``, C1 to C4). The proposal had dropped
each register's own load enable behind the settings gate, so one write
would have loaded all 31 settings (C1), and the reset term would have let
the settings take stale data on the first edge after reset (C2). Every
gated group now keeps its load enable, so the gates only stop the clock.
The review also found the saving estimate too high (C3) and the three port
gates an exception to the rule that inputs end at registers (C4, stated in
the clocking document). A trial layout of the gated RTL through release
1.5's flow gave 20.09 mW (power-trial-1) before the release layout.

Expected savings in the delay-solve window, from the breakdown: the
settings gate 2.1 mW, the delay-and-sum bank gates 1.2 mW, the data port
register gates 0.8 mW, and the leaves of the clock tree behind the new
gates about 1.3 mW, about 5 mW in all. SRAM read registers (0.9 mW) and
the SRAM clocks were held in reserve, since their wrapper is shared with
the top, whose RTL and layout stay.

Layout anew
-----------

The partition was laid out from synthesis at release 1.5's outline, pins,
pin order and SRAM places, closed against the boundary budget from its
first stage (``doc/floorplan.rst``, Boundary budget and port buffers):

- Each output's ``sg13g2_buf_8`` is placed before global placement in a
  slot within 27 um of its pin: 13.1 to 26.9 um, median 21.6 um
  (release 1.5's ECO: 54 to 173 um).
- Each input group carries the top's wire as a load, at which its driving
  cell gives the worst measured transition plus 25% (up to 1.47 ns for
  ``scan_in``).
- The ECO stage and the partition's ``[frozen]`` table are gone.
  ``make abstract-check`` finds release 1.5's size, pins and
  obstructions; the antenna figures of most pins changed.

The first layout (route-16) met the partition's own timing, but its clock
latency grew from 1.21 to 1.68 ns (slow) and 0.50 to 0.70 ns (fast): the
tree builder drove the solver's gate two buffers below the port. The frozen
top's tree still drives the partitions' ``clk`` pins early by the old
latency, and the top's data reached the partitions' port registers too
early (boundary-timing-3):

.. code-block:: text

   boundary-timing-3, flat func fast
   Startpoint: u_geometry.cfg_wdata[119]$_DFF_PP0_
   Endpoint: u_partition_3 (cfg_wdata[23], behind u_cfg_port_clock_gate)
                              -0.003   slack (VIOLATED)

A tree built behind the gates first and then from the port brought the
latency back to 1.34 ns, but built the gated branches of ``sg13g2_inv_16``
cells, and the clock network rose from 4.06 to 5.77 mW (route-17; with
``-no_inverters`` it took ``sg13g2_buf_16`` and 7.79 mW, route-18). The
tree of one call was kept at first, and the data inputs took a hold budget
before the partition's mean clock arrival, which the partition's repair
meets with delay on those inputs: 0.25 ns left +0.004 ns in capture at
fast (route-19, boundary-timing-4), 0.4 ns gave release 1.5's hold across
the boundary (route-20, boundary-timing-5). Every input also keeps the
buffer that it has after placement repair, since the tree stage's repair
had removed three (sign-off's port buffer item failed on
``echo_data[71]``, ``[75]`` and ``[93]``).

The release run of that layout (496c20f) gave SIGNOFF PASS at both levels
(release-11, top-release-11), but ``make flat-timing`` failed:

.. code-block:: text

   project checks of release-11, flat capture fast
   capture fast hold: worst slack -0.002 ns, total negative slack -0.002 ns
   Startpoint: u_image_egress.entry_data[11]$_DFFE_PP0P_
   Endpoint: image_tdata[11] (output port clocked by scan_clk_top)
     reference: u_partition_0/u_solver.u_bracket_update.held_time_ring[12][3]/CLK at 1.229 ns

The top's port budgets count from the mean clock arrival at the
registers. In a flat session most registers are partition flops, and the
longer latency moved that reference later. This path lies in the frozen
top, so its cause is the partition's latency. Release 1.6 therefore builds
the tree in two steps after all (route-21), keeps the hold budget, and
pays 1.7 mW of clock power: 21.71 mW in the delay-solve window, against the
goal of 22.0 mW. Flat hold at fast is then +0.093 ns (func) and +0.092 ns
(capture) (flat-timing-2), the views agree with the flat partitions within
0.090 ns, and hold across the boundary is +0.101 ns (boundary-timing-6).

Breakdown after
---------------

Release 1.6's partition (``make power-breakdown`` on route-21, whose layout
the release run rebuilt byte for byte; fill.gds d5ff4eb2...):

.. code-block:: text

   mW                        delay solve       capture and sum   scan shift
                             1.5      1.6      1.5      1.6      1.5     1.6
   clock network             5.804    5.715    2.773    0.925    1.455   2.088
   registers                15.399   11.341    5.858    2.063    5.623   5.632
   combinational logic       1.463    1.414    1.043    0.621    1.371   1.602
   SRAM macros               3.273    3.245   11.696   11.204    1.652   1.057
   total (power_mw)         25.939   21.715   21.370   14.813   10.100  10.379

The changes in the delay-solve window, by unit, in the order of their size:

.. code-block:: text

   fix                                          unit                     mW
   settings gate (and cfg_rdata gate)           u_config              -2.192
   gates at the root of clk's tree              clock tree (clk)      -2.025
   delay-and-sum data bank gates                u_delay_sum           -1.094
   data port register gates                     partition registers   -0.856
   two-step tree behind the solver's gate       clock tree (solver)   +1.914
   total, with the small rest                                         -4.224

The root's tree now drives the gates and the free flops only, 77 cells for
2.771 mW before. The solver's gated tree, built first of ``sg13g2_inv_16``
cells, costs 1.9 mW more than release 1.5's, and is the price of keeping
the latency that the frozen top expects; with the tree of one call the
partition drew 20.03 mW (route-20). The capture-and-sum window falls by
6.6 mW, since the settings and the port registers hold there too. The
scan-shift workload rises by 0.28 mW, in the same clock tree, because every
gate is open in shift.

Sign-off
--------

``make release`` in a clean clone of 4bb47d9, with an empty HOME:

.. code-block:: text

   release-12       SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   top-release-12   SIGNOFF PASS tfm_top: 34 passed

- Goals: partition ``power_mw`` 21.715 (at most 22.0), chip 97.317 (at most
  98.5).
- Top: frozen 15 of 15 items unchanged against the supply ECO's database,
  whose DEF and netlist, like every stage DEF of the top, have release
  1.5's content.
- IR drop, delay solve: partition 0.119% (``VSS``; 0.070% in release 1.5,
  the solver's gated tree of ``sg13g2_inv_16`` cells draws near
  ``u_solver.u_bracket_update``), top 0.235%; chip ``VDD`` 0.428%, ``VSS``
  0.406%. Scan shift (scan-ir-10, top-scan-ir-11): partition 0.033%, top
  0.202%; chip ``VDD`` 0.292%, ``VSS`` 0.258%.
- Mutants: the partition's four survivors of release 1.5 (release-12); the
  top's one, ``u_partition_1.ctrl_solve_issued`` inverted, which shows at no
  port (top-release-12).
- Hand-off GDS: partition d5ff4eb2...c8fb, top f9fcc606...9270; the manifests name the
  release 1.5 file that each file replaces or equals.
- Kit's extra rules after the release: 862 rules in sign-off without the
  release bars, no marker on the filled partition (extra-part-3); 272
  rules in deep mode, no marker on the filled top (``make
  extra-rules-deep``, extra-deep-4, on the same GDS as top-release-12).
  Sign-off's own flat run of the extra rules on the filled top, killed out
  of memory at release 1.3, was tried again: 862 rules, no marker, in
  1,320 s, with the partitions taken as signed off (``make
  extra-rules-top``, top-extra-5). Its ``tool:`` row in
  ``signoff/pending`` is removed.

Timing before and after
-----------------------

.. code-block:: text

   worst slack (ns)                               release 1.5   release 1.6
   partition, setup func slow                           0.664         0.318
   partition, hold fast                                 0.124         0.109
   top, setup func slow                                 2.175         2.175
   top, setup shift slow                                2.836         2.622
   top, hold fast (shift, capture; func)          0.086; 0.095  0.086; 0.095
   flat chip, setup func slow (flat-timing)             0.546         0.305
   flat chip, hold fast (flat-timing)                   0.059         0.092
   flat chip with fill grounded, setup; hold      0.426; 0.117  0.167; 0.116

Hold at the fast corner across the partition boundary, flat and through
the views (``make boundary-timing``; boundary-timing-1 for release 1.5,
project-checks-8 for release 1.6):

.. code-block:: text

                    all paths           out of the partitions' outputs
   mode             1.5      1.6        1.5      1.6
   func  flat       0.1022   0.1022     0.3235   0.2231
   shift flat       0.1010   0.1010     1.3033   1.3097
   capture flat     0.1010   0.1010     0.2970   0.2070
   func  views      0.1022   0.1022     0.3438   0.2259
   capture views    0.1010   0.1010     0.3292   0.2096

No slack fell below zero. The partition gives up 0.35 ns of setup at the
slow corner, the flat chip 0.24 ns (to the partition's deeper solver tree
and the hold delay at its inputs), and the top 0.21 ns in shift.

What failed or went unchecked
-----------------------------

- route-16 failed the top's hold at the fast corner (-0.003 ns), routes
  17 and 18 raised the clock power, and route-19 left +0.004 ns; each is
  described above.
- The top's mutants (bench-16 and the release run) leave
  ``u_partition_1.ctrl_solve_issued`` inverted alive; it shows at no port
  of the chip (``doc/verification.rst``).
- The capture-and-sum window comes from the project's simulation of the
  bench, not from sign-off's own run, which ends 1.5 us earlier. About
  0.2% of the window may be idle time in sign-off's run.
- The stage sums hash each stage's DEF, which does not hold the
  ``dont_touch`` marks that the placed stage sets: a working build kept its
  clock-tree stage after the input buffers were first marked, until that
  stage was made again by hand. A clean build runs every stage.

Review after landing
--------------------

Read again: the clock-tree and placed stages, the constraints' hold lead,
the top's and the boundary make files, the hand-off's previous release,
the sign-off configurations, the RTL of the three gated units, the power
breakdown's make include, script and monitor (review-3). Mended in
832aa3a: ``make boundary-timing`` had kept a before state that read a copy
of release 1.5's build, which no make target makes and no clean checkout
holds; it is gone, and figures before a change come from the earlier
release's recorded run. Left as they are:

- The ten ``tfm_clock_gate`` instances repeat the same six lines, as every
  wrapped gate of the project does.
- ``views/release-1.5/tfm_partition_layout`` holds the same views that
  ``views/tfm_partition`` held from release 1.4 to commit 3eccce4, less the
  first line. Reading them from the history instead would tie CI's top
  layout stages to a full clone, and would rebuild the released top.
- The input hold lead of 0.4 ns was sized for the tree of one call. The
  two-step tree needs less, but a smaller lead loosens a bound, so it
  stays.

