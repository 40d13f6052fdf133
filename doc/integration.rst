Integration
===========

The engine is handed over as one hard block, ``tfm_top``, which contains the
four placed instances of the hard partition ``tfm_partition``. The chip
places ``tfm_top`` and connects its 448 signal pins and its supply taps. The
partition's views are needed only to rebuild the top and to time the chip
flat.

Hand-off views
--------------

Every view is written from the routed layout by make, into the level's build
folder (``PARTITION_BUILD`` in ``flow/partition.mk``, ``TOP_BUILD`` in
``flow/top.mk``).

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - Abstract (LEF)
     - ``tfm_partition.lef``
     - ``tfm_top.lef``
   * - Timing (Liberty), one a corner
     - ``tfm_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``tfm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Netlist
     - ``final.v``
     - ``final.v``
   * - Parasitics (SPEF), one a corner
     - ``tfm_partition_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``tfm_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - Constraints
     - ``constraints/tfm_partition_{func,shift,capture}.sdc``
     - ``final.sdc`` (func mode), and
       ``constraints/tfm_top_{func,shift,capture}.sdc``
   * - Layout (GDS)
     - ``final.gds``
     - ``final.gds``, with the partition's layout merged in
   * - make target
     - ``views-partition``, ``gds-partition``
     - ``views-top``, ``gds-top``

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAMs at -55 C). The parasitics come from one extraction with
the kit's nominal rules, and the slow, typical and fast files scale its
capacitance by 1.12, 1.0 and 0.88. The SRAM layouts of the kit hold
placeholder bit cells that have no shapes, and the merge accepts them by
name, so a chip-level layout check will see them as empty cells.

The top reads the partition's views as they stand, and building the top never
reruns a partition stage. ``TOP_REBUILD_PARTITION=1`` brings the partition's
views up to date first.

Timing views
~~~~~~~~~~~~

Each corner's Liberty view is written in a session of its own, from that
corner's cell and SRAM libraries and that corner's parasitics, so a view never
mixes corners. The views are written without the driving cell of the
constraints, so their input arcs start at the pin and the user must time its
own driver.

The partition's views keep the scan arcs, because ``test_mode`` and
``scan_en`` are left free when they are written, and the top times shift and
capture through them. The top's views are written in func mode, with the test
controls at 0 and the scan clocks low, so they hold ``core_clk`` and
``host_clk`` arcs only. They also leave out the exceptions between
``core_clk`` and ``host_clk``, so they time those crossings tighter than the
constraints do. Test-mode timing of the chip must be done flat, from the
netlists and parasitics.

Abstracts
~~~~~~~~~

Each abstract blocks every layer it uses over its whole outline. The
partition blocks Metal1 to TopMetal1, so the top routes no signal over a
partition. The top blocks Metal1 to TopMetal2 outside its pins, so the chip
routes nothing over the top. Both abstracts carry the antenna areas of their
pins.

Port budgets
------------

Every partition port is registered inside the partition. The top keeps 65%
of the period on each side of the boundary. An input may arrive up to 6.5 ns
after the clock edge at the partition's registers, and an output is valid
within 3.5 ns of that edge (26 ns and 14 ns of the 40 ns period in shift and
capture). Both budgets count from the mean clock arrival at the partition's
registers once its tree is built, so its insertion delay is not part of them.
Minimum delays are 0 ns on every port. The budgets are set in
``constraints/tfm_partition_common.sdc``.

The chip pins of the top have these budgets, counted in the same way from the
top's registers. Each number is the delay outside the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``echo_tdata``, ``echo_tvalid``, ``echo_tlast``, ``echo_tready``
     - ``core_clk``
     - 5.0
     - 5.0
   * - ``image_tready``, ``image_tdata``, ``image_tvalid``, ``image_tlast``
     - ``core_clk``
     - 4.0
     - 4.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``host_clk``
     - 16.0
     - 16.0
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in func mode
     - ``core_clk``
     - 2.0
     - 2.0
   * - ``scan_in``, ``scan_out`` in shift and capture
     - the group's scan clock in shift, ``scan_clk_top`` in capture, inputs
       from the falling edge
     - 2.0
     - 10.0
   * - functional ports in shift and capture
     - ``scan_clk_top``
     - 10.0
     - 10.0

Because the budgets count from the top's registers, which the clock reaches
about 2.6 ns after the ``core_clk`` pin (see :doc:`clocking`), the outside
logic is assumed to be clocked in step with those registers. Outside logic
clocked from the pin itself runs about 2.6 ns ahead of that, which costs
hold margin on the inputs and setup margin on the outputs. Every input is timed as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF.

Clocks and resets
-----------------

``core_clk`` has a period of 10 ns and ``host_clk`` of 40 ns, and the two
are asynchronous. The constraints allow 0.30 ns of setup uncertainty on ``core_clk``,
1.20 ns on the 40 ns clocks and 0.05 ns of hold uncertainty on each, and the
chip's clock sources must keep their jitter within that. In func mode
``test_mode`` and ``scan_en`` must be low and the five scan clocks held low.
In shift and capture ``core_clk`` and ``host_clk`` must be held low and
``test_mode`` held high.

``core_rst_n`` and ``host_rst_n`` are asserted asynchronously and released
through two-flop synchronizers, each on its own clock. The clocks must
therefore run for a domain to leave reset. The partitions leave reset one
core cycle after the top, through their retiming register. Both resets
should be asserted together at power-up. Reset is verified only with the
clocks running (the four-state reset check of :doc:`verification`).

In test mode ``core_rst_n`` drives every reset net directly and
``host_rst_n`` reaches only its bypassed synchronizers. The tester must hold
``core_rst_n`` high while the chains shift and release it at least one scan
period before the first shift edge or the capture pulse.

Scan
----

There are five scan groups, each on its own scan clock. The shift and
capture protocol is given in :doc:`clocking`.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Flops
     - ``scan_in``, ``scan_out`` bits
     - Flops a chain
   * - 0
     - ``scan_clk_top``
     - the top's, the host side included
     - 0 to 7
     - 198 to 199
   * - 1
     - ``scan_clk_p0``
     - ``u_partition_0``
     - 8 to 13
     - 547 to 548
   * - 2
     - ``scan_clk_p1``
     - ``u_partition_1``
     - 14 to 19
     - 547 to 548
   * - 3
     - ``scan_clk_p2``
     - ``u_partition_2``
     - 20 to 25
     - 547 to 548
   * - 4
     - ``scan_clk_p3``
     - ``u_partition_3``
     - 26 to 31
     - 547 to 548

A full load therefore takes 548 shift cycles, 21.9 us at 40 ns. The reset
synchronizers and retiming registers are left out of the chains.

Supply
------

The design has one supply, ``VDD`` and ``VSS``. The top takes it at twelve
taps, six a net, which are 10 um square pins on its TopMetal2 ring. Their
places are listed in :doc:`floorplan`, and the chip's grid must reach every
one. Inside the top the TopMetal2 straps drop onto the partitions' supply
pins, which are their TopMetal1 straps, and the top's own TopMetal1 straps
meet those pins end to end at the partitions' outlines, north and south. A
partition placed elsewhere keeps that join only if its pins stay in line with
the top's straps: the pitch of 70.38 um is a 24th of the distance between the
west and east partitions.
The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join ``VDD`` and ``VSS!`` joins
``VSS`` in both levels.

Each level is held to an IR drop of 0.8% of the supply (9.6 mV at 1.2 V) from
its own supply pins. The drop from a top tap to a cell in a partition can
therefore reach 1.6%, and the chip's grid up to the taps needs a share of
its own. Over the delay-solve phase the partition measured 0.071% (0.85 mV,
run signoff-4) and the top 0.22% (2.65 mV, run top-signoff-5); over the
scan-shift workload 0.026% (run scan-ir-2) and 0.20% (run top-scan-ir-2).

Antenna diodes
--------------

The router of one level sees only the pins of the level below it, not the
gates and diffusion behind them. Each partition therefore has a diode at the
foot of every input pin that has a load, and the top has a diode beside every
gate that a partition output drives. The top's own inputs have no such
diode, and its abstract gives the gate area of each pin, so the chip's
router must check and repair the wires that reach them.

Front end and frame store
-------------------------

The front end delivers the echoes on the AXI4-Stream input of
:doc:`interface`. A shot carries no element number, so the front end must
fire elements 0 to 31 in order, one shot each, and deliver every shot. A shot
is 2,048 beats with ``echo_tlast`` on the last. A shot with a misplaced or
missing ``echo_tlast`` is marked bad and still uses up its element.

``echo_tready`` is low while a position solves and while each shot is summed,
so the front end must hold its data for that time. At 512 pixels the solve
takes about 295,000 cycles (2.95 ms) before the capture of shot 0 opens, and
each sum takes four cycles a pixel (2,048 cycles). Beats should come at full rate, because every
gap in a capture lengthens the shot against the shot budget of
:doc:`specification`.

The frame store takes a frame of N beats in pixel order, with
``image_tlast`` on the last, and may hold ``image_tready`` low at any time.
The two image buffers alternate, so a frame must have been taken before the
position after next can start. Until then START is refused. A core reset
discards the frame in egress, so the frame store must drop a frame that ends
without ``image_tlast``.
