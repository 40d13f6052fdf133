Integration
===========

The engine is handed over as one hard block, ``tfm_top``, of 3,400 um by
2,404.08 um. It contains four placed instances of the hard partition
``tfm_partition`` (1,650.24 um by 971.46 um), the shared logic and the two
image buffers. The chip places ``tfm_top``, connects its 448 signal pins and
its two supply pins, ``VDD`` and ``VSS`` with six TopMetal2 taps each, and
times it from its abstract and Liberty views. The
partition's views are needed only to rebuild the top and to time the chip
flat.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their routed layouts
into ``build/handoff/<level>/``, where the level is ``tfm_partition`` or
``tfm_top``. The partition's views are written from its final database, the
top's from its final database. Release 1.5 wrote the partition's views
from its database after a boundary-driver ECO, and releases 1.1 to 1.6
wrote the top's from its database after a supply ECO.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``<level>.gds``
     - layout with its metal and device fill (release 1.3), in the top's
       case with the filled partitions, the standard cells and the SRAMs
       merged in
     -
   * - ``<level>.lef``
     - abstract
     -
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing view: the top's in func mode, the partition's with the arcs
       of every mode
     - one a corner
   * - ``tfm_top_shift_<corner>.lib``, ``tfm_top_capture_<corner>.lib``
     - the top's timing views in shift and in capture (release 1.2)
     - one a mode and corner
   * - ``<level>.v``
     - final netlist without supply pins
     -
   * - ``<level>_supplies.v``
     - final netlist with the supply pins of every cell, macro and partition
     -
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics
     - one a corner
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints
     - one a mode
   * - ``tfm_top_<mode>_<corner>_ports.sdc``
     - the top's constraints of each mode at its ports, for a chip that
       times the top from its Liberty views (release 1.2)
     - one a mode and corner
   * - ``manifest.json``
     - list of the files above and the sign-off they belong to
     -

The constraints are written from the routed design, with the parasitics of
all three corners loaded and the clock trees propagated. Each port budget
therefore names its reference register (``-reference_pin`` on the clock pin
of the register that sign-off takes), and the driving cell carries no
library name, so that the same file loads at any corner. Because they name
internal pins, the constraints are read with the hand-off netlist, not with
a Liberty view.

A chip that times the top from its Liberty views can't see those registers.
For the top, ``make handoff`` therefore also writes each mode's constraints
at the top's ports, ``tfm_top_<mode>_<corner>_ports.sdc``, for func, shift
and capture at each corner (``flow/handoff_ports.tcl``). In a session of its
own, with that corner's libraries and parasitics, it reads the clock latency
of each budget's reference register, of the rising or falling edge that the
budget names: early for the hold check of an input and the setup check of an
output, late for the other two. It adds the latency to an input budget and
takes it from an output budget, so that every budget counts from the clock's
edge at the top's pin. A budget without a minimum or maximum becomes one of
each. The other lines are those of the hand-off constraints, with
``current_design`` left out so that the file applies to the chip's own
design, and the driving cell without a library name. Each file therefore
belongs to one corner.

The first line of each abstract and Liberty view names the
level and ``make handoff`` in place of the writer's stamp. In the top's
netlist with supply pins the supply is two ``inout`` ports, ``VDD`` and
``VSS``. The netlist without supply pins has no supply ports.

.. list-table:: ``manifest.json``
   :header-rows: 1

   * - Field
     - Content
   * - ``level``
     - ``tfm_partition`` or ``tfm_top``
   * - ``commit``
     - short hash of the checkout, with ``-modified`` when tracked files
       differ from it
   * - ``signoff.report``
     - the level's sign-off report, ``build/signoff/<level>/report.json``
   * - ``signoff.verdict``, ``release``, ``signoff_version``
     - taken from that report, where ``release`` is true when sign-off ran
       with the release bars of ``make release``
   * - ``signoff.same_gds``
     - true when the GDS in the folder is the one that sign-off read
   * - ``signoff.recorded_run``
     - the row of ``runs/runs.csv`` of the level whose stage (sign-off or
       release) and setup and hold slacks are the report's, the last if several
   * - ``files``
     - one entry a file: ``file``, ``kind``, ``corner``, ``mode`` and
       ``sha256``. ``mode`` is ``func``, ``shift`` or ``capture`` for a
       timing view or constraints of one mode, and ``all`` for the
       partition's timing views, which hold the arcs of every mode. The
       layout's entry has ``replaces``: the unfilled stream of the same
       database, with its sha256. From release 1.5 each entry also has
       ``replaces_release`` (the release and the sha256 of the file of
       that name that it replaces) or ``unchanged_since`` (the release
       whose file it equals), from the last release's manifests in
       ``views/release-1.4/``

The abstract and Liberty views of both levels are committed under
``views/tfm_partition/`` and ``views/tfm_top/``. Sign-off's ``rebuilt``
check (the ``[[rebuilt]]`` entries of ``signoff/tfm_partition.toml`` and
``signoff/tfm_top.toml``) compares them with the ones that ``make handoff``
wrote from the layout being signed off, and holds the two equal. The
committed views belong to the layouts of the release 1.7 runs, made from a
clean build. The partition's abstract differs from release 1.6's only in
the antenna figures of its pins (``make abstract-check``). Each level also
hands off and commits the list of its spare cells
(``views/<level>/<level>_spares.txt``), which sign-off holds equal in the
same way. The other files are built, not committed, and the manifest
identifies them by their sha256.

The top's synthesis and layout stages read the committed partition views,
so that the top's layout follows the views that are handed off. The top's
timing views, its hand-off constraints, the project's timing checks and the
top's sign-off read the partition's views as built
(``build/tfm_partition/tfm_partition*``), which sign-off's ``rebuilt``
check holds equal to the committed ones, and building the top never reruns a
partition stage. ``TOP_REBUILD_PARTITION=1`` brings those views up to date
first.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Parasitic capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - x 1.0
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - x 0.88

The parasitics come from one extraction with the kit's nominal rules. The
three files differ only in the unit of capacitance, so the resistance is the
same in each.

Timing views
~~~~~~~~~~~~

Each corner's Liberty view is written in a session of its own, from that
corner's cell and SRAM libraries and that corner's parasitics, so a view
never mixes corners. The views are written without the driving cell of the
constraints, so their input arcs start at the pin and the user must time
its own driver. A Liberty view holds port arcs only.

The partition's views keep the scan arcs, because ``test_mode`` and
``scan_en`` are left free when they are written, and the top times shift and
capture through them. ``test_mode`` has no arc, because only assertions
read it. `Timing through the partition's
views`_ holds them to the flat partitions.

The top has a view of each mode at each corner. Its func views,
``tfm_top_<corner>.lib``, are written in func mode, with the test controls at
0 and the scan clocks low. They hold arcs of ``core_clk`` and ``host_clk`` only,
and ``test_mode``, ``scan_en`` and the five scan clocks have none. Every
data port has setup and hold arcs, or clock-to-output arcs, against the
clock of its port. The resets have setup (recovery) arcs and no hold arcs.
``core_rst_n`` has them against ``core_clk``, and ``host_rst_n`` against
both ``host_clk`` and ``core_clk``, because it also resets the core side of
the register handshake through a synchronizer on ``core_clk``. The
exceptions of the constraints do not carry over into a Liberty view, so the
chip's constraints must treat ``host_rst_n`` to ``core_clk`` as asynchronous
and bound the resets as ``constraints/tfm_top_func.sdc`` does.

Its test-mode views, ``tfm_top_shift_<corner>.lib`` and
``tfm_top_capture_<corner>.lib`` (release 1.2), are written in the same way,
each mode and corner in a session of its own, from
``constraints/tfm_top_shift.sdc`` and ``constraints/tfm_top_capture.sdc``
without their driving cell (``flow/top/abstract.tcl``; the copy read is
``build/tfm_top/tfm_top_<mode>_<corner>.sdc``):

* Shift: every ``scan_in`` bit has setup and hold arcs, and every
  ``scan_out`` bit clock-to-output arcs, against its own group's scan clock:
  bits 0 to 7 ``scan_clk_top``, 8 to 13 ``scan_clk_p0``, 14 to 19
  ``scan_clk_p1``, 20 to 25 ``scan_clk_p2`` and 26 to 31 ``scan_clk_p3``.
  The functional data ports have arcs against ``scan_clk_top``, against which
  the shift constraints hold them. ``core_rst_n`` has recovery arcs against
  all five scan clocks and ``host_rst_n`` against ``scan_clk_top``.
* Capture: every data port, the scan ports included, has arcs against
  ``scan_clk_top`` only, and both resets have recovery arcs against it.

Neither has an arc of ``core_clk`` or ``host_clk``, which these modes stop,
and the capture views have none of ``scan_clk_p0`` to ``scan_clk_p3``. A
Liberty view carries no waveform: the edge offset of each group (0, 8, 16,
24 and 32 ns) is the chip's to set in its clock definitions, as the
constraints at the ports set it. A chip team loads, for each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Timing view of the top
     - Constraints at the top's ports
   * - func
     - ``tfm_top_<corner>.lib``
     - ``tfm_top_func_<corner>_ports.sdc``
   * - shift
     - ``tfm_top_shift_<corner>.lib``
     - ``tfm_top_shift_<corner>_ports.sdc``
   * - capture
     - ``tfm_top_capture_<corner>.lib``
     - ``tfm_top_capture_<corner>_ports.sdc``

The partition's views serve every mode and are needed only to rebuild or
re-time the top.

Reading the views
~~~~~~~~~~~~~~~~~

``make read-views`` (``scripts/read_views.py``) reads the committed views as
a chip team would and holds their timing to the layout and to sign-off. For
each level and each corner it runs three timing sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Constraints
   * - views (OpenROAD)
     - the kit's technology and cell LEF, the committed abstract, the cell
       Liberty and the committed Liberty view, and a wrapper that
       instantiates the block with every port
     - ``tests/cases/read_views/<level>_pins.sdc``
   * - layout (OpenSTA)
     - the cell and SRAM Liberty, for the top the partition's committed
       Liberty views, the hand-off netlist and its parasitics
     - the same
   * - modes (OpenSTA)
     - as the layout session
     - the hand-off ``<level>_func.sdc``

The pin constraints put the clocks at the clock pins in func mode and every
external delay at 0, so that each figure is the block's own share of a port
path with the outside clocked from the pin. They keep the 5% derates and the
20 fF loads and add no uncertainty. Each session reports the worst slack of
input setup, input hold, output setup and output hold (outputs only in the
modes session), and any error, warning or unknown pin fails the check. The
views figures must equal the layout figures within 1%, or within 0.5 ps
where that is larger. The modes
figures must equal the ``output_setup`` and ``output_hold`` items of the
level's sign-off report within 1% of the 10 ns period (0.1 ns), because
sign-off extracts its own parasitics. ``make read-views-bad`` makes every
slow table of the partition's views 5% slower and must fail.

For the top, the same command runs the supply reach check
(``scripts/supply_reach.py``) on the committed abstract. For each TopMetal2
port of ``VDD`` and ``VSS`` it draws a wire from outside the die straight
towards the tap, as wide as the tap and 2 um more on each side (the layer's
spacing), and fails unless the tap reaches its edge, the wire meets its own
pin before any blockage or other pin, and each pin has three taps on the
north edge and three on the south edge. ``make read-views-bad`` also hands
it two damaged copies of the abstract, one with a ``VSS`` tap set back
2.24 um from the edge and one with release 1.0's supply geometry (taps
inside the edge, TopMetal2 blocked over the whole die), and both must
fail.

Both levels pass at every corner on the layouts of runs release-7 and
top-release-7 (``make release`` at commit 715a3c3 from a clean build, run
read-views-5), with the same figures as releases 1.0 and 1.1 (read-views-2
at 412a52c). The views and the
layout agree within 3.6 ps (top, output setup, slow), and the hand-off
constraints agree with sign-off within 21 ps (partition, output setup,
slow). All 12 supply taps of the top pass the reach check. The figures of
the views session are:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Input setup (ns)
     - Input hold (ns)
     - Output setup (ns)
     - Output hold (ns)
   * - ``tfm_top``
     - slow
     - 9.300
     - -1.806
     - 5.732
     - 2.809
   * - ``tfm_top``
     - typ
     - 9.590
     - -1.131
     - 7.393
     - 1.749
   * - ``tfm_top``
     - fast
     - 9.769
     - -0.756
     - 8.332
     - 1.156
   * - ``tfm_partition``
     - slow
     - 8.973
     - -0.593
     - 7.389
     - 1.545
   * - ``tfm_partition``
     - typ
     - 9.444
     - -0.342
     - 8.428
     - 0.960
   * - ``tfm_partition``
     - fast
     - 9.703
     - -0.215
     - 9.019
     - 0.630

The input hold slack is negative because the clock reaches the registers
inside the block later than the pin. Logic outside the top that is clocked
from the ``core_clk`` or ``host_clk`` pin must therefore hold its inputs to
the top for at least 1.9 ns after the edge at the slow corner.

Test modes at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the top, ``make read-views`` also reads each mode's views at the chip's
ports, as a chip team that times the top as a macro would. For func, shift
and capture at the slow and fast corners, OpenROAD reads the kit's LEF, the
committed abstract, the cell Liberty and the mode's committed view around
the wrapper, under that mode's constraints at the ports of that corner from
the hand-off folder, and takes the worst setup and hold slack at every port
that is no clock source (``scripts/port_slacks.tcl``). The flat design of
both levels, both final netlists with both levels' parasitics, is timed
under the same constraints (``make flat-ports``), and the two figures of
every port must agree within 0.1 ns, the record's tolerance. A port with a
check on one side and none on the other fails, as does a port on one side
only.

On the layouts of runs release-7 and top-release-7 (run read-views-5), all
437 ports with a check agree in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports that differ
     - Worst difference, views less flat (ns)
     - At
   * - func
     - slow
     - 0
     - -0.0146
     - ``scan_in[21]``, setup
   * - func
     - fast
     - 0
     - -0.0120
     - ``scan_in[21]``, setup
   * - shift
     - slow
     - 0
     - -0.0151
     - ``reg_wdata[7]``, setup
   * - shift
     - fast
     - 0
     - -0.0118
     - ``scan_in[21]``, setup
   * - capture
     - slow
     - 0
     - -0.0151
     - ``reg_wdata[7]``, setup
   * - capture
     - fast
     - 0
     - -0.0106
     - ``scan_in[21]``, setup

The same command holds the constraints at the ports to the hand-off
constraints that they were moved from. ``make flat-ports`` also times the
flat design under the hand-off constraints. Every input must read the same
under both within 0.5 ps, the rounding of the moved budgets. An output may
read worse under the constraints at the ports, but never better and by no
more than the reference register's late less early latency (0.2591 ns at
the slow corner and 0.1049 ns at the fast corner for ``scan_clk_top``,
listed in each file): the hand-off constraints count such a budget from the
reference register, and the timer then credits the part of the clock tree
that this register shares with the launching one (clock reconvergence
pessimism removal), which it can't do for a budget that counts from the
pin. The inputs agree, and the outputs read up to 0.229 ns worse (shift and
capture, slow corner).

Two kinds of figure are reported and not judged:

* The resets. Their assertion is bounded as a wire from the pin
  (``set_max_delay`` with ``-ignore_clock_latency``), an exception that a
  Liberty view can't carry, and a view's recovery arc counts from the clock
  pin. The views therefore read ``core_rst_n`` and ``host_rst_n`` better
  than the flat design by the clock latency of the registers that they
  reach, by up to 2.45 ns (``core_rst_n``, shift and capture, slow corner).
  The bound is signed off inside the top. A chip must not take it from the
  views, and has only to meet the resets' input budgets at the pins.
* The worst output slacks, set beside sign-off's ``output_setup`` and
  ``output_hold`` items. At outputs launched by the top's own registers the
  views read up to 0.257 ns lower than sign-off (output hold, shift and
  capture, slow corner), for the reason above. At the scan outputs of
  groups 1 to 4, whose budgets count from the pin, they read up to
  0.046 ns higher (output setup, shift, fast corner), which is within what
  sign-off's own extraction differs by.

``make read-views-bad`` hands the check three damaged copies of the top's
views (``tests/cases/read_views_bad/damage_modes.py``), and each must fail
at its port: the slow shift view without the arcs of ``scan_in[9]``, the
slow shift view with the arcs of group 2 moved from ``scan_clk_p1`` to
``scan_clk_p2``, and release 1.1's func views in the place of the shift and
capture views, with which shift timing finds no check at ``scan_in[0]``. It
also hands it two sets of shift constraints at the ports
(``tests/cases/read_views_bad/damage_ports.py``), one with the output
budget of ``scan_out[0]`` 1 ns too small and one with the input budget of
``scan_in[0]`` 1 ns too large, which must fail at those ports. All five
fail as they must (run read-views-5).

Test-mode timing at the scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each scan group, at the slow and fast corners, the table gives what the
shift views read under the shift constraints at the ports, in the views
session of ``make read-views`` (``make test-mode-table``, run read-views-13):
the worst
``scan_in`` setup and hold slack; the setup and hold times that these slacks
imply at the pin, before the rising edge that captures and after the rising
edge before it, with the 1.2 ns and 0.05 ns uncertainties included; and the
latest and earliest ``scan_out`` clock-to-output after the rising edge of the
group's clock at its pin, into 20 fF. The constraints let ``scan_in`` change
up to 2.0 ns after the falling edge of its group's clock; for group 0 that
budget counts from the reference register and is moved to the pin by its
latency.

.. include:: test_mode_timing.inc

Timing through the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the partitions through one view a corner, written
with ``test_mode`` and ``scan_en`` left free. ``make hierarchy-timing``
shows how far that is from the flat partitions. It times the top under its
hand-off constraints of each mode at the slow and fast corners twice, with
the same parasitics: once with the partitions flat and once through their
committed views. At every partition pin the two must agree within
0.05 ns: at an input the worst setup and hold slack into the partition, at
an output the latest and earliest arrival at the first load outside it,
with the rising and falling pin read apart, so that what the top's own
gates make of the signal further on is not counted against the view.
``rst_n`` is reported and not judged, because its bound is an exception
that a view can't carry; in shift and capture its view reads 1.29 ns
(slow) and 0.53 ns (fast) better than flat, and in func, where ``rst_n``
comes from a register, within 5 ps.

The worst slacks of the whole top, for each mode and corner (run
hierarchy-timing-8, on the layouts of ingress-signoff-1 and
top-ingress-signoff-2):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off, setup and hold (ns)
     - Through the views, setup and hold (ns)
     - Flat, setup and hold (ns)
   * - func
     - slow
     - 2.113, 0.407
     - 2.071, 0.405
     - 0.418, 0.392
   * - func
     - fast
     - 3.816, 0.126
     - 3.837, 0.138
     - 3.837, 0.091
   * - shift
     - slow
     - 2.628, 0.392
     - 2.724, 0.363
     - 2.720, 0.363
   * - shift
     - fast
     - 5.198, 0.126
     - 5.277, 0.135
     - 5.275, 0.091
   * - capture
     - slow
     - 9.525, 0.392
     - 9.467, 0.363
     - 9.467, 0.363
   * - capture
     - fast
     - 15.487, 0.126
     - 15.529, 0.135
     - 15.527, 0.091

Sign-off extracts its own parasitics; the other two columns use the
layout's. The top timed through the views and the flat top agree within
5 ps but for three flat figures, each a path inside a partition, which the
top does not see and the partition's own sign-off covers: func setup at
slow (0.418 ns, in a CORDIC of ``u_partition_1``), func hold at slow
(0.392 ns, in ``u_partition_0``) and hold at fast (0.091 ns, into an SRAM
of ``u_partition_1``).

At every pin the check passes, in every mode at both corners: the views
read at most 0.0042 ns optimistic and 0.0064 ns pessimistic (run
hierarchy-timing-8).

Until release 1.4 the check failed at two pins and was a listed miss: at
the slow corner, in every mode, ``u_partition_3/tx_delay_out_data[12]``
reached its first load 0.167 ns earlier through the view than flat (a setup
optimism), and ``u_partition_1/cfg_rdata[3]`` 0.102 ns later (a hold
optimism) (runs hierarchy-timing-3 and hierarchy-timing-4). Both pins
drove a long wire of the top (119 fF and 62 fF, run boundary-load-1) from an
``sg13g2_buf_1``, and the partition had been closed against 20 fF on every
output. Release 1.5 takes the top's measured loads into the partition's
budget and drives every output with one ``sg13g2_buf_8`` by an ECO on the
routed partition; the two pins then agreed within 0.010 ns. Release 1.6
places those buffers in the main flow (:doc:`floorplan`, Boundary budget
and port buffers), and every pin agrees within 0.090 ns.

Pins
----

Top
~~~

Every signal pin of the top is a rectangle on the die edge, 0.72 um deep
into the block and 0.20 um wide. The pins on the west and east edges are on
Metal3 and Metal5 and those on the south edge on Metal2 and Metal4. No
signal pin is on the north edge. The span below runs from the centre of the
first pin to the centre of the last, in y on the west and east edges and
in x on the south edge, in um from the lower-left corner of the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Layers (pins)
     - Pins
     - Span (um)
   * - ``core_clk``
     - west
     - Metal3
     - 1
     - 1,011.78
   * - ``core_rst_n``
     - west
     - Metal3
     - 1
     - 1,056.30
   * - ``echo_tdata``
     - west
     - Metal3 (220), Metal5 (36)
     - 256
     - 1,081.50 to 1,309.98
   * - ``echo_tvalid``
     - west
     - Metal3
     - 1
     - 1,086.54
   * - ``echo_tlast``
     - west
     - Metal3
     - 1
     - 1,089.06
   * - ``echo_tready``
     - west
     - Metal3
     - 1
     - 1,087.38
   * - ``host_clk``
     - east
     - Metal3
     - 1
     - 1,038.66
   * - ``host_rst_n``
     - east
     - Metal3
     - 1
     - 1,074.78
   * - ``image_tdata``
     - east
     - Metal3 (25), Metal5 (7)
     - 32
     - 1,050.42 to 1,139.46
   * - ``image_tvalid``
     - east
     - Metal3
     - 1
     - 1,143.66
   * - ``image_tlast``
     - east
     - Metal5
     - 1
     - 1,138.62
   * - ``image_tready``
     - east
     - Metal3
     - 1
     - 1,141.98
   * - ``reg_req``
     - east
     - Metal3
     - 1
     - 1,157.10
   * - ``reg_write``
     - east
     - Metal3
     - 1
     - 1,182.30
   * - ``reg_addr``
     - east
     - Metal3 (10), Metal5 (2)
     - 12
     - 1,177.26 to 1,211.70
   * - ``reg_wdata``
     - east
     - Metal3 (23), Metal5 (9)
     - 32
     - 1,189.86 to 1,218.42
   * - ``reg_ack``
     - east
     - Metal3
     - 1
     - 1,098.30
   * - ``reg_rdata``
     - east
     - Metal3 (21), Metal5 (11)
     - 32
     - 1,075.62 to 1,127.70
   * - ``test_mode``
     - south
     - Metal2
     - 1
     - 1,693.92
   * - ``scan_en``
     - south
     - Metal4
     - 1
     - 1,693.92
   * - ``scan_in``
     - south
     - Metal2 (15), Metal4 (17)
     - 32
     - 1,682.40 to 1,717.92
   * - ``scan_out``
     - south
     - Metal2 (18), Metal4 (14)
     - 32
     - 1,688.16 to 1,712.16
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - south
     - Metal2 (3), Metal4 (2)
     - 5
     - 1,681.44 to 1,709.28

The west edge carries 261 pins, the east edge 116 and the south edge 71.
The west and east pins lie along the spine, and the south pins in the centre
channel between ``u_partition_2`` and ``u_partition_3`` (see
:doc:`floorplan`). Within its span each pin was placed for the shortest
wires inside, so the bits of a bus are not in order along the edge.

The exact rectangle of every pin is in the abstract, each as a ``PIN`` with
a ``PORT``, a ``LAYER`` and one ``RECT x1 y1 x2 y2`` in um. This command
lists them one a line:

.. code-block:: sh

   awk '$1 == "PIN" {pin = $2} $1 == "OBS" {pin = "OBS"}
        $1 == "LAYER" {layer = $2}
        $1 == "RECT" {print pin, layer, $2, $3, $4, $5}' views/tfm_top/tfm_top.lef

Partition
~~~~~~~~~

All 310 signal pins of the partition lie on its south edge, which faces the
spine once the top has placed it (``u_partition_2`` and ``u_partition_3``
stand in MX, so their pins are on their north side in the top). They
alternate between Metal2 and Metal4, 155 on each, and each is 0.20 um wide
and 0.72 um deep. The groups follow the order of the interfaces from west
to east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Span in x (um)
   * - ``echo_data``, ``echo_valid``
     - 129
     - 12.00 to 163.68
   * - ``tx_delay_in_data``, ``tx_delay_in_valid``
     - 17
     - 165.12 to 183.84
   * - ``tx_delay_out_data``, ``tx_delay_out_valid``
     - 17
     - 185.28 to 204.00
   * - ``partial_sum``, ``partial_valid``
     - 20
     - 205.44 to 228.00
   * - ``ctrl_*``
     - 12
     - 228.96 to 241.92
   * - ``cfg_*``
     - 80
     - 243.36 to 336.96
   * - ``bist_*``
     - 19
     - 338.40 to 359.52
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 14
     - 360.48 to 376.32
   * - ``rst_n``
     - 1
     - 377.28
   * - ``clk``
     - 1
     - 378.72

The partition's supply pins are its TopMetal1 straps, 23 for ``VDD`` and 23
for ``VSS``, 2.2 um wide at a pitch of 70.38 um and running the full height
of the outline. The first ``VSS`` strap spans x = 22.58 um to 24.78 um and
the first ``VDD`` strap x = 57.77 um to 59.97 um. The same command lists
them from ``views/tfm_partition/tfm_partition.lef``.

Supply
------

The design has one supply, ``VDD`` and ``VSS``, at 1.2 V. The top takes it
at two pins, ``VDD`` and ``VSS``, each with six ports, which are TopMetal2
taps 10 um wide that reach the north or south edge of the die. The ring lies
3 um outside the core, with ``VDD`` outside and ``VSS`` inside, each 10 um
wide. Every tap stands on the TopMetal1 column of its net nearest one sixth,
one half and five sixths of the die width, so its current goes straight
down a column. A ``VSS`` tap runs through an opening of the ``VDD`` ring,
5 um clear of it on each side, and ``VDD`` passes under it on TopMetal1. The
chip's grid meets each tap on TopMetal2 at the edge and must reach every
tap.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Tap x (um)
     - Tap y (um)
   * - ``VDD``
     - north
     - 576.77 to 586.77, 1,702.85 to 1,712.85, 2,828.93 to 2,838.93
     - 2,391.84 to 2,404.08
   * - ``VDD``
     - south
     - 576.77 to 586.77, 1,702.85 to 1,712.85, 2,828.93 to 2,838.93
     - 0 to 12.24
   * - ``VSS``
     - north
     - 541.58 to 551.58, 1,738.04 to 1,748.04, 2,793.74 to 2,803.74
     - 2,376.84 to 2,404.08
   * - ``VSS``
     - south
     - 541.58 to 551.58, 1,738.04 to 1,748.04, 2,793.74 to 2,803.74
     - 0 to 27.24

The top's IR drop analysis feeds each tap where it leaves the die, at a
point on its centre line 1.12 um inside the edge (``[power] sources`` in
``signoff/tfm_top.toml``), which sign-off takes as the 10 um square of the
tap at the edge. The supply check holds the sources equal to the taps that
the top's grid stage reports (``build/tfm_top/pdn_taps.txt``).

Inside the top, horizontal TopMetal2 straps (6.0 um at a 60 um pitch) cross
the whole die, the partitions included, and drop onto the partitions'
TopMetal1 straps. The top's own TopMetal1 straps (2.2 um at 70.38 um) stand
in line with the partitions' pins and meet them end to end at the outlines,
so each column runs unbroken from the north ring through a partition, the
spine and the partition below to the south ring. The pitch of 70.38 um is
a 24th of the distance between the west and east partitions, and a
partition placed elsewhere keeps the join only if its pins stay in line
with the top's straps. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join
``VDD`` and ``VSS!`` joins ``VSS`` in both levels. The grid is described in
:doc:`floorplan`.

IR drop
~~~~~~~

Each level is held to 0.8% of the supply from its own supply pins, its
share of the drop budget derived in :doc:`floorplan`. Each analysis is
static, with ideal supplies at the level's own pins, the partition's
TopMetal1 straps or the top's twelve taps (six a pin). The top's analysis draws each
partition's delay-solve power at its pins.

.. list-table::
   :header-rows: 1

   * - Workload
     - Level
     - Power
     - Worst drop
     - Run
   * - delay-solve phase
     - partition
     - 25.93 mW
     - 0.0705% (0.85 mV)
     - release-3
   * - delay-solve phase
     - chip (top and four partitions)
     - 114.2 mW
     - 0.264% (3.17 mV)
     - top-release-3
   * - scan shift
     - partition
     - 9.97 mW
     - 0.026% (0.31 mV)
     - scan-ir-3
   * - scan shift
     - chip, partitions at their delay-solve power
     - 110.9 mW
     - 0.232% (2.78 mV)
     - top-scan-ir-4

The chip total of :doc:`floorplan` for each rail and workload:

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - Partition
     - Top
     - (partition + top) x 1.25
   * - delay-solve phase
     - ``VDD``
     - 0.0702%
     - 0.2642%
     - 0.418% (5.01 mV)
   * - delay-solve phase
     - ``VSS``
     - 0.0705%
     - 0.2310%
     - 0.377% (4.52 mV)
   * - scan shift
     - ``VDD``
     - 0.0259%
     - 0.2316%
     - 0.322% (3.86 mV)
   * - scan shift
     - ``VSS``
     - 0.0216%
     - 0.1998%
     - 0.277% (3.32 mV)

Every total is under the 2% of the requirement. Each tap is fed at the
point where it leaves the die, so the top's figures include the taps
themselves and the ``VDD`` bridges under the ``VSS`` taps (release 1.0 fed
them on the ring and read 0.239% and 0.211% in the delay-solve phase).
The drop of the chip's own grid up to the taps is outside this requirement.

Clocks and constraints
----------------------

The constraints of each mode are in ``constraints/tfm_top_<mode>.sdc`` and
``constraints/tfm_partition_<mode>.sdc``, and :doc:`clocking` describes the
clock trees and multiplexers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks (period, rising edge)
     - Held low
   * - func
     - 0, 0
     - ``core_clk`` (10 ns, 0), ``host_clk`` (40 ns, 0), asynchronous
     - the five scan clocks
   * - shift
     - 1, 1
     - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3`` (40 ns, 0, 8,
       16, 24 and 32 ns)
     - ``core_clk``, ``host_clk``
   * - capture
     - 1, 0
     - ``scan_clk_top`` (40 ns, 0), clocking every group
     - ``core_clk``, ``host_clk``, ``scan_clk_p0`` to ``scan_clk_p3``

Every clock has 50% duty. Setup uncertainty is 0.30 ns on ``core_clk`` and
1.20 ns on the 40 ns clocks, and hold uncertainty 0.05 ns on each. The chip's
clock sources must keep their jitter within these. Cell and net delays are
derated by 5% early and late. ``test_mode`` and ``scan_en`` are constants in
every mode, so their changes are not timed, and ``scan_en`` may change only
in a dead period (see `Scan test`_).

Port budgets
~~~~~~~~~~~~

Each budget below is the delay outside the top, counted from the clock's
arrival at the top's reference register, which sign-off takes at the mean
arrival of the clock tree. The minimum delay is 0 ns on every port. Every
input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - func
     - ``echo_tdata``, ``echo_tvalid``, ``echo_tlast``, ``echo_tready``
     - ``core_clk``
     - 5.0
     - 5.0
   * - func
     - ``image_tready``, ``image_tdata``, ``image_tvalid``, ``image_tlast``
     - ``core_clk``
     - 4.0
     - 4.0
   * - func
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``host_clk``
     - 16.0
     - 16.0
   * - func
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 2.0
     - 2.0
   * - func
     - ``core_rst_n``, ``host_rst_n``
     - ``core_clk``, ``host_clk``
     - 0.0, assertion bounded to 10 ns
     -
   * - shift
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_clk_top``, inputs from the falling edge
     - 2.0
     - 10.0
   * - shift
     - ``scan_in``, ``scan_out`` bits 8 to 13, 14 to 19, 20 to 25, 26 to 31
     - ``scan_clk_p0`` to ``scan_clk_p3`` in turn, inputs from the falling
       edge
     - 2.0
     - 10.0
   * - shift, capture
     - the functional data ports
     - ``scan_clk_top``
     - 10.0
     - 10.0
   * - shift, capture
     - ``core_rst_n``, ``host_rst_n``
     - ``scan_clk_top``
     - 0.0, assertion bounded to 20 ns
     -
   * - capture
     - ``scan_in``, ``scan_out``
     - ``scan_clk_top``, inputs from the falling edge
     - 2.0
     - 10.0

The resets are timed for assertion only, as a wire from the pin, and carry
no hold check, because their release passes synchronizers in func mode and
is held a scan period away from any clock edge in test mode. Between
``core_clk`` and ``host_clk`` every path is bounded to 10 ns without clock
latency and has no hold check. The top holds no register of groups 1 to 4,
so in the hand-off shift constraints the budgets of scan bits 8 to 31 count
from the scan clock's edge at the pin.

The clock reaches the reference registers at these mean arrivals, which the
budgets do not include (runs release-3 and top-release-3, as at release
1.0):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk`` at the top's registers
     - 2.35
     - 1.51
     - 1.02
   * - ``host_clk`` at the host-side registers
     - 1.08
     - 0.67
     - 0.43
   * - ``scan_clk_top`` at group 0
     - 2.61
     - 1.65
     - 1.10
   * - ``clk`` at the partition's registers, from its pin
     - 1.21
     - 0.76
     - 0.50

Outside logic is assumed to be clocked in step with these registers. Logic
clocked from the pin itself runs ahead of them by the arrival, which costs
hold margin on the inputs and setup margin on the outputs (see `Reading the
views`_).

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top keeps
65% of the period on each side of the boundary. An input may arrive up to
6.5 ns after the clock edge at the partition's registers, and an output is
valid within 3.5 ns of that edge (26 ns and 14 ns of the 40 ns period in
shift and capture). Both budgets count from the mean clock arrival at the
partition's registers, so its insertion delay is not part of them. Minimum
delays are 0 ns. The partition's single clock port ``clk`` is ``core_clk``
(10 ns) in func mode and ``scan_clk`` (40 ns) in shift and capture. The
budgets are set in ``constraints/tfm_partition_common.sdc``.

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and
released through two-flop synchronizers, each on its own clock. The clocks
must therefore run for a domain to leave reset. Each partition receives a
registered ``rst_n`` from the top and leaves reset after it.

At power-up:

1. Hold ``test_mode`` and ``scan_en`` low and the five scan clocks low.
2. Start ``core_clk`` and ``host_clk``, and assert both resets together.
3. Release both resets with the clocks running.
4. Raise the first register request and offer the first echo beat no
   earlier than the release latencies allow.

The release latencies, the first ``host_clk`` cycle in which a request may
be raised and the effect of each reset alone are given under Resets in
:doc:`interface`. Either reset may be asserted alone at any time. After a
core reset the front end goes on with the shot it was sending, and ingress
drops the rest of a cut shot. A host reset alone changes nothing that a
later core reset does. A host reset that overlaps a core reset makes
ingress forget the cut shot, so after such a pair the front end must start
at the first beat of a shot. Reset is
verified only with the clocks running (the four-state reset check of
:doc:`verification`, which holds both resets for 12 core cycles).

In test mode ``core_rst_n`` drives every reset net directly, past the
synchronizers and the partitions' retiming registers, and ``host_rst_n``
reaches only its bypassed synchronizers, so it has no effect. The tester
must hold ``core_rst_n`` high while the chains shift and release it at least
one scan period before the first shift edge or the capture pulse.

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
each sum takes four cycles a pixel (2,048 cycles). Beats should come at full
rate, because every gap in a capture lengthens the shot against the shot
budget of :doc:`specification`.

The frame store takes a frame of N beats in pixel order, with
``image_tlast`` on the last, and may hold ``image_tready`` low at any time.
The two image buffers alternate, so a frame must have been taken before the
position after next can start. Until then START is refused. A core reset
discards the frame in egress, so the frame store must drop a frame that ends
without ``image_tlast``.

Memory BIST
-----------

The BIST controller in the top tests all 18 SRAMs at once with March C-
over addresses 0 to 1,023, each macro only below its own depth. A run takes
about 10,260 core cycles (103 us at 100 MHz), which is ten operations an
address and 16 cycles to switch the memories' ports. BIST runs in func mode
and is controlled from the register port.

1. Wait until STATUS shows none of POSITION_BUSY, BIST_BUSY and
   EGRESS_BUSY.
2. Clear ERROR.BIST_REFUSED by writing 1 to it.
3. Write CONTROL with BIST_START alone (0x4).
4. Read ERROR. If BIST_REFUSED is set, BIST did not start.
5. Poll STATUS until BIST_DONE is set. BIST_BUSY falls in the same cycle.
6. Read BIST_FAIL in STATUS, and BIST_STATUS for the failing macros.
7. Reload the slowness table (SLOWNESS, 0x100 to 0x1FF) and start the next
   position without REUSE, so that the delay tables are solved again.

BIST_START is refused while a position or BIST runs, while egress is busy
and when it is written together with START. While BIST runs, START,
writes to FRAME, the geometry registers and SLOWNESS, and reads of SLOWNESS
and DELAY_DATA are refused, and ``echo_tready`` stays low. The refusals and
their error bits are listed under Conflicts on one resource in
:doc:`interface`. BIST overwrites every SRAM, so the delay
tables, slowness tables and image buffers hold no useful data afterwards.
The registers are kept.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - STATUS (0x002)
     - 2 BIST_BUSY
     - BIST runs
   * - STATUS (0x002)
     - 3 BIST_DONE
     - the last accepted BIST has ended, cleared when the next one is
       accepted and by a core reset
   * - STATUS (0x002)
     - 4 BIST_FAIL
     - some bit of BIST_STATUS is set
   * - ERROR (0x003)
     - 2 BIST_REFUSED
     - a BIST_START was refused, cleared by writing 1
   * - BIST_STATUS (0x030)
     - 4P + 0
     - ``u_partition_P``, echo bank 0 (1,024 x 64)
   * - BIST_STATUS (0x030)
     - 4P + 1
     - ``u_partition_P``, echo bank 1 (1,024 x 64)
   * - BIST_STATUS (0x030)
     - 4P + 2
     - ``u_partition_P``, delay table (1,024 x 64)
   * - BIST_STATUS (0x030)
     - 4P + 3
     - ``u_partition_P``, slowness table (256 x 32)
   * - BIST_STATUS (0x030)
     - 16, 17
     - image buffers A and B (512 x 32)

Each fail flag is sticky for the run. The flags are cleared when BIST starts
and by a core reset. A core reset also stops a running BIST.

Scan test
---------

There are 32 chains in five groups, each group on its own scan clock in
shift. No chain crosses a group, and the reset synchronizers and retiming
registers are left out of the chains. The lengths are those of the
floorplan check.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift clock
     - Flops
     - ``scan_in``, ``scan_out`` bits
     - Flops a chain
   * - 0
     - ``scan_clk_top``
     - the top's, the host side included (1,588)
     - 0 to 7
     - 198 to 199
   * - 1
     - ``scan_clk_p0``
     - ``u_partition_0`` (3,285)
     - 8 to 13
     - 547 to 548
   * - 2
     - ``scan_clk_p1``
     - ``u_partition_1`` (3,285)
     - 14 to 19
     - 547 to 548
   * - 3
     - ``scan_clk_p2``
     - ``u_partition_2`` (3,285)
     - 20 to 25
     - 547 to 548
   * - 4
     - ``scan_clk_p3``
     - ``u_partition_3`` (3,285)
     - 26 to 31
     - 547 to 548

A test pattern runs as follows:

1. With ``core_clk``, ``host_clk`` and the scan clocks low, raise
   ``test_mode`` and ``scan_en``. Hold ``core_rst_n`` high from at least
   one scan period before the first shift edge.
2. Shift. The five scan clocks run at 40 ns with 50% duty and rise at 0,
   8, 16, 24 and 32 ns (``scan_clk_top``, then ``scan_clk_p0`` to
   ``scan_clk_p3``). Scan data changes on the falling edge of its group's
   clock and ``scan_out`` is strobed in the last 10 ns before the next
   rising edge. A full load takes 548 shift cycles, 21.92 us.
3. Dead period. After the last shift edge every scan clock stays low for one
   full period of 40 ns, and ``scan_en`` falls within it.
4. Capture. One pulse of ``scan_clk_top`` clocks every group through its
   multiplexer, while ``scan_clk_p0`` to ``scan_clk_p3`` stay low. The
   functional inputs are held by the tester, timed against
   ``scan_clk_top``.
5. Dead period. Every clock stays low and ``scan_en`` rises.
6. Shift again, unloading the captured state while the next pattern is
   loaded.

The dead period keeps the last shift edge of group 4 at 32 ns from falling
8 ns before the capture pulse, and it lets ``scan_en`` switch the
partitions' clock multiplexers while their inputs are low, so that the
switch cannot glitch. Active edges of different groups stay at least 6 ns
apart in shift. The protocol is given in :doc:`clocking`. After test mode,
both resets must be asserted before functional use, because every register
holds the last pattern.

Antennas and keep-outs
----------------------

Each abstract blocks every layer it uses over its whole outline, but for
the top's supply taps. The partition blocks Metal1 to TopMetal1, so the top
routes no signal over a partition, and the top keeps a 10 um halo around
each partition. The top blocks Metal1 to TopMetal1 over its outline, and
TopMetal2 everywhere but a corridor at each tap, as wide as the tap and
2 um more on each side, from the edge to the tap's inner end. The chip
routes nothing over the top and reaches each tap straight from the edge.
``make read-views`` draws a TopMetal2 wire from outside the die to each tap
of the committed abstract and fails unless it meets its own pin first, with
the layer's spacing free beside it. Both abstracts carry the antenna areas
of their pins.

The router of one level sees only the pins of the level below it, not the
gates and diffusion behind them. Each partition therefore has a diode at
the foot of every input pin that has a load (224 pins), and the top has a
diode beside every gate that a partition output drives. The top places no
diode at its own inputs, and its abstract gives the gate area of each of
its 348 inputs, so the chip's router must check and repair the wires that
reach them. Antenna repair in the top's routing left a diode on 29 input
nets (eight ``echo_tdata`` bits, four ``reg_addr`` bits, thirteen
``reg_wdata`` bits, ``scan_clk_top``, ``scan_clk_p0``, ``scan_clk_p1`` and
``scan_clk_p3``), whose pins therefore also show a diffusion area. The
supply ECO keeps them.

Changes after release 1.7
-------------------------

The top's RTL changes in three places around the resets, and the top is
laid out again; the partition and its views are release 1.7's. A chip
team must time the chip again with the top's new views
(``views/tfm_top/``).

* **Register port.** A write to SLOWNESS completes once it is in every
  partition's table, three ``core_clk`` edges after the edge that applies
  it, and a read of SLOWNESS or DELAY_DATA completes one ``core_clk`` edge
  after the partition's data returns. ``reg_ack`` of such an access can
  therefore rise one ``host_clk`` cycle later than in release 1.7
  (:doc:`interface`, Register port). A register read that completes less
  than one ``core_clk`` cycle before a core reset returns the register's
  reset value.
* **Host reset.** The core side of the handshake takes ``host_rst_n``
  through a two-flop synchronizer on ``core_clk`` as a synchronous clear,
  and the request's address and data have no reset. ``host_rst_n`` keeps
  setup arcs against ``host_clk`` and ``core_clk`` and no hold arcs in the
  top's func views.
* **Ingress.** After a core reset, ingress drops the rest of a shot only if
  the last beat it took before the reset was not a tlast beat. The flop
  that remembers it loads with each taken beat and is cleared only while
  ``host_rst_n`` and ``core_rst_n`` are low together, so, as in release
  1.7, a host reset alone does not change what a later core reset does.

Change notice, release 1.7
--------------------------

Release 1.7 lays both levels out anew from synthesis and replaces every
file of the hand-off; each manifest names the release 1.6 file that a file
replaces. A chip team must time the chip again with the new views. Outline,
pins, pin order and SRAM places of the partition, and the top's outline
and port positions, are release 1.6's, and ``make abstract-check`` finds
the partition's abstract of the same size, pins and obstructions.

* **REVISION.** A read-only register at 0x008 holds the layout revision in
  bits 7:0, 0x01 in release 1.7 (:doc:`interface`). Its bits come from eight
  pairs of ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells, named
  ``u_reg_core.u_revision.g_bit[N].u_high`` and ``u_low``, each pair abutting
  in one row near the register core. A metal-only revision moves bit N's
  net from one cell of its pair to the other on Metal1 and Metal2 and sets
  ``LAYOUT_REVISION`` in ``tfm_pkg`` to match; ``make revision-check`` then
  holds the netlists and the layout to the new value.
* **Spare cells.** Each level holds groups of two ``sg13g2_sdfrbpq_1`` and
  two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
  ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_4``, with their
  inputs tied low by the group's ``sg13g2_tielo`` cells, outputs open, fixed
  and under dont_touch (:doc:`floorplan`, Spare cells). The lists
  ``views/tfm_partition/tfm_partition_spares.txt`` (12 groups) and
  ``views/tfm_top/tfm_top_spares.txt`` (26 groups) give every instance, cell
  and place, and are handed off with the views. A metal-only ECO picks the
  nearest group to the fix, disconnects the inputs it needs from their tie
  net, connects them and the outputs on the routing layers alone, routes
  the changed nets again incrementally, and must then pass sign-off with
  ``[frozen]`` keeping the base layers. A spare flop's clock and reset must
  be taken off their ties as well.
* **Views.** Every view of both levels is new. The partition's Liberty
  views carry a ``max_transition`` of 0.5 ns on every input but ``clk`` and,
  on every output, its group's budget load as ``max_capacitance`` (30 to
  220 fF), which a chip that rebuilds the top must meet. The partition's
  inputs take a hold budget 0.1 ns before its mean clock arrival (release
  1.6: 0.4 ns), so its input arcs carry less hold delay. The partition's
  clock latency is 1.56 ns at slow and 0.63 ns at fast (release 1.6:
  1.35 ns at slow).
* **Supply.** The top's grid stage draws the supply entry, with the taps,
  pins and ring openings of release 1.6 (``build/tfm_top/pdn_taps.txt``).
* **Power.** 18.67 mW a partition and 80.80 mW the chip in the delay-solve
  window, and 13.78 mW a partition in the capture-and-sum window, with
  three clock gates in the top and one on each of the partition's four
  SRAM output registers (:doc:`clocking`, Clock gates). The SRAM wrapper
  ``tfm_sram`` has two new inputs, ``reset_hold`` and ``test_enable``,
  which the top ties low.
* **Hand-off.** The filled GDS are ``tfm_partition.gds`` (sha256
  758460043e29943763b95ec8f4c8148cf954b581d398b9edbd2c4aa46589c23f,
  replacing release 1.6's d5ff4eb2...c8fb) and ``tfm_top.gds``
  (bc5ab1e3154f84bfe846831c10bba40ebacf40118e5d8856e75509d91ab5368e,
  replacing f9fcc606...9270), from the release run at 5d063a5 (runs
  release-15 and top-release-15). Each manifest names the release 1.6
  file that each file replaces.

Change notice, release 1.6
--------------------------

Release 1.6 lays the partition out anew from synthesis, with ten more
clock gates, and keeps the top's layout. A chip team must time the chip
again with the new partition views.

* **Partition.** Ten clock gates on register groups that are idle in most
  cycles (:doc:`clocking`, Clock gates). The partition draws 21.72 mW in
  the delay-solve window, against release 1.5's 25.94 mW, 14.81 mW in
  the capture-and-sum window (21.37 mW) and 10.38 mW in the scan-shift
  workload (10.10 mW). The outline, pins, pin order and SRAM placement are
  release 1.5's, and ``make abstract-check`` finds the same size, pins and
  obstructions; the antenna figures of most pins changed.
* **Boundary.** Every output is driven by one ``sg13g2_buf_8`` within 27 um
  of its pin (13.1 to 26.9 um), placed by the main flow, where release 1.5's
  ECO had put them 54 to 173 um away. The inputs are timed with the top's
  measured transitions plus 25% (:doc:`floorplan`, Boundary budget and port
  buffers), and every data input has a hold budget 0.4 ns before the
  partition's mean clock arrival.
* **Clock.** The partition's mean clock latency is 1.35 ns at the slow
  corner (release 1.5: 1.21 ns). The top still drives the partitions'
  ``clk`` pins early by the old latency.
* **Views.** Every partition view is new, and so are the top's timing
  views, which are timed through them. Against release 1.5, the
  partition's input arcs carry the delay that the hold budget adds (up to
  1.31 ns on the setup of ``echo_data[109]`` at slow), four tables are new
  (setup and hold of ``tx_delay_in_valid``, which release 1.5 read only in
  an assertion and which now enables its clock gate), and the top's clock-to-output of ``scan_out[30]`` moves by
  up to 0.610 ns at slow (``scripts/compare_views.py`` against a32d519). The top's layout, abstract, netlists,
  SPEF and constraints are release 1.5's (the manifest entries say
  ``unchanged_since``); its GDS differs only inside the four partitions.
* **Checks.** The views agree with the flat partitions within 0.1 ns at
  every pin. The worst hold at the fast corner is +0.101 ns through the
  views and +0.092 ns over the flat chip, and out of the partitions'
  outputs at least +0.207 ns (release 1.5: +0.297 ns).

Hand-off GDS sha256: partition d5ff4eb2...c8fb (replaces
4a82c77a...1695), top f9fcc606...9270 (replaces 71142155...14ce). Each
manifest entry names the release 1.5 file that it replaces or equals.

Change notice, release 1.5
--------------------------

Release 1.5 changes the partition by an ECO on its routed database, and
with it the timing views of both levels. A chip team must time the top
again with the new views.

* **Partition.** Every output port is now driven by one ``sg13g2_buf_8``
  (84 cells added; nothing else moved or removed), sized for the loads
  that the routed top puts on the outputs. The partition's budget is taken
  from the top: output loads of 30 to 220 fF by port group and weaker
  driving cells on 20 input groups (``constraints/budget/``,
  :doc:`floorplan`, Boundary budget and port buffers). Its abstract keeps its size,
  pins and obstructions; the antenna figures of 85 pins changed.
* **Views.** The partition's output arcs are faster into heavy loads and
  slower into light ones: at the slow corner its clock-to-output tables
  differ from release 1.4's by up to 0.462 ns (``cfg_rdata[14]``), with
  new load points. The top's timing views change through them: the
  clock-to-output of ``scan_out[12]`` is 0.567 ns faster at slow, 0.305 ns
  at typ and 0.158 ns at fast, and other outputs fed from a partition
  output change less. Hold at the chip's receivers of those outputs must
  be timed again.
* **Top.** The top's layout, abstract, netlists, SPEF and constraints are
  release 1.4's (each manifest entry says ``unchanged_since``); its GDS
  differs only inside the four partitions. Its sign-off with the new views:
  every hold slack unchanged, 12 setup slacks lower by up to 0.083 ns
  (``scan_out[25]``, fed by ``u_partition_2/scan_out[5]``), worst setup
  +2.175 ns and hold +0.086 ns as before (run top-release-10).
* **Checks.** The partition's views now agree with the flat partitions
  within 0.1 ns at every pin (``make hierarchy-timing``). Hold out of the
  partitions' outputs at the fast corner rises, from +0.255 to +0.297 ns
  at least, flat and through the views (``make boundary-timing``).

Hand-off GDS sha256: partition 4a82c77a...1695 (replaces c9f761d6...a0ec),
top 71142155...14ce (replaces 65f90585...8487). Each manifest entry names
the release 1.4 file that it replaces or equals.

Change notice, release 1.4
--------------------------

Release 1.4 changes no file of the hand-off. The GDS, abstracts, timing
views, netlists, SPEF and constraints of both levels are byte for byte
release 1.3's (top GDS sha256 65f90585...8487, partition c9f761d6...a0ec).
What changes is where the kit's density rules are judged: on the merged
chip, not on the partition alone.

* The kit's global density rules are rules of a whole die, and their
  800 um windows span the partition's edges. The partition leaves
  TopMetal2 to the level above it, so no run on the partition alone can
  meet the global TopMetal2 rule (TM2.c, at least 25%).
* A run of the kit's density rules on the partition alone shows TM2.c at
  0.00% by design (run fill-signoff-2). In the chip, the top's TopMetal2
  fill over the partitions supplies that layer: 46.32% over the whole die,
  with no 800 um window marked on any layer (run top-fill-signoff-1).
* The chip's DRC and density rules must read the filled partition GDS of
  the hand-off (``tfm_partition.gds``), not an unfilled stream of the
  partition, and must run on the merged chip.
* The partition's own sign-off no longer runs the density rules; the
  top's runs them over the whole die, with the partitions' shapes and fill
  in it.

Change notice, release 1.3
--------------------------

Release 1.3 fills both levels, on release 1.2's layouts (commit 715a3c3).
The hand-off GDS of each level is now the filled one, and the manifest
names its sha256 beside the unfilled GDS that it replaces (top bb1f8bcd...5d4,
partition b7a3a415...fba2). The fill is described in :doc:`floorplan`.

* Metal fill on Metal1 to TopMetal1 in the partition, and in the top's own
  area (spine, channels, margins), with TopMetal2 over the whole die; Activ
  and GatPoly fill where no cell stands. All fill is on the layers'
  filler datatype 22. The metal fill is also in each level's fill-stage
  database and DEF, as DEF fill.
* No fill on TopMetal2 in the partition, nor within 3.0 um of the
  TopMetal2 corridor that the top's abstract leaves at each supply tap, so
  that a chip wire in a corridor is clear of the top's fill. The fill stays
  1.0 um (Metal1 to Metal5), 3.0 um (TopMetal1, TopMetal2) and 1.5 um
  (Activ, GatPoly) inside each outline, so that the chip's wires and fill
  may run up to the edge.
* Unchanged, byte for byte: every abstract and timing view under
  ``views/``, the netlists, SPEF and hand-off constraints. The databases
  differ from release 1.2's only by the fill, and each filled GDS without
  its fill equals release 1.2's on every layer (``make fill-xor``).

The top meets every global and local density rule of the kit, with the
partitions in it (run ``top-fill-signoff-1``). Fill adds capacitance that
neither this block's sign-off extraction nor the views carry. Timed with the
fill as a grounded net, which bounds its load, the flat chip keeps at least
+0.426 ns of setup and +0.117 ns of hold in every mode (run
``fill-timing-1``), and a chip team that extracts the filled GDS should see
the top's slack fall by up to about 0.55 ns in capture at the slow corner,
and less in func and shift.

Change notice, release 1.2
--------------------------

Release 1.2 adds the top's timing views of the test modes and the
constraints of every mode at the top's ports, on release 1.1's layouts
(commit 1d95228). The layout does not change: the GDS, abstracts, netlists,
SPEF and the hand-off constraints of both levels are byte for byte those of
release 1.1 (top GDS sha256 bb1f8bcd...5d4, partition GDS b7a3a415...fba2).

Views added, all of ``tfm_top``:

* ``tfm_top_shift_slow.lib``, ``tfm_top_shift_typ.lib`` and
  ``tfm_top_shift_fast.lib``: shift, every ``scan_in`` and ``scan_out`` bit
  against its own group's scan clock;
* ``tfm_top_capture_slow.lib``, ``tfm_top_capture_typ.lib`` and
  ``tfm_top_capture_fast.lib``: capture, every data port against
  ``scan_clk_top``;
* in the hand-off folder, built and named in the manifest,
  ``tfm_top_<mode>_<corner>_ports.sdc`` for func, shift and capture at each
  corner: each mode's constraints at the top's ports.

Views unchanged, byte for byte: the top's func views
``tfm_top_slow.lib``, ``tfm_top_typ.lib`` and ``tfm_top_fast.lib``, its
abstract ``tfm_top.lef``, every view of ``tfm_partition``, both levels'
netlists, SPEF and hand-off constraints ``<level>_<mode>.sdc``. No file was
renamed. The manifest now gives every timing view its mode (``func``,
``shift``, ``capture``, or ``all`` for the partition's).

A chip team loads ``tfm_top_<corner>.lib`` with ``tfm_top_func_<corner>_ports.sdc``
for func, ``tfm_top_shift_<corner>.lib`` with
``tfm_top_shift_<corner>_ports.sdc`` for shift and
``tfm_top_capture_<corner>.lib`` with ``tfm_top_capture_<corner>_ports.sdc``
for capture (see `Timing views`_). ``make read-views`` holds each mode's
views at the chip's ports to the flat design within 0.1 ns (see `Test modes
at the top's ports`_), and `Test-mode timing at the scan ports`_ gives the
scan ports' timing by group.

Change notice, release 1.1
--------------------------

Release 1.1 changes only the top's supply entry, by a metal-only ECO of
release 1.0's routed top (commit d120707). The partition, its layout, its
views and its sign-off are unchanged.

What changed, on TopMetal1, TopVia2 and TopMetal2 only:

* Each of the twelve taps now runs on TopMetal2 from the north or south
  edge to the inner edge of its net's ring, where it was a 10 um square on
  the ring.
* The ``VDD`` ring on TopMetal2 is open for 20 um around each ``VSS`` tap.
  Under each opening a TopMetal1 bridge carries ``VDD``, joined to the ring
  by a TopVia2 array of 30 cuts at each end.
* The twelve supply pins ``VDD_tap_0`` to ``VDD_tap_5`` and ``VSS_tap_0`` to
  ``VSS_tap_5`` are now two pins, ``VDD`` and ``VSS``, each with its six
  taps as ports.

.. list-table::
   :header-rows: 1

   * - Release 1.0 pins
     - Release 1.0 shape (um)
     - Release 1.1 pin
     - Release 1.1 shape (um)
   * - ``VDD_tap_0`` to ``VDD_tap_2``
     - 10 by 10, y 2,391.84 to 2,401.84
     - ``VDD``
     - 10 wide, y 2,391.84 to 2,404.08
   * - ``VDD_tap_3`` to ``VDD_tap_5``
     - 10 by 10, y 2.24 to 12.24
     - ``VDD``
     - 10 wide, y 0 to 12.24
   * - ``VSS_tap_0`` to ``VSS_tap_2``
     - 10 by 10, y 2,376.84 to 2,386.84
     - ``VSS``
     - 10 wide, y 2,376.84 to 2,404.08
   * - ``VSS_tap_3`` to ``VSS_tap_5``
     - 10 by 10, y 17.24 to 27.24
     - ``VSS``
     - 10 wide, y 0 to 27.24

Every tap keeps its x span: 576.77 to 586.77, 1,702.85 to 1,712.85 and
2,828.93 to 2,838.93 um for ``VDD``, 541.58 to 551.58, 1,738.04 to
1,748.04 and 2,793.74 to 2,803.74 um for ``VSS``.

.. list-table::
   :header-rows: 1

   * - View of ``tfm_top``
     - Release 1.1 against 1.0
   * - GDS
     - changed: supply entry on TopMetal1, TopVia2 and TopMetal2
   * - LEF abstract
     - changed: pins ``VDD`` and ``VSS`` in place of the twelve tap pins,
       and the TopMetal2 blockage opened at each tap
   * - Liberty, three corners
     - changed: ``pg_pin`` ``VDD`` and ``VSS`` in place of the twelve. The
       same 1,767 timing tables, every value within 0.05 ps of release
       1.0's (two fast-corner tables are sampled at one index point fewer)
   * - netlist with supply pins
     - changed: ports ``VDD`` and ``VSS`` in place of the twelve
   * - SPEF, three corners
     - changed: 15 nets near the new TopMetal1 bridges gain up to 0.07% of
       their capacitance
   * - netlist without supply pins
     - unchanged, byte for byte
   * - SDC of the three modes
     - unchanged, byte for byte
   * - views of ``tfm_partition``
     - unchanged

``make compare-views`` gives the pin and timing-table comparison. Sign-off's
frozen check compares the ECO's layout with release 1.0's routed top. It
finds no cell added, removed, resized or moved, no change to the netlist,
the clock tree, the signal pins or the outline, and no change on any metal
or cut layer other than to the two supply nets, which are the 2 nets it
counts as rerouted. No signal net was rerouted. Every timing figure of
sign-off and of the flat timing equals release 1.0's. The top's drop rises
from 0.239% to 0.264% on ``VDD`` and from 0.211% to 0.231% on ``VSS`` in the
delay-solve phase, because the supply now enters at the edge and ``VDD``
passes under each ``VSS`` tap.

Open items and limitations
--------------------------

Both levels are signed off at the release bars (runs release-15 and
top-release-15, release 1.7), with the kit's density rules judged on the
merged chip. The pending list (``signoff/pending``) holds the project's
own rows for the reset ports that the view checks report and don't judge,
each with its figure and run. The release has the following open items and limitations:

* Sign-off's ``utilisation_pct`` reads 130% for the partition, because it
  takes the core from the cut rows. The floorplan check gives 52.9% of the
  free core against the target of 53% on release 1.0's placement.
* The chip's scan-shift drop counts the partitions at their delay-solve
  power (18.67 mW each) instead of their scan-shift power (9.85 mW), so it
  overstates the drop.
* The partition has no TopMetal2 fill and reads 0% on that layer alone;
  the top fills TopMetal2 over it, and the density rules are judged on the
  merged chip (change notice of release 1.4).
* The kit's extra rules, which the release runs leave out at the top, ran
  clean in sign-off on both filled levels of release 1.7 (862 rules each,
  runs signoff-17-2 and top-extra-6), the top's with the partitions taken
  as signed off. The same deck in deep mode (``make extra-rules-deep``)
  also finds no marker in its 272 rules on the filled top (run
  extra-deep-5).
* Fill adds capacitance that no timing view carries: see the change notice
  of release 1.3.
* The SRAM layouts of the kit hold placeholder bit cells that have no
  shapes. The GDS merge accepts them by name, so a chip-level layout check
  will see them as empty cells.
* The views can't carry the resets' bound, an exception without clock
  latency: at the top's ports they read the resets up to 2.56 ns better
  than the flat design, and through the partition's views the top reads
  ``rst_n`` up to 1.29 ns better (run project-checks-17-4). Reset timing comes from the top's own
  sign-off and the flat check, not from the views.
* Timed from its views at its pins, the top reads up to 0.257 ns less
  slack than its sign-off at outputs launched by its own registers, whose
  sign-off credits the clock tree shared with the reference register.
* The partitions' data inputs take a hold budget 0.1 ns before their mean
  clock arrival. The top of release 1.7 clocks ``u_partition_2`` 0.115 ns
  after the earliest top flop that launches into it in capture mode at the
  slow corner, and the current top clocks every partition before that flop
  by at least 0.043 ns. Hold across the boundary is judged by the flat
  checks, which pass with +0.091 ns at fast and +0.363 ns at slow
  (:doc:`clocking`, Boundary hold).
* A clock gate held open changes nothing at the ports and survives every
  port-level test (rows G4 and G10 of :doc:`design_review`). Only the
  power breakdown shows that the gates close.
* No metal-only change of REVISION has been drawn as a trial. That a
  change on Metal1 and Metal2 sets any value rests on the abutting tie
  pairs that ``make revision-check`` checks.
* The partition's inputs are timed with the top's measured transitions
  through a pin load at each input, because sign-off wants a driving cell
  on every input and a driving cell takes precedence over an input
  transition in the timer. The load also slows the driving cell, whose
  delay then counts in the input paths, which is pessimistic.
* The input arcs of the timing views start at the pin, with no driver. The
  chip must time its own drivers.
* Four mutants survive the mutation check of the release runs, all in
  the partition (run release-15, as since release-3); the top's draw is
  caught in full (top-release-15). The partition testbench, which sign-off
  counts outside its release runs, catches three of the four (run
  signoff-17-2). The one left changes nothing that the specification
  defines at the ports (:doc:`verification`). The
  BIST fail path is tested only with the stuck read-data bits of the
  project's SRAM models, one macro at a time. The full list of what is not
  covered is in :doc:`verification`.
* The bench checks the exact reset release and register access latencies
  only with its own phase-locked clocks (10 ns and 40 ns, the host edges
  3.7 ns off the core edges). With other phases a synchronizer may take one
  edge more, as :doc:`interface` states.
* Reset is verified only with the clocks running.
* A reset that falls within the setup and hold window of a clock edge
  can't be simulated with zero delays. The handshake's and the ingress
  marker's behaviour then rests on their structure, which the crossing
  reasons of the top's sign-off state and which sign-off checks as
  structure only. Ingress and the front end both sample ``echo_tready`` as
  a core reset clears it, so on the edge that the reset meets one of them
  can take a beat that the other does not, and the next shot can then be
  misnumbered.
* The bench's ``resets`` run ends 5.35 ms into simulation, against its
  6 ms watchdog, and takes about 15 s on the RTL.
* A host reset that overlaps a core reset, the one case that clears the
  ingress marker, is not tested.
