Chip sign-off, second run
=========================

The whole sign-off of the top ran on commit f2cded0 (the RTL of d5c0a4f),
after the partition had passed on the same partition GDS, with
``--record``. The first top run (same layout) had stopped on LVS, because
the partition's GDS had been streamed again after its own sign-off, and was
ended during DRC once the partition passed.

.. code-block:: text

   FAIL  gatesim      final/test=scan: BENCH FAIL: 420 image beats arrived that no frame expected
   FAIL  ir           drop/VDD: 1.8295 % (at most 0.8), 22 mV at clkbuf_4_2_0__00391_ (1907.98, 1220.44)
                      drop/VSS: 2.8097 % (at most 0.8), 33.7 mV at _07568_ (1855.2, 1156.97)
   FAIL  drc          rule/topmetal2_pin_Offgrid: 32 markers at (561.67, 2.24) and 29 more
   PASS  lvs, levels, goals, mutants, slack (66 items), clocks, crossings and 20 more
   SIGNOFF FAIL tfm_top (not signed off): 27 passed; failed: gatesim, ir, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +2.040 ns
   * - Hold slack, fast corner
     - +0.089 ns
   * - Power, delay-solve phase, partitions included
     - 113.4 mW
   * - IR drop
     - 1.83% VDD, 2.81% VSS (limit 0.8%)

Causes:

* ``gatesim``: in the scan run of the final netlist the egress flops shift,
  so ``image_tvalid`` carries scan data, and the bench counted it as beats.
  The bench now ignores both streams in test mode (commit 2846840). The
  netlist run has not been repeated.
* ``ir``: both worst points lie in the middle of the spine. The six taps are
  on the north and south sides of the TopMetal2 ring, and the only vertical
  conductors between them and the spine are the partitions' TopMetal1 straps
  (2.2 um at 75.6 um) and the ring's sides. Wide vertical TopMetal1 straps in
  the channels between the partitions, which carry nothing now, are the next
  fix. Not tried.
* ``drc``: the taps are placed at one sixth, one half and five sixths of the
  die width, and 3,400 um / 6 is not on the 5 nm grid. The tap positions must
  be snapped to the grid in the power-grid stage. Not done.

The chip's drop under the scan-shift workload was not run. The partition's,
from a variant run of its power and drop checks (``-D workload=test=scan
-D from=shift_start_ns -D to=shift_end_ns -D mode=shift``), is 0.029%
(0.34 mV) at 9.97 mW.
