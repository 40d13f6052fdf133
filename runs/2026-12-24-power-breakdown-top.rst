Power breakdown of the top: release 1.6
=======================================

The chip draws 97.317 mW in the delay-solve window of release 1.6, and the
four partitions 86.858 mW of it. The top's own 10.459 mW had no breakdown,
so ``make power-breakdown`` now tables the top as it tables the partition.
These are release 1.6's figures at the top, before any change to its RTL
or layout.

How sign-off counts the partitions
----------------------------------

The top's power check writes ``power/instances.tsv`` for the top's own
cells and lists each ``tfm_partition`` with no power. It adds the
``power_mw`` of the partition's own run to each of the four, in every
workload, so ``macro_power_mw`` holds the partitions and the two image
buffer SRAMs. With the partition's power-only run named as the macro's
``report`` in a scratch copy of the configuration (top-power-report-1),
sign-off read that report but counted the partitions at nothing:

.. code-block:: text

   note: the power of tfm_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=10.459

``make power-top-config`` therefore writes a copy of the top's
configuration that gives the partition's delay-solve ``power_mw`` of the
same make call as ``power.macro_mw`` (21.714606700060124). The script
reads the partition's own report for the same figure, adds it to each
partition's row, and checks the chip against ``power_mw``, the top's own
cells against sign-off's internal, switching and leakage power, and the
SRAMs and partitions against ``macro_power_mw``.

The run
-------

``make power-breakdown`` at 82c16bb (power-breakdown-3) on the release 1.6
layouts in the build: the filled partition GDS d5ff4eb2...c8fb and the
filled top GDS f9fcc606...9270, both those of release-12 and
top-release-12. The five sign-off runs and tables took 8 minutes.

.. code-block:: text

   window                  power_mw   tables sum to   clock_power_mw   clock network here
   partition, delay solve    21.715          21.715            5.715                5.715
   partition, capture/sum    14.813          14.813            0.925                0.925
   partition, scan shift     10.379          10.379            2.088                2.088
   chip, delay solve         97.317          97.317            3.627                3.627
   chip, scan shift          93.982          93.982            0.964                1.045

The partition's figures are those of power-breakdown-2. In the scan-shift
workload the bench runs ``core_clk`` and ``host_clk``, which the shift
constraints hold low, and their trees ahead of the clock multiplexers
(0.08 mW) are counted here but not in sign-off's ``clock_power_mw``.

The top by group
----------------

.. code-block:: text

   mW                        delay solve   scan shift
   clock network                   3.627        1.045
   registers                       6.712        4.145
   combinational logic             0.055        1.699
   SRAM macros                     0.065        0.234
   hardened partitions            86.858       86.858
   total (power_mw)               97.317       93.982

The partitions stand at their delay-solve power in both columns, because
that is what sign-off adds. The top's own part falls from 10.459 to 7.124
mW in scan shift.

The top by unit, delay solve
----------------------------

.. code-block:: text

   unit                        mW   registers   holding   holding mW
   u_partition_0..3        21.715           -         -            -
   u_reg_core               1.499         345       345        1.497
   u_echo_ingress           1.255         278       278        1.235
   u_geometry               1.205         278       278        1.204
   u_accumulator            0.958         222       222        0.958
   u_image_egress           0.760         176       176        0.760
   u_sequencer              0.351          80        75        0.314
   u_image_buffer_a         0.188          36        36        0.155
   u_image_buffer_b         0.188          36        36        0.155
   u_bist_controller        0.185          43        43        0.185
   u_reg_host               0.093          81        77        0.083
   u_clock_reset            0.086          10        10        0.054
   u_tx_broadcast           0.073          17        17        0.073
   clock tree (after u_core_clock_mux)
                            3.291           -         -            -
   other clock trees        0.305           -         -            -
   glue to the partitions   0.021           -         -            -

The top has no clock gate, so all 1,602 of its registers are clocked in
every cycle, and 1,593 of them held in the window (their output changed in
no more than 5% of the cycles). They cost 6.674 mW, 4.32 uW each, which is
64% of the top's own power. Registers draw 95% or more of every unit's
power but the SRAM wrappers' and ``u_clock_reset``'s, whose ten clock
multiplexers (0.031 mW) are in the clock network. The tree behind
``u_core_clock_mux`` that clocks the registers costs another 3.291 mW.

The echo ingress's data registers, the plan's candidate, load
``echo_tdata`` in every cycle:

.. code-block:: text

   registers                   bits     mW   per bit (uW)   output changes (% of cycles)
   u_echo_ingress.west_data     128  0.572           4.47                           1.59
   u_echo_ingress.east_data     128  0.568           4.43                           1.60
   u_echo_ingress.echo_valid      4  0.018           4.38                           0.82
   total                        260  1.157           4.45                           1.58

They cost 1.157 mW in the delay-solve window, 11% of the top's own power
and 1.2% of the chip's. Larger groups hold through the whole window at
4.32 uW a bit: the register core's geometry (``u_reg_core.geometry_q``,
272 bits, 1.179 mW) and the geometry unit's write data
(``u_geometry.cfg_wdata``, 128 bits, 0.553 mW), whose outputs change in
0.02% of the cycles or less.

Damaged inputs
--------------

``make power-breakdown-bad`` at 82c16bb (power-breakdown-bad-1) fails all
eight damaged runs with their own messages, four of them the top's:

.. code-block:: text

   top_clock_rate_unread: .../activity/activity.tcl:27339: cannot read 'set "::so::activity(u_echo_ingress.west_data\[0\]\$_DFF_PP0_.CLK)" {n/a 0.5}'
   top_clock_rates_lost: the activity file gives no rate for u_reg_core.bist_start$_DFF_PP0_.CLK
   top_ingress_zeroed: tfm_top's own instances add up to 9.224 mW, -11.8% from sign-off's internal, switching and leakage power of 10.459 mW, beyond 2%
   top_partition_power_lost: .../block/report.json has no power_mw figure

The echo ingress zeroed is 1.3% of the chip and passes the chip's 2%; only
the check of the top's own part finds it.

Not checked
-----------

The image buffer SRAMs draw 0.065 mW in the delay-solve window, under 2%
of the top's own part, so no sum would notice them lost. The clock-pin
share of a holding register's power is not split out of sign-off's
per-instance table. The capture-and-sum window was run for the partition
only. No full sign-off of either level was run.
