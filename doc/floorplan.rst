Floorplan
=========

Partition
---------

The partition is a hard block of 1,650.24 um by 907.20 um. The two echo banks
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

The height comes from the first synthesis with ``CORDIC_STAGES`` = 12, which
gave 18,693 standard cells of 316,800 um2. Utilization is defined as
standard-cell area, without fill or decap cells, over the core area less the
SRAM area of 841,326 um2, and the target is 53%. The core therefore needs
316,800 / 0.53 + 841,326 = 1,439,060 um2, which is 882.8 um of height. Rounded
up to 234 rows of 3.78 um, the core is 884.52 um high and the die 907.20 um.
The utilization at the floorplan is 52.8%.

Scan flops and the buffers of placement repair raise the standard-cell area
to 385,600 um2 (64% of the same free area) once the block is placed. The
halos take a further 123,000 um2 out of the rows, so the rows are 81% full.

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
     - 10.08, 559.40
     - south
   * - ``u_echo_bank_1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 855.36, 559.40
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
     - vertical straps over the whole core, also the block's supply pins
     - 2.2
     - 75.6

The rails drop straight to the TopMetal1 straps through via stacks. The SRAMs'
supply pins run north on Metal4, and their ``VDD!`` pins are only 38.8 um
long, so the Metal5 straps over each SRAM have a pitch under half that length
and cross every such pin twice. The Metal5 straps join the TopMetal1 straps
above them. Metal5 carries no straps over the logic, because pdngen could not
close the rails around them and the layer is the highest one left for signals.
The top joins the TopMetal1 pins from its own TopMetal2 grid.

Routing
~~~~~~~

Signals route on Metal2 to Metal5. Tracks on Metal1 to Metal5 follow the cell
pins, 0.48 um apart in x and 0.42 um apart in y.

Scan chains
~~~~~~~~~~~

Every flop becomes a scan flop under its own name once the power grid is in.
After global placement the flops are split into six stripes of equal count
from west to east, and chain i takes stripe i. Each chain runs north through
the west half of its stripe and back south through the east half, row by row,
so that both ends are near the ports. A buffer drives ``scan_out[i]`` in place
of the tie cell of the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Flops a chain
   * - 6
     - 3,384
     - 564
