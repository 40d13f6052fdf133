Partition route and first sign-off
==================================

The partition was taken from its placed database (place-2) through the
clock tree, global and detailed routing, fill and the GDS merge, and the
whole sign-off was run once on the result (commit 815938a, RTL of
550994f at ``CORDIC_STAGES`` = 10).

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ns, slow)
     - Hold slack (ns, fast)
     - Other
   * - Clock tree
     - +0.845
     - +0.102
     - insertion 1.03 to 1.22 ns, skew 0.197 ns
   * - Global route
     - +0.647
     - +0.076
     - no overflow
   * - Detailed route
     - +0.530
     - +0.121
     - 0 router violations, 0 antenna violations, 589 hold buffers

The whole chain from synthesis to the final database takes 55 s on four
threads (eight for the detailed route).

Sign-off
--------

25 checks passed, among them every timing check in func, shift and capture
at the slow, typical and fast corners, DRC and LVS of the merged GDS, the
equivalence of the final netlist with the synthesized one, and IR drop.

.. code-block:: text

   FAIL  structure    unread_input: test_mode, tx_delay_in_valid
   FAIL  gatesim      final/test=scan: Assertion failed in tfm_tb.dut.u_accumulator.pixel_spacing
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for tfm_partition

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.617 ns
   * - Hold slack, fast corner
     - +0.113 ns
   * - Clock latency (mean, slow)
     - 1.206 ns
   * - Clock skew
     - 0.094 ns
   * - Power in the delay-solve phase
     - 12.9 mW
   * - IR drop
     - 0.053% (0.632 mV), limit 0.8%
   * - DRC, router violations
     - 0, 0
   * - Lines and branches covered
     - 97.5%, 94.9%

Causes and fixes:

* ``structure``: the partition reads ``test_mode`` nowhere, because its
  clock and reset are selected in the top, and ``tx_delay_in_valid`` only in
  an assertion, because the sum takes the broadcast transmit delay in a
  fixed cycle. Both are now listed under ``[[allow]]`` with these reasons.
* ``gatesim``: on the final netlist the scan run shifts the partitions'
  output registers, and the accumulator's assertion on the spacing of
  ``partial_valid`` fired in the RTL of the top. The accumulator's
  assertions are now off in test mode.
* ``mutants``: five mutants survived the bench of that time. The bench is
  being extended against them.
* ``record``: the figures are recorded with the next whole run.

Sign-off's ``utilisation_pct`` reads 130%: it takes the core from the rows,
and no rows lie within 30 um of a macro. The binding figure, standard cells
over core less SRAM area, is 52.9% (floorplan check on place-2).
