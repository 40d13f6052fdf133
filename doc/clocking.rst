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

Clock gates
-----------

Each partition gates its clock to fifteen register groups that are idle in
most cycles. Every gate is the wrapper ``tfm_clock_gate``, one
``sg13g2_slgcp_1``: its latch is open while the clock is low and holds the
enable OR the test enable, and the gated clock is the clock AND that
value. The test enable of every gate is the partition's ``scan_en``, so
all gates are open in shift mode. In capture mode each gate follows its
functional enable, like any other captured logic.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Flops
     - Enable
   * - ``u_solver_clock_gate``
     - the solver
     - 1,974
     - ``solve_start || solver_busy || reset_hold``
   * - ``u_config.u_settings_clock_gate``
     - the 29 settings, ``pixel_count``, ``partition_index``
     - 476
     - ``register_write || reset_hold``
   * - ``u_config.u_read_data_clock_gate``
     - ``cfg_rdata``
     - 32
     - ``read_valid[1] || reset_hold``
   * - ``u_delay_sum.u_receive_low_clock_gate``
     - ``receive_delay[3:0]``
     - 64
     - ``load_low``
   * - ``u_delay_sum.u_receive_high_clock_gate``
     - ``receive_delay[7:4]``
     - 64
     - ``load_high``
   * - ``u_delay_sum.u_index_clock_gate``
     - ``index_value``, ``index_valid``
     - 88
     - ``pixel_stage[4] || reset_hold``
   * - ``u_delay_sum.u_accumulator_clock_gate``
     - ``accumulator``
     - 19
     - ``pixel_stage[7] || ... || pixel_stage[10]``
   * - ``u_delay_sum.u_partial_sum_clock_gate``
     - ``partial_sum``
     - 19
     - ``pixel_stage[10] || reset_hold``
   * - ``u_echo_data_clock_gate``
     - ``echo_data_q``
     - 128
     - port ``echo_valid``
   * - ``u_tx_delay_clock_gate``
     - ``tx_delay_in_data_q``
     - 16
     - port ``tx_delay_in_valid``
   * - ``u_cfg_port_clock_gate``
     - ``cfg_addr_q``, ``cfg_wdata_q``
     - 45
     - port ``cfg_valid``
   * - ``u_echo_bank_0.g_output_gate.u_output_clock_gate``
     - ``u_echo_bank_0.rdata``
     - 64
     - ``read_issued || reset_hold``
   * - ``u_echo_bank_1.g_output_gate.u_output_clock_gate``
     - ``u_echo_bank_1.rdata``
     - 64
     - ``read_issued || reset_hold``
   * - ``u_delay_table.g_output_gate.u_output_clock_gate``
     - ``u_delay_table.rdata``
     - 64
     - ``read_issued || reset_hold``
   * - ``u_slowness_table.g_output_gate.u_output_clock_gate``
     - ``u_slowness_table.rdata``
     - 32
     - ``read_issued || reset_hold``

The first gate has been in the partition since release 1.0. The next ten
came with release 1.6, where the power breakdown of the delay-solve window
showed these groups clocked in every cycle while they hold. The four SRAM
output registers followed in release 1.7, after the breakdown of the
capture-and-sum window showed them clocked in every cycle while their
outputs changed in under 1% of cycles. The gate sits in the SRAM wrapper
``tfm_sram`` behind the parameter ``GATE_OUTPUT``, which the partition
sets and the top leaves clear, since its two image buffers' output
registers draw 0.14 mW each. Every group
behind one of the new gates that had a load enable keeps it, so a register
loads exactly as it did, whether its gate is open or not. The gate only
stops the clock in cycles in which the enable would hold the register.

``reset_hold`` is set by ``rst_n`` and cleared by the first clock edge after
the reset ends. It opens the gates of groups with an asynchronous reset
during reset. Hardware resets those flops without a clock, but a two-state
simulation that starts with ``rst_n`` already low sees no falling edge, and
resets them only on clock edges.

The top gates three register groups that hold in most cycles, each behind
the same wrapper with the top's ``scan_en`` as its test enable. They came
with release 1.7, where the top's power breakdown of release 1.6 showed
them clocked in every cycle while they held (``make power-breakdown``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Flops
     - Enable
   * - ``u_reg_core.u_geometry_clock_gate``
     - ``geometry_q``
     - 272
     - a register write to a geometry register (``access_start``,
       ``request_write``, ``is_geometry``)
   * - ``u_echo_ingress.u_data_clock_gate``
     - ``west_data``, ``east_data``
     - 256
     - ``capture_open`` (``echo_tready``)
   * - ``u_geometry.u_bus_clock_gate``
     - ``cfg_addr``, ``cfg_wdata``
     - 141
     - ``active || host_cfg_valid``

``geometry_q`` keeps its load enable. The echo data and the configuration
bus hold an older value in the cycles when their gate is closed, and no
partition reads them then: ``echo_valid``, ``cfg_valid`` and ``cfg_write``
stay on the free clock, so they fall after every beat or word.

The three data port registers have no load enable. Each loads when its
port's valid is high, since nothing reads it in other cycles: the echo
banks write ``echo_data_q`` only with ``echo_valid_q``, the sum reads
``tx_delay_in_data_q`` only at ``pixel_stage[4]``, where
``tx_delay_in_valid_q`` is high, and the configuration unit uses
``cfg_addr_q`` and ``cfg_wdata_q`` only with ``cfg_valid_q`` or two cycles
later in its read pipeline. These three gates take their enable straight
from the input port, which is the one exception to the rule that every
partition input ends at a register. The path has the port's input budget
and ends at the gate's latch, whose clock is earlier than the port
registers'. Sign-off times it as a clock gating check in every mode.

The partition's tree is built in one call from ``clk``. Its mean latency
is 1.56 ns at slow and 0.63 ns at fast (run signoff-17-2), longer than release 1.5's
1.21 ns because the solver's gate sits two buffers below the port. Release
1.6 kept the old latency by building the gated branches first, for 1.7 mW
of clock power, because its top's tree had been balanced against the old
latency. Release 1.7 lays the top out anew against the new views, so the
partition keeps the tree of one call.

Boundary hold
~~~~~~~~~~~~~

The top's tree counts the partition's insertion delay from its view and
drives each ``clk`` pin early by it, so the top's flops and the
partitions' flops are balanced at the slow corner, at which the tree is
built. At the fast corner the two trees shrink by different ratios. The
partition's data inputs take a hold budget that lets them change
``input_hold_lead`` before the partition's mean clock arrival
(``tfm_partition_common.sdc``), and the partition's repair adds the delay
that the budget asks for. The lead is the largest amount by which a
partition's mean arrival follows the earliest top flop, over func and
capture at slow and fast, plus a margin of 0.1 ns. On the first flat chip
of release 1.7 every partition's mean arrival came before the earliest top
flop in all four cases (``make clock-arrivals``), so the lead is the margin
alone, 0.1 ns. The top of release 1.7 clocks ``u_partition_2`` 0.115 ns
after the earliest top flop that launches into it in capture mode at slow,
which is more than the lead, and a trial with a lead of 0.22 ns produced a
top that measured 0.153 ns in func at slow. The top's tree balances func
mode only, and each new top gives a new tree. The current top clocks
every partition before the earliest top flop that launches into it in all
four cases, by 0.043 ns at least (``u_partition_3`` in func at fast, run
arrivals-5), so it meets the rule with the 0.1 ns lead. The margin is
small, so the flat checks still decide. Per path, with the timing derates
and the partitions' own skew, hold is judged by ``make flat-timing`` and
``make boundary-timing`` in every mode at both corners: +0.091 ns at fast
and +0.363 ns at slow on the current layouts (project-checks-20).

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
register-port handshake is reset by ``host_rst_n`` alone, through a
two-flop synchronizer on ``core_clk`` whose output clears it synchronously.
Its request synchronizer and the request's address and data have no reset,
so neither reset changes what the core reads in mid-cycle. The ingress flop
that remembers an interrupted shot has a reset synchronizer of its own on
``core_clk``, whose asynchronous input is the OR of the two reset pins, so
it is cleared only while both resets are asserted together. Each partition
receives a registered ``rst_n`` from the top.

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
