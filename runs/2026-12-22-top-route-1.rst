Top route with the routed partition
===================================

The top was taken from synthesis through the clock tree, global and detailed
routing, fill and the GDS merge with the routed partition (route-1 of the
partition), and its hand-off views were written. Timing used the partition's
Liberty views at each corner. The run started from commit 47015de with the
top's late flow stages not yet committed.

Clock tree
----------

The tree is built with every mode loaded (func, shift and capture, each at the
slow and the fast corner), so the builder sees ``scan_clk_top`` behind the test
clock multiplexers as well as ``core_clk``. A first tree built in func mode
alone left the host-side flops about 1 ns ahead of the rest of group 0 in
capture, and the partitions' registers up to 0.75 ns behind it, for -0.82 ns
of hold before repair. Built over all modes,
the host-side flops fall within group 0 and the partitions line up with the
top's flops in capture as well as in func. The builder counts the partitions'
own insertion delay from their views, so their clock pins are driven about
1.2 ns before the top's flops.

.. list-table::
   :header-rows: 1

   * - Sinks (slow corner, late)
     - Arrival (ns)
   * - top flops, ``core_clk``
     - 2.54 to 2.75
   * - image buffer clock pins
     - 2.54 to 2.55
   * - partition ``clk`` pins
     - 1.21 to 1.55
   * - partition flops and memories, flat
     - 2.04 to 2.75
   * - host-side flops, ``host_clk``
     - 0.88
   * - group 0 with the host side, ``scan_clk_top`` in capture
     - 2.56 to 2.77

The insertion-delay check of the flat design reports no flop or memory clock
pin above 5.1 ns:

.. code-block:: text

   flops: latest 2.750 ns, earliest 2.173 ns, 0 of 14659 above 5.1 ns
   memories: latest 2.550 ns, earliest 2.041 ns, 0 of 36 above 5.1 ns

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ns, slow)
     - Hold slack (ns, fast)
     - Cells
     - Other
   * - synthesis
     - -2.20 (estimate)
     -
     - 6,908
     - 127,204 um2
   * - placed
     - +0.736
     -
     - 9,583
     - ideal clocks, func only
   * - clock tree
     - +2.141
     - +0.151
     - 9,629
     - 144 hold buffers
   * - global route
     - +2.063
     - +0.110
     - 10,160
     - 0 overflow, 361 diodes
   * - final
     - +1.950
     - +0.116
     - 10,173
     - 0 router violations, 0 antenna violations

Slack after the tree is the worst over the three modes. The synthesis estimate
prices wires by fan-out over the whole die; its worst paths (``u_sequencer``
``geometry_start`` into ``u_geometry.element_x``, and the 32-bit sum into
``u_accumulator.image_word_q``) meet timing once placed. The global router
reports 730 gcell edges above the adjusted capacity, all with free tracks.

The flow takes about two minutes from synthesis to the views: 34 s for the
tree, 23 s for global routing, 12 s for detailed routing on eight threads and
11 s for fill and extraction.

Hold margin
-----------

With a hold margin of 0.1 ns in repair, antenna diodes and extraction left
0.067 ns into ``u_image_buffer_a`` at sign-off. The margin was raised to
0.15 ns, which costs about 80 more hold buffers after the tree and no setup
slack.

.. list-table::
   :header-rows: 1

   * - Hold margin (ns)
     - Final hold (ns, flow)
     - Hold at sign-off (ns)
     - Setup at sign-off (ns)
   * - 0.10
     - +0.069
     - +0.067
     - +2.041
   * - 0.15
     - +0.116
     - +0.089
     - +2.040

Sign-off
--------

Slack, electrical limits and clocks were run on the final layout
(``build/signoff-top-quick``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 54 s
   PASS  slack        66 of 66 items passed, 54 s
   PASS  clocks       18 of 18 items passed, 150 s
   figures: period_ns=10 setup_slack_ns=2.0404 hold_slack_ns=0.088736

Clock latency at the mean is 2.606 ns, skew 0.093 ns, clock slew 60 ps and
port skew 0.062 ns. Flat timing of the top with the four partitions passes
in every mode and corner, with +0.530 ns setup in func at the slow corner and
+0.053 ns hold at the fast corner. The scan clocks' edges stay at least
7.29 ns apart in shift.

Not checked in this run: DRC and LVS of the merged GDS, IR drop, power,
crossings and the other checks of a whole sign-off, which follows.
