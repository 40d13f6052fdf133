Both levels signed off
======================

``make signoff SIGNOFF_ARGS=--record`` at commit d45218e rebuilt what had
changed, ran the whole sign-off of the partition (run signoff-4), then of the
chip (run top-signoff-5), then the project checks, in 26 minutes on 8 jobs.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip
   * - Setup slack, func, slow corner
     - +0.664 ns
     - +2.117 ns
   * - Hold slack, fast corner, worst mode
     - +0.124 ns
     - +0.101 ns (shift and capture)
   * - Power, delay-solve phase
     - 25.93 mW
     - 113.33 mW (103.78 mW of it the four partitions)
   * - Static drop
     - 0.0705% (0.85 mV)
     - 0.221% (2.65 mV)
   * - DRC markers
     - 0
     - 0 (the partitions as black boxes, passed in their own run)
   * - Mutants caught, all and control
     - 90%, 80%
     - 86.7%, 90%

Project checks in the same run, on the routed layouts:

.. code-block:: text

   SCAN PASS 32 chains, 1692 shift cycles, capture without unknowns
   layout: RESET PASS chip 0000 partition 01010000000 after 64 cycles
   func slow setup: worst slack 0.546 ns     capture fast hold: worst slack 0.039 ns
   flops: latest 2.743 ns, earliest 2.180 ns, 0 of 14659 above 5.1 ns
   memories: latest 2.551 ns, earliest 2.051 ns, 0 of 36 above 5.1 ns
   PASS scan edge separation slow: every pair at least 6.0 ns apart (closest 7.24 ns, groups 1 to 2)
   PASS position_cycles 426,292, at most 430,000

The scan-shift workload, run as a variant of the power and drop checks
(``-D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns
-D mode=shift``): the partition 9.97 mW and 0.026% (run scan-ir-2, on the
same partition layout, whose figures signoff-4 reproduced exactly), the
chip 110.5 mW and 0.1995% (run top-scan-ir-2). At the chip, sign-off
counts each partition at the power of its own run, the delay-solve phase's
25.93 mW, which is above its scan-shift power, so the chip's scan-shift
figure is an over-estimate.

How the chip got there after the second run (top-signoff-2), which failed on
the drop, on off-grid tap pins and on the gate-level scan run:

* The scan run of the gate-level simulation passed once re-run (the bench
  fix of commit 2846840).
* The supply columns (run ir-columns-1, record
  ``2026-12-22-top-supply-columns.rst``) took the drop from 22 and 33.7 mV to
  2.7 and 2.4 mV, and put the taps on the grid.
* A DRC-only run (drc-try-1) found 14,336 ``metal1_pin_Offgrid`` markers,
  all inside the kit's SRAM layouts within the partitions. It had been
  started while the partition's whole run was being redone, so no passing
  partition run was there, and sign-off checked the partition's GDS inside.
  With the partition's passing run present, it takes the partition as a
  black box (top-signoff-3 and later), as its help says. A pending row and a
  grid check of the project's own, written on the first reading, were taken
  out again (commits 85e7e2d to 5e082ff).
* top-signoff-3 failed on one clock crossing: after the grid change the
  placement moved, and the stitcher ended chain 5 on
  ``u_reg_host.reg_rdata[31]``, a host_clk register, while ``scan_out`` is
  timed against core_clk in func mode. Host-side registers now never end a
  chain (``TOP_SCAN_TAIL_EXCLUDE``).
* top-signoff-4 passed. The GDS files were then streamed without time
  stamps, so that an unchanged layout gives the same bytes; that renewed the
  partition's GDS file, and both levels were signed off again by
  ``make signoff`` (this record).

Commit 7e51169 holds only the removal of the grid check's script; the rest
of that removal (its make targets, its section of the verification plan and
its pending row) landed in 5e082ff with the chain-end change.

Antennas across the partition edges
-----------------------------------

Sign-off judges antennas from the database, in which each partition is its
abstract. As a check of the GDS itself, the kit's KLayout antenna deck was
run once on the merged chip GDS (build/tfm_top/final.gds of commit f605be4,
layout unchanged since d45218e), in a copy whose diode test was made
stricter, so that a gate counts as protected only by a diode of over
0.16 um2 on its own net, not by a driver that a higher metal joins. It
reported no marker on any rule (Ant.a to Ant.i) in 8 minutes (run
antenna-strict-1). The copy of the deck is not kept in the repository.

Stronger bench, signed off again
--------------------------------

Two bench checks were added for surviving mutants (commit 670045d): a
zero-delay frame in the slowness run, which an early release of the echo
banks spoils, and a sweep of STATUS polls over the end of BIST, which finds
BIST_BUSY falling before BIST_DONE rises. ``make signoff`` then passed both
levels again (runs signoff-5 and top-signoff-6) with the same layout figures.
Control mutants caught rose from 80% to 85% at the partition and from 90% to
95% at the top. The eleven mutants left change nothing that the
specification defines at the ports; ``doc/verification.rst`` lists why.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
