Top level
---------

The top is a rectangle with one partition in each corner and a horizontal
spine between the two pairs. ``u_partition_0`` and ``u_partition_1`` stand in
R0 above the spine and ``u_partition_2`` and ``u_partition_3`` in MX below it,
so the port edge of every partition faces the spine. The spine holds the top's
logic and the two image buffers.

.. figure:: ../build/tfm_top/placed.png

   The placed top, north up, supply grid hidden.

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
907.20 um the core is 586 rows (2,215.08 um) high, the spine 400.68 um and the
die 2,275.56 um. The floorplan script takes the partition's size from its
abstract, so the die follows the partition.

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
     - 30.24, 1,338.12
     - 10
   * - ``u_partition_1``
     - ``tfm_partition``
     - R0
     - 1,719.36, 1,338.12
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
     - 2,476.32, 1,115.10
     - 20
   * - ``u_image_buffer_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 2,932.80, 1,115.10
     - 20

The partition ports lie on the west part of each partition's port edge. The
west pair's ports therefore meet the spine near the west edge, where echo
ingress and the west pair's echo bus are placed, and the east pair's ports
meet it just east of the centre channel, next to the sequencer, geometry,
transmit-delay broadcast and the east pair's echo register.

The image buffers stand side by side along the north side of the spine, under
the east half of ``u_partition_1``, where no partition port reaches the
spine. Their pins are on their south edge and face the band of logic below them,
which is left for the BIST controller, image egress and register port towards
the east edge. The accumulator has the open spine west of the buffers. Buffer B
ends 20 um short of the core's east edge.

Each macro carries its halo, and no row lies within it. The 10 um halo of the
partitions leaves a row band of about 19 um in each centre channel for the
buffers of the test signals.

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
     - spine, 947.44 to 1,328.12
     - Metal3, Metal5
   * - ``image_*``, ``reg_*``, ``host_clk``, ``host_rst_n``
     - east
     - spine, 947.44 to 1,328.12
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
     - vertical straps over the spine and the channels, ring sides east and
       west
     - 4.0, ring 10
     - 60
   * - TopMetal2
     - horizontal straps across the whole die, ring sides north and south
     - 6.0, ring 10
     - 60

The ring lies 3 um outside the core, with ``VSS`` inside and ``VDD`` outside
and 5 um between them. The TopMetal1 straps stop at the partitions' outlines,
because the partitions' own TopMetal1 straps are their supply pins. The
TopMetal2 straps cross the partitions and drop vias onto those pins. The rails
join the TopMetal1 straps through via stacks, and the Metal5 straps over the
image buffers cross their Metal4 supply pins and join TopMetal1.

Supply enters at six taps a rail, all on the TopMetal2 ring, three on its
north side and three on its south side at one sixth, one half and five sixths
of the die width. Each tap is a 10 um square pin on its net's ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal2
     - 566.67, 1,700.00, 2,833.33
     - 2,268.32 (north), 7.24 (south)
   * - ``VSS``
     - TopMetal2
     - 566.67, 1,700.00, 2,833.33
     - 2,253.32 (north), 22.24 (south)

The flow writes the taps of the current outline to ``pdn_taps.txt`` in the
build folder.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal1, and the supply grid reaches TopMetal2.
Tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um apart in y, as
in the partition.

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
the west. Each chain runs north through the west half of its stripe and back
south through the east half, in bands of two rows, as in the partition. A
buffer driven by the last flop takes over ``scan_out[i]`` from the RTL's tie
cell.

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

Checks
~~~~~~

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
   * - scan_exclusion
     - no flop of the exclusion list on a chain
     - as for the partition, and every pattern names a flop
   * - routing_layers, layer_use
     - signals up to Metal5, supply up to TopMetal1
     - signals up to TopMetal1, supply up to TopMetal2

Chains are traced through buffers and inverters that repair may add. An item
that cannot be evaluated counts as failed.
