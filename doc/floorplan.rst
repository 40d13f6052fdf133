Floorplan
=========

The design is laid out in two hardened levels. The partition is placed and
routed first, with its own SRAMs, power grid, clock tree and scan chains, and
the top places four instances of it from its abstract and timing views.

Partition
---------

.. figure:: ../runs/tfm_partition_routed.png

   The routed partition, north up.

The partition is a hard block of 1,650.24 um by 971.46 um. The two echo banks
stand side by side along the north edge, the delay table and the slowness
table sit in the south-east corner, and the logic fills the L-shaped region
between them. Every signal port is on the west part of the south edge, which
faces the spine of the top.

Outline
~~~~~~~

The core is inset 10.08 um from the east and west edges and 11.34 um from the
north and south edges. These insets put the core's corner on the 0.48 um site
grid and on the 3.78 um row grid.

The width comes from the echo banks. Each is 784.48 um wide, so the pair needs
1,568.96 um. A gap of 60.80 um between them holds a halo on each side, and with
the two insets the die is 1,650.24 um wide. The core is then 1,630.08 um wide,
which is 3,396 sites.

The height comes from the placed cell area at ``CORDIC_STAGES`` = 10.
Utilization is defined as standard-cell area, without fill or decap cells,
over the core area less the SRAM area of 841,326 um2, and the target of 53%
applies to the placed block. Scan flops and the buffers of placement repair
add about 21% to the synthesized area, so the synthesized area cannot size
the outline. With 372,917 um2 of placed cells
(``runs/2026-12-22-partition-placement.rst``) the core needs
372,917 / 0.53 + 841,326 = 1,544,943 um2, which is 947.8 um of height.
Rounded up to 251 rows of 3.78 um, the core is 948.78 um high and the die
971.46 um.

The free core is 705,260 um2. The synthesized cells (305,222 um2, run
sizing-2) fill 43.3% of it at the floorplan, and the placed cells
(373,083 um2, run place-2) fill 52.9%. The halos take a further
122,800 um2 out of the rows, so the rows are 64% full.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_echo_bank_0``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 10.08, 623.66
     - south
   * - ``u_echo_bank_1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 855.36, 623.66
     - south
   * - ``u_delay_table``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 855.36, 11.34
     - north
   * - ``u_slowness_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
     - 408.48, 11.34
     - north

All signal pins of these macros are on one long edge, so each macro is turned
to face the logic. The echo banks are flush with the core's north edge and
with its east and west edges. The delay table is flush with the south-east
corner of the core, and the slowness table stands one halo west of it. The
macros are placed on the site grid and fixed.

No rows lie within 30 um of a macro. That halo keeps the channel in front of
each pin edge free for routing.

Ports
~~~~~

The signal ports lie on the south edge from x = 12 um to x = 379 um, west of
the slowness table's halo. They alternate between Metal2 and Metal4 at an
even step of about 1.19 um, each on its nearest track, and they follow the
order of the interfaces from west to east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Interface
   * - ``echo_data``, ``echo_valid``
     - echo capture, at the west end
   * - ``tx_delay_in_*``, ``tx_delay_out_*``
     - transmit delay broadcast
   * - ``partial_sum``, ``partial_valid``
     - partial sums
   * - ``ctrl_*``
     - commands and status
   * - ``cfg_*``
     - configuration access
   * - ``bist_*``
     - memory BIST
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - test controls and chains
   * - ``rst_n``, ``clk``
     - reset and clock, at the east end of the row, which is nearest the
       middle of the logic

Power grid
~~~~~~~~~~

The nets are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and ``VDDARRAY!``
join ``VDD``, and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on every row boundary
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps over each SRAM
     - 2.2
     - 15.12
   * - TopMetal1
     - vertical straps over the whole core and out to the outline, north and
       south, also the block's supply pins
     - 2.2
     - 70.38

The rails drop straight to the TopMetal1 straps through via stacks. The SRAMs'
supply pins run north on Metal4, and their ``VDD!`` pins are only 38.8 um
long, so the Metal5 straps over each SRAM have a pitch under half that length
and cross every such pin twice. The Metal5 straps join the TopMetal1 straps
above them. Metal5 carries no straps over the logic, because the grid
generator could not connect the rails around them and the layer is the
highest one left for signals. The top joins the TopMetal1 pins from its own
TopMetal2 grid, and continues each of them in a TopMetal1 strap of its own at
both ends of the outline. The pitch of 70.38 um is a 24th of the distance
between the west and east partitions at the top (1,689.12 um), so that one
pattern of top straps meets the pins of all four.

Scan chains
~~~~~~~~~~~

Every flop becomes a scan flop under its own name once the power grid is in.
After global placement the flops are split into six stripes of equal count
from west to east, and chain i takes stripe i. Each chain runs north through
the west half of its stripe and back south through the east half, in bands
of two rows, so that both ends are near the ports. A buffer drives
``scan_out[i]`` in place of the tie cell of the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Flops a chain
   * - 6
     - 3,285
     - 547 to 548

Clock tree
~~~~~~~~~~

The tree is built on the placed block from the ``clk`` port to the 3,285
flops and the eight clock pins of the SRAMs. Leaf clusters hold at most eight
sinks, which is the fan-out limit of the library, and the skew bound of
0.2 ns keeps the tree balanced with no skew spent on timing. The port budgets
are read again once the tree stands, because they count from the mean clock
arrival at the registers. Repair then runs at the slow and the fast corner
with a setup margin and a hold margin of 0.1 ns each.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run route-1)
   * - Buffers
     - 499 (sg13g2_buf_4, _8 and _16, one sg13g2_buf_2)
   * - Leaf buffers
     - 416
   * - Levels from ``clk`` to a sink
     - 5 to 6
   * - Clock wire
     - 60.3 mm

Insertion delays are given in :doc:`clocking`.

Routing
~~~~~~~

Signals route on Metal2 to Metal5, and the supply grid reaches TopMetal1.
Tracks on Metal1 to Metal5 follow the cell pins, 0.48 um apart in x and
0.42 um apart in y. The global router removes 65% of the capacity of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5, because the cell pins crowd the
lower layers.

Before global routing a diode (``sg13g2_antennanp``) is placed at the foot of
every input port that has a load, 224 in all. The router of the top sees
only the block's pin, so without this diode a long top-level wire would
charge the gates inside. Timing is repaired on the global routes, and
antennas are repaired with a ratio margin of 30%. After detailed routing the
timing is repaired once more on extracted wires, with the same margins. That
step uses a command of the router's own, which is kept in ``tools/``.

Fill cells (``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``) close the rows.
Decap cells are left out, because they break the Metal1 spacing rule. The parasitics are extracted once
with the kit's nominal rules, and the views of the slow, typical and fast
corners scale the capacitance by 1.12, 1.0 and 0.88, which is the spread of
the kit's other rule sets.

.. list-table::
   :header-rows: 1

   * - Stage (run route-1)
     - Setup slack (ns, slow)
     - Hold slack (ns, fast)
     - Other
   * - Clock tree
     - +0.845
     - +0.102
     -
   * - Global route
     - +0.647
     - +0.076
     - no overflow
   * - Detailed route
     - +0.530
     - +0.121
     - 0 router violations, 0 antenna violations, 589 hold buffers

Boundary budget and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is closed against the loads and drivers that the routed top
gives its ports, from its first layout stage on.

**Measured boundary.** ``make boundary-table`` times the routed top
(``final.v`` with its slow-corner parasitics) with the partition's view
that the top's layout was built against, in func, shift and capture. It
writes ``constraints/budget/tfm_partition_boundary_table.txt``, a generated
file. For each output, the table gives the top's wire and sink pins; for each
input, the transition there and the cells that drive it. Each figure is the
worst of the four instances and the three modes (run boundary-table-1).

- Outputs: 12.6 to 172.9 fF, median 84.6 fF. 83 of the 84 outputs are above
  20 fF, and 29 of them are above 100 fF.
- Inputs: transitions up to 1.17 ns (``scan_in``). The top drives many
  inputs from ``sg13g2_buf_1`` cells and from flip-flop outputs of drive 1.

**Budget.** ``make boundary-budget`` writes
``constraints/budget/tfm_partition_boundary.sdc`` from the table, also a
generated file, and ``tfm_partition_common.sdc`` reads it ahead of the port
delays, so every layout stage, the views and sign-off time the same budget.
A port that no group of the budget covers stops the constraints.

- Each output group's load is its worst measured load plus 25% for a
  derivative's wiring, rounded up to 10 fF (30 fF for ``partial_valid`` up
  to 220 fF for ``tx_delay_out_data``).
- Each input group's driving cell is ``sg13g2_buf_4``, unless the top drives
  the group with a weaker cell. A weaker cell's drive is the number at the
  end of its name; a flip-flop or gate of drive 1 counts as ``sg13g2_buf_1``.
  20 input groups take ``sg13g2_buf_1`` or ``sg13g2_buf_2``.
- Each input group also carries the top's wire as a pin load. The load is
  the one at which the group's driving cell, at the slow corner, gives the
  group's worst measured transition plus 25%, rounded up to 10 fF. Sign-off
  wants a driving cell on every input, and in the timer a driving cell takes
  precedence over an input transition, so the transition is set through
  the load. ``scan_in`` gets 240 fF for 1.47 ns, ``echo_valid`` 90 fF for
  0.54 ns.

The sign-off configuration's ``[[timing.port]]`` entries carry the same
output loads and input drivers. ``make boundary-check`` measures the top
again and holds the table, the constraints and those entries to one
another. A configuration that keeps 20 fF on ``tx_delay_out_data`` fails it
(``make boundary-check-bad``).

**Port buffers.** Every output port is driven by one ``sg13g2_buf_8``, which
drives the port alone and whose output pin lies within 27 um of the port's
pin (``PARTITION_PORT_REACH``). In the kit's slow table, this cell's delay
departs from the straight line through its first two load points (1 fF and
187 fF) by at most 17 ps up to 312 fF, for input transitions up to 0.33 ns.
So the view's straight line between its load points holds across the
budget.

The buffers are placed by the main flow, before global placement
(``flow/partition/port_buffers.tcl``). The core's south edge lies 11.34 um
above the pins and a row is 3.78 um high, so only the first four rows in
front of each output group lie within reach. A slot planner fills those
rows from west to east and then slides each buffer back towards its own
pin. The buffers are fixed and kept from resizing, so the placer, the clock
tree and every repair work around them. The six chain outputs' slots are
held by placement blockages until the scan stitch, which ends each chain in
its port's buffer and moves it into its slot. The placed and final stages
stop on any output that breaks the rule, and the final stage lists each
port's buffer and distance in ``build/tfm_partition/final_port_buffers.txt``.

In release 1.6 the 84 buffers stand 13.1 to 26.9 um from their pins, median
21.6 um (runs route-16 to route-21, and release-12). Release 1.5 added the
same buffers by an ECO on the routed partition, whose full rows put them 54
to 173 um away.


Top level
---------

.. figure:: ../runs/tfm_top_routed.png

   The routed top, north up, supply grid hidden.

The top is a rectangle with one partition in each corner and a horizontal
spine between the two pairs. ``u_partition_0`` and ``u_partition_1`` stand in
R0 above the spine and ``u_partition_2`` and ``u_partition_3`` in MX below it,
so the port edge of every partition faces the spine. The spine holds the top's
logic and the two image buffers.

Outline
~~~~~~~

The core is inset 30.24 um from every die edge, which is 63 sites and 8 rows,
so the core's corner lies on both grids. The inset holds the supply ring.

The width is fixed at 3,400 um. Two partitions of 1,650.24 um and the two
insets take 3,360.96 um, and the core's east edge falls on the last whole site
at 3,369.60 um. The partitions are flush with the core's east and west edges,
which leaves a centre channel of 38.88 um between each pair.

The height follows from the partition's height and a spine of 400 um. The
spine must hold an image buffer (191.34 um), its halo on both sides, the
partitions' halo above it and a band of logic below it for the accumulator,
egress and register port. The core height, twice the partition's height plus
the spine, is rounded up to whole rows of 3.78 um. With the partition at
971.46 um, 2 x 971.46 + 400 = 2,342.92 um rounds up to 620 rows
(2,343.60 um), so the spine is 400.68 um and the die 2,404.08 um high. The
floorplan script takes the partition's size from its abstract, so the die
follows the partition.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
   * - West or east die edge to a partition
     - 30.24, 30.40
   * - North or south die edge to a partition
     - 30.24
   * - Between the partitions of a pair
     - 38.88

Every gap between partitions, and between a partition and the die edge, is at
most 40 um.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Halo (um)
   * - ``u_partition_0``
     - ``tfm_partition``
     - R0
     - 30.24, 1,402.38
     - 10
   * - ``u_partition_1``
     - ``tfm_partition``
     - R0
     - 1,719.36, 1,402.38
     - 10
   * - ``u_partition_2``
     - ``tfm_partition``
     - MX
     - 30.24, 30.24
     - 10
   * - ``u_partition_3``
     - ``tfm_partition``
     - MX
     - 1,719.36, 30.24
     - 10
   * - ``u_image_buffer_a``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 2,476.32, 1,179.36
     - 20
   * - ``u_image_buffer_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 2,932.80, 1,179.36
     - 20

The spine runs from y = 1,001.70 um to y = 1,402.38 um. The partition ports
lie on the west part of each partition's port edge. The west pair's ports
therefore meet the spine near the west edge, where echo ingress and the west
pair's echo bus are placed, and the east pair's ports meet it just east of the
centre channel, next to the sequencer, geometry, transmit-delay broadcast and
the east pair's echo register.

The image buffers stand side by side along the north side of the spine, under
the east part of ``u_partition_1``, where no partition port reaches the
spine. Their pins are on their south edge and face the band of logic below
them, which is left for the BIST controller, image egress and register port
towards the east edge. The accumulator has the open spine west of the
buffers. Buffer B ends 20 um short of the core's east edge.

Each macro carries its halo, and no row lies within it. The 10 um halo of the
partitions leaves a row band of about 19 um in each centre channel for the
buffers of the test signals.

Spine, ingress and boundary drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine holds all of the top's logic because every partition port faces
it. The instrument's integration fixes the outline and the port positions,
with the echo bus entering on the west edge and the register port and the
image stream on the east edge, so the spine is the one region that every
path between a port, a partition and the image buffers crosses. Its height
of 400 um is the image buffer's height with its halos, plus a band of logic
for the accumulator, egress and register port.

Echo ingress stands at the west end of the spine, next to the ``echo_*``
pins and under the west pair's ports. Each ``west_data`` register drives the
same lane into ``u_partition_0`` above the spine and ``u_partition_2`` below
it, so placement sets it at mid-height of the spine (x 30 to 175 um), and
its net crosses the spine once. The ``east_data`` registers are placed at
mid-height between the west pins and the centre channel (x 1,029 to
1,603 um), where the path from the pins meets the east pair's ports on the
far side of the channel. The ingress registers are not
copied for each side of the spine. The partitions' views bound every input's
transition at 0.5 ns (:doc:`integration`, Timing views), and the top's
repair meets the bound with buffers alone: on the routed top of release 1.7
every partition input is at most 0.23 ns at the slow corner, where release
1.6 reached 1.06 ns on ``echo_data`` and 1.17 ns on ``scan_in`` (``make
boundary-table``). A copy would add 256 flops clocked in every capture
cycle and gain nothing the buffers do not give.

The eight pairs of REVISION tie cells stand in eight stacked rows where
placement first put them, near the register core's read multiplexer. Each
pair abuts, its tie-high cell west of its tie-low cell, and both are fixed
and kept from repair, so that moving a bit's net from one cell to the other
needs only Metal1 and Metal2 (``make revision-check``).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
     - Layers
   * - ``echo_*``, ``core_clk``, ``core_rst_n``
     - west
     - spine, 1,011.70 to 1,392.38
     - Metal3, Metal5
   * - ``image_*``, ``reg_*``, ``host_clk``, ``host_rst_n``
     - east
     - spine, 1,011.70 to 1,392.38
     - Metal3, Metal5
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - south
     - centre channel, 1,680.96 to 1,718.88
     - Metal2, Metal4

The west and east spans stop 10 um short of the partitions. The 71 test pins
fit the centre channel at two tracks apart on each of the two layers. Within
its span each pin is placed for the shortest wires.

Power grid
~~~~~~~~~~

The nets are ``VDD`` and ``VSS``, with the SRAM pins joined as in the
partition.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on every row of the spine and the channels
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps over each image buffer
     - 2.0
     - 20
   * - TopMetal1
     - vertical straps over the spine and the channels, in line with the
       partitions' pins, and from those pins to the ring; ring sides east
       and west; a bridge under each opening of the ``VDD`` ring
     - 2.2, ring and bridge 10
     - 70.38
   * - TopMetal2
     - horizontal straps across the whole die, ring sides north and south,
       supply taps
     - 6.0, ring and tap 10
     - 60

The ring lies 3 um outside the core, with ``VSS`` inside and ``VDD`` outside
and 5 um between them. The partitions' own TopMetal1 straps are their supply
pins and run the full height of their outlines. The top's TopMetal1 straps
have the same width and pitch and stand in line with them, so that each
column of straps runs unbroken from the ring on the north side, through a
partition, the spine and the partition below it, to the ring on the south
side: the top's straps stop at the outlines and meet the pins end to end, and
short TopMetal1 pieces join the pins that face the ring to the ring side of
their net through TopVia2 arrays. The TopMetal2 straps cross the partitions
and drop vias onto the pins. The rails join the TopMetal1 straps through via
stacks, and the Metal5 straps over the image buffers cross their Metal4
supply pins and join TopMetal1.

The first grid had its TopMetal1 straps in the spine only, so the taps on the
ring reached the core only along the ring to its corners, and the drop was
22 mV on ``VDD`` and 33.7 mV on ``VSS`` (run top-signoff-2). With the columns
it is 2.7 and 2.4 mV at the same power (113.4 mW, run ir-columns-1).

Supply enters at six taps a net on TopMetal2, three on the north edge and
three on the south edge, each on the TopMetal1 column of its net nearest to
one sixth, one half and five sixths of the die width, so that its current
goes straight down a column. Each tap is a 10 um wide TopMetal2 shape from
the die edge to the inner edge of its net's ring, 12.24 um deep for ``VDD``
and 27.24 um for ``VSS``, and the six taps of a net are the ports of one pin,
``VDD`` or ``VSS``. A chip's TopMetal2 wire meets a tap at the edge and
crosses no other metal.

The ``VDD`` ring is the outer one, so it opens around each ``VSS`` tap. The
opening leaves 5 um on each side of the tap, the ring spacing and more than
twice the layer's 2 um rule, and is 20 um long. Under it a TopMetal1 bridge of
the ring's width carries ``VDD``, and a TopVia2 array of 12 um by 10 um
(6 by 5 cuts) joins it to the ring at each end. In the drop analysis of
release 1.0 the ring carried at most 6.7 mA at a ``VSS`` tap, against the
300 mA of 30 cuts at the layer's 10 mA a cut and the 150 mA of 10 um of
TopMetal1. The bridge and its arrays have about 0.21 ohm, against 0.03 ohm
for the 20 um of ring they replace, which adds at most about 1.2 mV at that
current.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - Tap (um)
     - Source y (um)
   * - ``VDD``
     - TopMetal2
     - 581.77, 1,707.85, 2,833.93
     - 10 wide, y 2,391.84 to 2,404.08 (north) and 0 to 12.24 (south)
     - 2,402.96 (north), 1.12 (south)
   * - ``VSS``
     - TopMetal2
     - 546.58, 1,743.04, 2,798.74
     - 10 wide, y 2,376.84 to 2,404.08 (north) and 0 to 27.24 (south)
     - 2,402.96 (north), 1.12 (south)

The power-grid stage (``flow/top/pdn.tcl``) draws the entry right after the
rings and straps, before the cells are placed, so the router keeps every
signal wire clear of the taps, the openings and the bridges. The tap width,
the clearance and the length of a bridge's via array are the stage's
settings ``TOP_TAP_WIDTH``, ``TOP_TAP_CLEARANCE`` and
``TOP_BRIDGE_VIA_LENGTH`` in ``flow/top.mk``. The stage stops if a tap or a
bridge comes within the layer's spacing of another net's grid, of a pin or of
a partition. Releases 1.1 to 1.6 drew the same entry as a metal-only stage on
the routed top.

The taps move with the outline. The grid stage writes the taps of the
current outline to ``build/tfm_top/pdn_taps.txt``, each fed where it leaves
the die, halfway between the edge and the outer ring (sign-off takes the
10 um square of the tap at the edge around that point). The sources of the
IR drop analysis in ``signoff/tfm_top.toml`` must be kept equal to them. The
supply check (``make check-supply``) compares the two (``supply_taps``),
checks that each tap reaches its edge (``supply_pins``), and checks that
every partition pin meets a top strap at both ends (``supply_joins``).

Drop budget
~~~~~~~~~~~

The requirement is a static drop of at most 2% of the supply on each rail, at
1.25 times the power of each workload, from the taps to any cell. A cell in a
partition sees the top's drop at the partition's pins plus the partition's
own drop, so the two levels add. At the workloads' own power the budget is
2% / 1.25 = 1.6%, and it is split evenly, 0.8% (9.6 mV) for each level, which
is the ``ir_drop_pct`` limit of both sign-off configurations. Sign-off judges
each level against its share. The chip total, (partition drop + top drop) x
1.25 on each rail, is the project's own figure, computed from the per-rail
drops of the sign-off runs and given in the README for both workloads.

Scan chains
~~~~~~~~~~~

Group 0 has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Every
flop of the top becomes a scan flop after the power grid is built, except
those that must stay out of the chains:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Flops
   * - ``*_sync.*``
     - reset synchronizers, and the request and acknowledge synchronizers of
       the register port
   * - ``*.partition_reset_q*``
     - reset retiming registers of the partitions

The host-side flops of the register port are in the chains, since they run on
``scan_clk_top`` in test mode. After global placement the flops are sorted by
x and cut into eight stripes of equal count, and chain i takes stripe i from
the west. Each chain is ordered as in the partition, except that no
host-side register (``u_reg_host.*``) may end a chain: in func mode
``scan_out`` is timed against ``core_clk``, so a chain that ended on a
``host_clk`` register would make its ``scan_out`` a clock crossing. Where the
order puts one last, the last flop of the chain that is not host-side moves
to the end. A buffer driven by the last flop takes over ``scan_out[i]`` from
the RTL's tie cell.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan flops
     - Flops a chain
     - Left out
   * - 8
     - 1,588
     - 198 to 199
     - 14

Clock tree
~~~~~~~~~~

The tree is built with all three modes loaded, each at the slow and the fast
corner, so that the builder sees ``scan_clk_top`` behind the test clock
multiplexers as well as ``core_clk``. A tree built in func mode alone leaves
the host-side flops about 1 ns ahead of group 0 in capture and the
partitions' registers up to 0.75 ns behind it, which cost 0.82 ns of hold
before repair (run top-route-1). Leaf clusters and the skew bound are as in
the partition. Each partition's ``clk`` pin is counted with the insertion
delay that its timing view gives, so that the partitions' registers line up
with the top's.

Repair then runs in every mode at both corners with a setup margin of 0.1 ns
and a hold margin of 0.15 ns. The hold margin is above the partition's
because hold slack falls between the tree and sign-off, as diodes are added
and the wires are extracted, and the top has no repair after detailed
routing. With 0.1 ns the path into ``u_image_buffer_a`` kept only 0.067 ns
at sign-off. The higher margin
costs about 80 hold buffers and no setup slack (run top-route-1).

.. list-table::
   :header-rows: 1

   * - Tree (run top-route-1)
     - Sinks
     - Buffers and inverters
   * - ``core_clk``
     - 1,527
     - 258
   * - ``host_clk``
     - 83
     - 15
   * - ``scan_clk_top`` and ``scan_clk_p0`` to ``scan_clk_p3``
     - 10
     - 23

The ``core_clk`` sinks are the top's flops outside the host side, the four
clock pins of the image buffers and the four partitions' ``clk`` pins. The
scan clocks reach only the test clock multiplexers. Insertion delays are
given in :doc:`clocking`.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal1, and the supply grid reaches TopMetal2.
Tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um apart in y, as
in the partition, and the global router's capacity is reduced in the same
way, with Metal4 to TopMetal1 at 15%. The partitions' abstracts block every
layer up to TopMetal1 over their outlines, so the top's signals run only in
the spine and the centre channels.

Before global routing a diode is placed beside every top-level gate that a
partition output drives, 349 in all. The driver's diffusion is inside the
partition, where the router cannot see it, so a long top-level wire would
otherwise charge the gate alone. Antenna repair at global routing added 12
diodes and the detailed router 13 more (run top-route-1).

.. list-table::
   :header-rows: 1

   * - Stage (run top-route-1)
     - Setup slack (ns, slow)
     - Hold slack (ns, fast)
     - Cells
     - Other
   * - Clock tree
     - +2.141
     - +0.151
     - 9,629
     - 144 hold buffers
   * - Global route
     - +2.063
     - +0.110
     - 10,160
     - no overflow
   * - Detailed route
     - +1.950
     - +0.116
     - 10,173
     - 0 router violations, 0 antenna violations

Slack after the tree is the worst over the three modes. The global router
reports 730 gcell edges above the adjusted capacity, all with free tracks.
Fill and extraction are as in the partition.

Spare cells
-----------

Both levels carry groups of spare cells for functional changes made in metal
alone. Every group holds the same cells, with each input tied low by a tie
cell of its own group and each output left open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
   * - sg13g2_sdfrbpq_1
     - 2
     - 10
   * - sg13g2_nand2_1
     - 2
     - 4
   * - sg13g2_nor2_1
     - 2
     - 4
   * - sg13g2_inv_1
     - 2
     - 2
   * - sg13g2_mux2_1
     - 2
     - 6
   * - sg13g2_a21oi_1
     - 2
     - 6
   * - sg13g2_buf_4
     - 2
     - 2
   * - sg13g2_tielo
     - 5
     - none

The flop is the scan flop that the scan swap makes of the design's flops.
Its clock, reset, data, scan data and scan enable are all tied low, so each
spare flop is held in reset with no clock. The 34 inputs of a group share
five tie cells, seven or six to each, within the library's fan-out limit of
eight. Instances are named ``spare_<group>_<cell>_<n>`` and the tie nets
``spare_<group>_tie_<n>``, and the flow, the scan stitch and the checks
tell the spares apart by this prefix alone.

A group takes two abutting rows and an outline of 38.40 um by 7.56 um. Where
the rows are too narrow for it, as in the top's centre channels (18.72 um),
the same cells take five rows and an outline of 16.80 um by 18.90 um.

Placement
~~~~~~~~~

The global placement stage places the groups right after global placement,
in rows clear of the SRAMs, the partitions and their halos and of fixed
cells. Each cell is fixed and carries dont_touch, and so does each tie net,
so detailed placement, the clock tree, every repair and the router leave
them as placed. Every later stage checks the groups against the list that
the global placement stage wrote and fails on any change. The final stage
writes ``final_spares.txt`` (instance, cell, x and y in um, orientation),
which ``make handoff`` hands off as ``<level>_spares.txt`` and which is
committed under ``views/``.

The spare flops keep dont_touch through the clock tree stage. Their clock
pins are tied and lie on no clock net, and the tree builder passed them by
at both levels.

Reach
~~~~~

Every row site must lie within 250 um of a group, measured as the Manhattan
distance from the site's centre to the nearest point of the group's outline.
The groups start from a staggered grid with ``SPARE_PITCH_X`` between the
points of a grid row and ``SPARE_PITCH_Y`` between grid rows, every other
grid row shifted by half a pitch. A group goes to the free place nearest its
grid point, unless none lies within half the finer pitch. A group is then
added at each row site still out of reach, moved towards the nearest group
by up to nine tenths of the reach, and last every group that the others can
spare is removed, the most crowded first.

In the partition the grid is 400 um by 200 um. Such a grid puts every point
of an open core within 200 um of a grid point, which leaves 50 um of the
reach for groups moved off the SRAMs and their halos.

The rows of the top are the spine, 378 um high from 1,013.04 um to
1,391.04 um, and the centre channels. A group on the middle of the spine
leaves the sites on the spine's edges 183.3 um above or below its outline,
so it reaches 66.7 um along them past each end of its outline. The groups
must therefore stand no more than 2 x 66.7 + 38.4 = 171.8 um apart, and the
grid's pitch along the spine is 170 um. The grid rows are 800 um apart, so
that the middle one falls on the spine and the others on the partitions,
where they give no group. The channels take only the groups that their
reach needs, three in each.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Cells of the level
     - Share
     - Farthest row site (um)
   * - Partition
     - 12
     - 168
     - 60
     - 22,626
     - 1.01%
     - 247.7, at 498.96, 591.57
   * - Top
     - 26
     - 364
     - 130
     - 11,328
     - 4.36%
     - 247.4, at 196.56, 1,014.93

The cells of a level are the placed standard cells less fill, decap, tap,
end-cap and antenna cells, and include the spares and their tie cells. The
share counts the tie cells as spares and must stay at or below 5%. The
figures are from ``make spare-check`` on the filled databases of release
1.7 (run project-checks-17-4).

Fill
----

Both levels carry metal and device fill, so that the kit's density rules
hold on the merged chip, each block with the fill of the layers it owns.
``flow/common/fill.py plan`` lays the fill out on the routed layout, the
partition's final one (in release 1.5 the one after its boundary-driver
ECO) and the top's final one, as a list of tiles. The fill stage
(``flow/partition/fill.tcl``, ``flow/top/fill.tcl``) adds the metal tiles to
that database as fill, so that the stage's database and DEF hold them, and
the GDS stream maps them to each layer's filler datatype (22). Activ and
GatPoly have no place in the database, so their tiles are added to the top
cell of the stage's GDS alone (``fill.py devices``). No cell, wire, via or
pin changes, and the unfilled database and GDS of each level stay products
of the flow. The partition is filled first. The top's synthesis, layout and
views keep reading the partition's abstract and views, and only the top's
filled GDS merges the filled partition.

Neither of the kit's own means serves here. The router's density fill with
the platform's ``fill.json`` fills only the routing layers, runs up to the
outline, and would put TopMetal2 fill into the partition, whose abstract
leaves that layer to the top. The kit's KLayout filler fills only inside a
seal ring, which neither level has. The project's script takes every size
and spacing from the kit's layout rules (SG13G2 Layout Rules, sections 5.6,
5.9, 5.18, 5.23 and 5.26). Each layer is filled in passes, the largest tile
first, each pass on a grid whose origin KLayout's ``fill_region`` chooses for
every free area, and the next pass fills what is left.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tiles (um)
     - Apart (um)
     - From the level's own shapes (um)
     - Rules
   * - Activ
     - 4.0 x 4.0, then 2.0 x 2.0
     - 1.0
     - 1.5 from the outline of every cell
     - 5.6: AFil.a 5.00, AFil.a1 1.00, AFil.b 0.42, AFil.c 1.10,
       AFil.d 1.00, AFil.i 1.50
   * - GatPoly
     - 4.0 x 1.0, then 2.0 x 1.0
     - 1.0
     - 1.5 from every cell, 1.1 from the Activ fill
     - 5.9: GFil.a 5.00, GFil.b 0.70, GFil.c 0.80, GFil.d 1.10, GFil.e 1.10
   * - Metal1 to Metal5
     - 5.0 x 2.0 along the layer's routing direction, then 2.0 x 2.0,
       2.0 x 1.0 and 1.0 x 1.0
     - 0.6
     - 0.5
     - 5.18: MFil.a1 1.00, MFil.a2 5.00, MFil.b 0.42, MFil.c 0.42
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0, then 5.0 x 5.0
     - 3.0
     - 3.0
     - 5.23 and 5.26: TMnFil.a 5.00, TMnFil.a1 10.00, TMnFil.b 3.00,
       TMnFil.c 3.00

The metal tiles keep only 0.5 um from the level's own metal, close to the
rule's 0.42 um. The routed partition leaves Metal2 at 23.9% (run
``density-before-1``), and only fill this close to its wires brings it past
the 35% of M2.j. An empty area takes 69% of metal tiles, under the 75% of
MFil.k. The GatPoly tiles keep the 1.1 um of GFil.d from the Activ tiles as
well, so that no GatPoly fill crosses Activ fill.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Distance
     - Set by
   * - Each level's outline, inside
     - 1.0 um on Metal1 to Metal5, 3.0 um on TopMetal1 and TopMetal2,
       1.5 um on Activ and GatPoly
     - a wire of the level above may run along the edge (MFil.c 0.42,
       TMnFil.c 3.00, AFil.c 1.10), and that level's fill keeps the same
       margin outside (MFil.b 0.42, TMnFil.b 3.00, AFil.b 0.42)
   * - A layer that the level's abstract leaves free: all of TopMetal2 in
       the partition, and at the top the TopMetal2 corridor of each of the
       12 supply taps (14 um wide, 12.24 um deep at a ``VDD`` tap and
       27.24 um at a ``VSS`` tap)
     - no fill within the layer's margin of it, 3.0 um at the taps
     - TM2Fil.c 3.00, so that a chip wire anywhere in the corridor is
       clear of the fill
   * - The kit's SRAMs, on the layers that they draw (Activ, GatPoly,
       Metal1 to Metal4)
     - the SRAM's outline grown by the layer's margin
     - as the outline
   * - The partitions at the top, on the layers that they own (Activ,
       GatPoly, Metal1 to TopMetal1)
     - the partition's outline grown by the layer's margin
     - as the outline
   * - Cells, on Activ and GatPoly
     - 1.5 um from each cell's outline, which holds all of its device
       shapes
     - AFil.i 1.50, the largest of the Activ and GatPoly fill spacings

The partition takes Metal5 and TopMetal1 fill over its SRAMs, which draw
neither layer. The top fills TopMetal2 over the whole die, the partitions
included.

Density
~~~~~~~

The figures are the global densities that the kit's density deck reports in
sign-off, on release 1.2's layouts (runs ``density-before-1`` and
``top-density-before-1``) and on the filled ones. The deck reports an
800 um window only where it breaks a limit (MFil.h and AFil.g2 at least 25%,
MFil.k 75% and AFil.g3 65% at most); the worst such window is given where
there is one.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule, global
     - Partition alone, before
     - Partition alone, after
     - Top before
     - Top after
   * - Activ
     - 35% to 55%
     - 31.59%
     - 36.91%
     - 29.59%
     - 36.96%
   * - GatPoly
     - 15% at least
     - 18.57%
     - 18.65%
     - 19.26%
     - 19.37%
   * - Metal1
     - 35% to 60%
     - 31.50%, 0 windows
     - 41.52%
     - 27.71%, 7 windows, worst 20.2%
     - 44.04%
   * - Metal2
     - 35% to 60%
     - 23.93%, 4 windows, worst 17.3%
     - 35.62%
     - 19.97%, 46 windows, worst 8.9%
     - 39.45%
   * - Metal3
     - 35% to 60%
     - 27.23%, 2 windows, worst 20.9%
     - 37.82%
     - 23.51%, 29 windows, worst 13.3%
     - 39.04%
   * - Metal4
     - 35% to 60%
     - 28.62%, 2 windows, worst 20.6%
     - 45.01%
     - 24.16%, 26 windows, worst 11.2%
     - 46.66%
   * - Metal5
     - 35% to 60%
     - 18.90%, 8 windows, worst 14.9%
     - 48.94%
     - 16.84%, 48 windows, worst 9.8%
     - 47.96%
   * - TopMetal1
     - 25% to 70%
     - 6.13%
     - 38.67%
     - 7.47%
     - 38.64%
   * - TopMetal2
     - 25% to 70%
     - 0.00%
     - 0.00% (left to the top, judged on the merged chip)
     - 21.01%
     - 46.32%

A window is an 800 um window under the local 25% of MFil.h or AFil.g2; after
fill no window of either level is marked. The partition's figures are of the
layers it owns, from runs of the density rules on the partition alone
(``density-before-1`` and, after fill, ``fill-signoff-2``); its TopMetal2 is
judged at the top. The top's figures count the partitions' shapes and fill,
from ``top-density-before-1`` and, after fill, ``top-fill-signoff-1``.

The partition holds no TopMetal2, so a run of the density rules on the
partition alone breaks TM2.c (at least 25%) at 0.0% with or without fill
(run fill-signoff-2). The density rules are therefore judged on the merged
chip, as rules of a whole die: the partition's sign-off leaves them out
(from release 1.4), and the top's runs them over the whole die, with the
filled partitions in it, where the top's fill over the partitions supplies
TopMetal2. In release 1.3 the partition's own run still held the density
rules, and its open TM2.c item made the top's run look inside the
partitions, where it could not compare them in LVS and marked the Metal1
pin shapes of the kit's SRAMs as off the 5 nm grid. Those items followed
from the scope of the rules, not from a fault of the sign-off command
(review row V8).

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off's extraction does not count fill: on the filled database of the
partition it gives the same wire capacitance as on release 1.2's, 185.50 pF
at the typical corner (run ``fill-signoff-2``). ``make fill-timing`` bounds
the fill's effect instead. It extracts each
level with the fill as a grounded net, which gives every net at least the
capacitance that floating fill gives it, and times the partition alone, the
top alone and the flat chip in func, shift and capture at the slow and fast
corners, with and without the fill. It fails on negative slack, and
``make fill-timing-bad`` fails on a damaged fill list and on a damaged
timing case. Hold slack rises with the fill everywhere and setup falls by
0.55 ns at most, in capture, with no slack below zero (run
``fill-timing-1``), so the timing views and abstracts are not renewed and
stay byte for byte release 1.2's.

.. list-table::
   :header-rows: 1

   * - Flat chip
     - Setup, slow, unfilled (ns)
     - Setup, slow, filled (ns)
     - Hold, fast, unfilled (ns)
     - Hold, fast, filled (ns)
   * - func
     - +0.546
     - +0.426
     - +0.059
     - +0.122
   * - shift
     - +2.928
     - +2.790
     - +0.102
     - +0.125
   * - capture
     - +9.217
     - +8.670
     - +0.059
     - +0.117

Each level alone gives the same picture: the partition loses at most
0.120 ns of setup and gains hold, and the top alone loses at most 0.532 ns
of setup, in capture, and gains hold. The grounded fill raises the wire
capacitance by 12.7% in the partition and 16.1% in the top. The router's own
extraction of the fill stages' databases, which counts their fill in a way
of its own, raises it by 7.5% and 9.6% (run ``fill-extraction-1``). These figures are the project's extraction without
derating, and sit apart from sign-off's, whose extraction sees no fill and
whose slacks are those of release 1.2.

Checks
------

``make check-floorplan`` reads the placed database of each level and fails
unless every item below holds. ``make check-floorplan-bad`` runs the same
script on the top with faults made in memory by
``tests/cases/floorplan_bad/damage.tcl``, and must fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - utilization
     - standard cells over core less SRAM area, 53% within 2 points
     - not checked
   * - keepout
     - no row or cell within 30 um of a macro
     - no row or cell within 10 um of a partition or 20 um of an image buffer
   * - orientation
     - echo banks R0 in the north half, tables MX in the south half
     - ``u_partition_0`` and ``_1`` R0 north-west and north-east,
       ``_2`` and ``_3`` MX south-west and south-east
   * - channel
     - not checked
     - every gap above at most 40 um
   * - pin_sides
     - every signal pin on the south edge
     - the edges and spans of the pin table
   * - scan_chains
     - 6 chains traced from ``scan_in`` to ``scan_out``, lengths within 5%
     - 8 chains, as for the partition
   * - scan_flops
     - every scan flop on a chain
     - as for the partition
   * - spare_flops
     - no spare flop on a chain
     - as for the partition
   * - scan_exclusion
     - no flop of the exclusion list on a chain
     - as for the partition, and every pattern names a flop
   * - routing_layers, layer_use
     - signals up to Metal5, supply up to TopMetal1
     - signals up to TopMetal1, supply up to TopMetal2

Chains are traced through buffers and inverters that repair may add. An item
that cannot be evaluated counts as failed.

``make spare-check`` reads the filled database of each level and fails
unless every item below holds. ``make spare-check-bad`` runs it on the
partition with three groups removed, a flop's input untied, a spare inverter
put into a functional path, another driving a net, and a spare flop joined
to a chain and freed, made in memory by
``tests/cases/spares_bad/damage.tcl``, and must fail on eight items.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - groups
     - every group holds two of each spare cell
   * - ties
     - every input tied by a tie cell of its group, with at most eight loads
       a tie cell
   * - outputs
     - every output of a spare gate open
   * - dont_touch
     - every spare and tie net under dont_touch
   * - fixed
     - every spare fixed
   * - chains
     - no spare flop on a scan chain
   * - timing
     - no timed path through a spare pin
   * - placement
     - every spare on a row, clear of the keep-outs of ``make
       check-floorplan``
   * - list
     - the final stage's list names every spare where it stands
   * - reach
     - every row site within 250 um of a group outline
   * - share
     - spare and tie cells at most 5% of the level's cells

``make check-supply`` reads the top's filled database and fails unless every
item below holds. ``make check-supply-bad`` runs it with
a partition join removed, a ``VSS`` tap set back 2.24 um from its edge and a
copy of the tap report with one tap moved 1 um
(``tests/cases/supply_bad/damage.tcl``), and must fail on all three items.

.. list-table::
   :header-rows: 1

   * - Item
     - Top
   * - supply_joins
     - every partition supply pin meets a top strap of its net at both ends
       of the outline
   * - supply_pins
     - one pin a net, ``VDD`` and ``VSS``, with three TopMetal2 taps reaching
       the north edge and three the south edge, and no other supply pin
   * - supply_taps
     - the 12 taps of the grid stage's taps file equal the sources of the
       drop analysis, and each lies on a tap of its net
