Clocks, resets and test modes
=============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Modes
     - Reaches
   * - ``core_clk``
     - ``core_clk``
     - 10 ns
     - func
     - all core logic, the four partitions' ``clk`` and all 36 SRAM clock
       pins
   * - ``host_clk``
     - ``host_clk``
     - 40 ns
     - func
     - host side of the register port, asynchronous to ``core_clk``
   * - ``scan_clk_top``
     - ``scan_clk_top``
     - 40 ns
     - shift, capture
     - group 0 (the top's flops, host side included) in shift; every group
       in capture
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - same names
     - 40 ns
     - shift
     - group 1 to 4 (``u_partition_0`` to ``u_partition_3``)

Inside a partition the single clock port ``clk`` carries ``core_clk`` in
func mode and ``scan_clk`` in shift and capture.

Test clock multiplexers
-----------------------

The clock and reset control in the top selects each group's clock with
wrapped multiplexer cells:

.. list-table::
   :header-rows: 1

   * - Net
     - ``test_mode`` = 0
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - top core clock (group 0)
     - ``core_clk``
     - ``scan_clk_top``
     - ``scan_clk_top``
   * - top host clock
     - ``host_clk``
     - ``scan_clk_top``
     - ``scan_clk_top``
   * - ``u_partition_N/clk``
     - ``core_clk``
     - ``scan_clk_pN``
     - ``scan_clk_top``

In capture every group is clocked from ``scan_clk_top`` through its
multiplexer, so the tester's skew between its clock channels never enters a
hold check between groups. ``scan_en`` switches the partitions'
multiplexers only while every scan clock is low, in the dead period
described below, so the switch cannot glitch. In test mode the host-side
flops take ``scan_clk_top`` through their own multiplexer, and the clock
tree balances them with the rest of group 0, so that their insertion delay
matches.

Clock trees
-----------

Each partition has one tree, from its ``clk`` port to its flops and the
eight clock pins of its SRAMs. In the top, ``core_clk`` passes its test
clock multiplexer to the top's flops and the image buffers, and passes the
partitions' multiplexers to their ``clk`` pins. ``host_clk`` has a small tree
of its own behind its multiplexer. The scan clocks are buffered only up
to the multiplexers, and that part is built together with the rest.

The top's tree counts the insertion delay that the partition's timing view
gives for ``clk``, and it drives the partitions' ``clk`` pins early by about
that amount. The partitions' registers therefore line up with the top's.
Flat arrivals below are counted from the ``core_clk`` pin of the top. The
structure of the trees is given in :doc:`floorplan`.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns, slow corner, late)
     - Run
   * - partition flops and SRAMs, from the partition's ``clk``
     - 1.03 to 1.22
     - route-1
   * - top flops, ``core_clk``
     - 2.54 to 2.75
     - top-route-1
   * - image buffer clock pins
     - 2.54 to 2.55
     - top-route-1
   * - partition ``clk`` pins
     - 1.21 to 1.55
     - top-route-1
   * - partition flops and SRAMs, flat
     - 2.04 to 2.75
     - top-route-1
   * - host-side flops, ``host_clk``
     - 0.88
     - top-route-1
   * - group 0 with the host side, ``scan_clk_top`` in capture
     - 2.56 to 2.77
     - top-route-1

Over the flat chip the insertion-delay check of :doc:`verification` finds the
latest flop at 2.750 ns and the latest of the 36 memory clock pins at
2.550 ns (run top-route-1). Sign-off gives a mean clock latency of 1.206 ns
with 0.094 ns of skew for the partition (run signoff-1), and 2.606 ns with
0.093 ns of skew for the top (run top-route-1).

Scan protocol
-------------

There are 32 chains: eight in the top (``scan_in[7:0]``, ``scan_out[7:0]``)
and six in each partition (``scan_in[5:0]`` at the partition, bits 8 to 13
of the top's ports for ``u_partition_0``, 14 to 19, 20 to 25 and 26 to 31
for the others). No chain crosses a group or a clock, so no lockup latch is
needed. Chain lengths in a group are within 5% of each other. Reset
synchronizers and reset retiming registers are not in any chain.

In shift mode the five clocks have a 40 ns period with 50% duty and rise at
0, 8, 16, 24 and 32 ns (``scan_clk_top``, then ``scan_clk_p0`` to
``scan_clk_p3``). Active edges stay at least 6 ns apart after insertion
delay differences of up to 2 ns. In the built chip the nearest two groups are
7.29 ns apart (run top-route-1). Scan data changes on the falling edge of
its group's clock at the tester.

After the last shift edge every scan clock stays low for one full 40 ns
period, in which ``scan_en`` falls. Only then comes the capture pulse of
``scan_clk_top``. Without that period the last shift edge of group 4 at
32 ns would leave 8 ns before capture. ``scan_en`` rises again in a dead
period after the capture pulse.

Resets
------

``core_rst_n`` and ``host_rst_n`` are asynchronous on assertion and
synchronized on release, each in its own domain. The core side of the
register-port handshake is reset by ``host_rst_n`` alone, through its own
synchronizer on ``core_clk``. Each partition receives a registered
``rst_n`` from the top.

In test mode every reset net, the partitions' ``rst_n`` included, is driven
straight from ``core_rst_n`` after its last register, so the reset
synchronizers and retiming registers cannot disturb a shift. They are kept
out of the chains.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - func
     - 0
     - 0
     - ``core_clk``, ``host_clk``
   * - shift
     - 1
     - 1
     - the five scan clocks, staggered
   * - capture
     - 1
     - 0
     - ``scan_clk_top`` at every group
