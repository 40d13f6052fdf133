Sizing by the first synthesis
=============================

The first synthesis of both levels was run at the slow corner with the
technology LEF for wire estimates, every register kept under its RTL name and
no scan. ``CORDIC_STAGES`` sets the size of the two CORDICs and nothing else
of the partition's cell count, so it was set from this run.

.. list-table::
   :header-rows: 1

   * - Level
     - ``CORDIC_STAGES``
     - Cells
     - Without buffers and ties
     - Registers
     - Cell area (um2)
   * - ``tfm_partition``
     - 12
     - 18,693
     - 18,023
     - 3,384
     - 316,800
   * - ``tfm_partition``
     - 10
     - 17,997
     - 17,397
     - 3,285
     - 305,222
   * - ``tfm_top`` (partitions as black boxes)
     - any
     - 6,920
     - 6,470
     - 1,602
     - 127,455

At 10 stages the chip holds 4 x 17,997 + 6,920 = 78,908 cells against the
planned 79,000, and the partition is 6% over its planned 17,000. At 12 stages
it would be 10% over. ``CORDIC_STAGES`` is therefore 10, the lower end of the
accepted range. The throughput does not change with it.

The top is 4,080 cells (37%) under its planned 11,000. Its units are counters,
handshakes and one 32-bit accumulator, and the plan's estimate did not hold
for them. No logic was added to reach the planned size.

The solver runs two micro-rotations in each CORDIC pipeline stage, which
gives a pass latency of 16 cycles at 10 stages and nine contexts, against the
first estimate of 23 cycles and twelve contexts. The throughput stays at one
delay per 72 cycles.
