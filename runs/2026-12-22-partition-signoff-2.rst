Partition sign-off passes
=========================

The second whole sign-off of the partition ran on commit d5c0a4f, after the
fixes of the first run (see the record of the first sign-off): the unread
test inputs listed with reasons, every RTL check off in test mode, and the
bench's ``slowness`` run against the surviving clamp mutant. It was run with
``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 720 s
   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1544 s
   SIGNOFF PASS tfm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The layout is the one of the first sign-off: the rebuilt final database was
identical, because the RTL changes touched only assertions.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup slack, func, slow corner
     - +0.617 ns
     - +0.617 ns
   * - Setup slack, shift and capture, slow corner
     - +10.217 ns
     - +10.217 ns
   * - Hold slack, fast corner (every mode)
     - +0.113 ns
     - +0.113 ns
   * - Mutants caught, all and control
     - 83.3%, 80%
     - 90.0%, 80.0%
   * - Lines and branches covered
     - 97.5%, 94.9%
     - 98.4%, 95.8%
   * - Power
     - 12.9 mW (whole run)
     - 25.9 mW (delay-solve phase)
   * - IR drop
     - 0.053%
     - 0.086% (1.03 mV)

The first run averaged power over the whole workload run, most of which is
idle register traffic. From this run on, the power window is the delay-solve
phase between the bench's ``solve_start_ns`` and ``solve_end_ns`` figures, as
the specification asks. The IR drop of the scan-shift workload is measured
by a variant run of the power and drop checks.

Not covered by this run: the partition's power and drop under the scan-shift
workload (a separate run), and flat timing with the top, which the project's
own check covers.
