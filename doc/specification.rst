Timberline-TFM specification
============================

Timberline-TFM forms one total-focusing image of a weld for each probe
position. A 32-element wedge probe fires each element in turn (full-matrix
capture) and every element receives. The engine first solves the one-way
travel time from every element to every pixel through the wedge, the parent
metal and the anisotropic weld, then delays and sums the 32 received shots
into a frame of up to 512 pixels.

The design is built in IHP SG13G2 at 100 MHz. Four identical hardened
partitions (``tfm_partition``, instances ``u_partition_0`` to
``u_partition_3``) each own eight receive elements. The top (``tfm_top``)
holds the shared logic and the two frame buffers. Ports and registers are
specified in :doc:`interface`. The floorplan and clocking are in
:doc:`floorplan` and :doc:`clocking`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Units
   * - Partition (hardened, four instances)
     - ``tfm_partition``
     - echo capture, delay-and-sum, delay solver (scheduler and context
       store, segment geometry, two vectoring CORDICs, slowness lookup,
       segment times, bracket update), configuration registers, BIST
       compare, SRAM wrappers
   * - Top
     - ``tfm_top``
     - echo ingress, sequencer, geometry, transmit-delay broadcast,
       accumulator, image egress, register port (host side and core side),
       memory BIST controller, clock and reset control, image-buffer
       wrappers

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated
only inside wrapper modules.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Level
     - Word
   * - Echo bank 0
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - partition
     - address = sample index; lane j (bits 16j+15:16j) = local element j
   * - Echo bank 1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - partition
     - address = sample index; lane j = local element 4+j
   * - Delay table
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - partition
     - address = {pixel[8:0], element[2]}; lane element[1:0]
   * - Slowness table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - partition
     - address = angle index; bits 15:0 value (unsigned), bits 31:16 slope
       (signed)
   * - Image buffer A, B
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - top
     - address = pixel; 32-bit two's complement sum

Every SRAM output is registered next to the macro with no logic ahead of
the register, because the 1024x64 macros give data 7.3 to 7.4 ns after the
clock at the slow corner. A functional read presented in cycle t therefore
returns its data in cycle t+2. ``A_DLY`` is tied to 1 and ``A_BIST_CLK`` is
tied to the net of ``A_CLK`` in every wrapper, so there are 36 SRAM clock
pins.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Coordinate, pitch
     - 16-bit two's complement, 1 LSB = 1/64 mm; x along the surface, y
       positive into the part, the wedge interface at y = 0
   * - Angle
     - 16-bit binary angle, 65,536 = one turn, counted from +x towards +y
   * - Slowness
     - 16-bit unsigned, 12 fraction bits, in delay LSBs per CORDIC length
       LSB (the CORDIC gain of about 1.6468 is folded into it by the host)
   * - Delay, segment time
     - 16-bit unsigned, 10 integer and 6 fraction bits, in sample periods
       of 20 ns
   * - Echo sample
     - 16-bit two's complement
   * - Partial sum
     - 19-bit two's complement (eight samples)
   * - Image word
     - 32-bit two's complement

All sums of coordinates wrap to 16 bits. Shifts of signed values are
arithmetic, so they round towards minus infinity.

Delay solve
-----------

Each partition solves the delay of each of its eight elements at each pixel
of the frame. Partition P owns global elements 8P to 8P+7. The delay of
element e at pixel p is both the receive delay of e and, by reciprocity,
the transmit delay when e fires.

Points
~~~~~~

For global element g, pixel p, wedge candidate k (0 to 15) and fusion-line
candidate v (0 to 15):

.. list-table::
   :header-rows: 1

   * - Point
     - x
     - y
   * - Element E(g)
     - PROBE_X0 + g * PROBE_DX
     - PROBE_Y0 + g * PROBE_DY
   * - Wedge point W(g, k)
     - E(g).x + WEDGE_OFFSET + k * WEDGE_PITCH
     - 0
   * - Fusion-line point F(v)
     - FUSION_X0 + v * FUSION_DX
     - FUSION_Y0 + v * FUSION_DY
   * - Pixel P(p)
     - PIXEL_X0 + (p mod 32) * PIXEL_DX
     - PIXEL_Y0 + (p div 32) * PIXEL_DY

Every product and sum above is taken modulo 2^16. The element positions are
computed by the top's geometry unit and written into each partition.

CORDIC
~~~~~~

A segment from point a to point b is measured by a vectoring CORDIC on
dx = b.x - a.x and dy = b.y - a.y, where both coordinates are sign-extended
to 17 bits before the subtraction. With ``CORDIC_STAGES`` = N:

1. If dx < 0, start with x = -dx, y = -dy, z = 32768; otherwise x = dx,
   y = dy, z = 0.
2. Scale: X = 4x, Y = 4y (22-bit two's complement; no overflow is possible).
3. For i = 0 to N-1: if Y >= 0, then X' = X + (Y >>> i),
   Y' = Y - (X >>> i), Z' = Z + A(i); else X' = X - (Y >>> i),
   Y' = Y + (X >>> i), Z' = Z - A(i). Z wraps modulo 2^16.
4. Length M = X >>> 2 (19 bits, never negative); angle = Z.

The rotation constants A(i) = round(atan(2^-i) * 65536 / (2 pi)) are:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A(i)
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

``CORDIC_STAGES`` is 10, chosen within the accepted range of 10 to 14 so
that the partition comes nearest its planned size. It changes the delays in
their last bits, the pass latency and the flop count, never the throughput.
Each CORDIC pipeline stage performs two micro-rotations.

Segment times
~~~~~~~~~~~~~

A segment time is T(M, S) = min((M * S) >> 12, 65535) for a length M and a
slowness S.

* Wedge time TW(g, k): CORDIC on E(g) to W(g, k), with S = WEDGE_SLOWNESS.
* Parent-metal time TP(g, k, v): CORDIC on W(g, k) to F(v), with
  S = PARENT_SLOWNESS.
* Weld time TL(v, p): CORDIC on F(v) to P(p), giving length M and angle a.
  The relative angle r = (a - GRAIN_TILT) mod 2^16 selects table entry
  i = r[15:8] with fraction f = r[7:0]. With value u = entry[15:0]
  (unsigned) and slope d = entry[31:16] (signed), the weld slowness is
  S = u + ((d * f) >>> 8), clamped to 0 to 65535.

The path time is T(g, p, k, v) = TW + TP + TL, an 18-bit unsigned sum that
cannot overflow.

Search
~~~~~~

The search for the first-arrival path is a fixed bracketing search in two
levels. Each level takes four steps over 16 candidates, and each step
compares two neighbouring candidates and keeps the half that holds the
smaller time.

Fusion-line search for wedge candidate k: start with lo = 0. For widths
w = 16, 8, 4 and 2, evaluate a = lo + w/2 - 1 and b = a + 1. If
T(a) <= T(b) keep lo, else set lo = lo + w/2. At w = 2 the result is
best(k) = min(T(a), T(b)). That is eight path evaluations.

Wedge search: start with lo = 0. For w = 16, 8, 4 and 2, take a and b as
above and compare best(a) with best(b) in the same way. At w = 2 the delay
is min(best(a), best(b), 65535).

A delay therefore takes 4 x 2 x 8 = 64 path evaluations and 8 wedge-time
evaluations.

Solver schedule
~~~~~~~~~~~~~~~

The solver is a barrel pipeline that issues one pass per cycle. C contexts
are in flight and the loop period is 2C cycles. Context c owns slots 2c and
2c+1 of every loop, one for each of its two chains (wedge candidates a and
b of the current step). A context spends 36 loops on a delay: for each of
the four wedge steps, one loop of wedge-time passes and eight loops of
path passes. The loop period must be at least the pass latency (issue to
registered bracket update) plus one, so that the second chain's result is
in, and the wedge bound has moved, before the first chain issues again.
The partition therefore completes one delay per 72 cycles for any C.

Delays are handed out in batches of C: batch b gives context c delay
n = bC + c, with pixel n div 8 and local element n mod 8. A context whose n
is at or beyond 8 times the pixel count idles for that batch. The table
write of each delay is a masked write of one lane.

The solve of 512 pixels takes 4,096 delays, 294,912 cycles at 72 cycles a
delay, plus the idle slots of the last batch (72 (C ceil(4096/C) - 4096)
cycles) and the pipeline drain.

Delay-and-sum
-------------

A shot is one firing element f (0 to 31). Partition P reads, for each pixel
p, its eight receive delays rx(e) = D(P, p, e). The partition that owns f
reads the transmit delay tx = D(f div 8, p, f mod 8) in the same reads and
sends it to the top, which broadcasts it to all four partitions. For each
local element e:

* index = (tx + rx(e) + 32) >> 6 (an unsigned sum; the rounded sample
  index),
* sample = echo(e, index) if index <= 1023, else 0,

and the partial sum of the pixel is the sum of the eight samples (19 bits).
Pixels are summed in order, four cycles a pixel: in each cycle each echo
bank returns one element's sample. All four partitions run the sum phase in
lock step from one command, so their partial sums reach the top in the same
cycle.

The transmit delay reaches the summation stage of every partition exactly
five cycles after the owning partition's read: the read, the register at
the SRAM output, the ``tx_delay_out`` register, the top's broadcast
register and the ``tx_delay_in`` register.

Accumulation and frames
-----------------------

The top adds the four partial sums of a pixel (21 bits) and accumulates the
result, sign-extended to 32 bits and modulo 2^32, into the image word of
that pixel. The first shot that is summed in a position overwrites the word
instead. A position in which no shot is summed yields a frame of zeros.

The two image buffers alternate. One accumulates the current position while
the other streams the previous frame out. Each buffer keeps the pixel count
it was filled with, so a FRAME write never changes a frame that is already
accumulated or streaming.

Position sequence
-----------------

1. The host writes START. The start is accepted only while no position runs,
   no BIST runs and the image buffer that the position would fill is not
   waiting for or in egress. Otherwise it is refused (START_REFUSED).
2. The geometry unit latches FRAME and the geometry registers, computes the
   32 element positions and writes each partition's configuration.
3. Unless CONTROL.REUSE was set with START, the partitions solve their delay
   tables. With REUSE the tables are used as they stand.
4. Shots 0 to 31 follow, with firing element s for shot s. The capture of
   shot 0 starts once every partition has issued its last batch, because
   capture uses only the echo banks. The sum of shot 0 starts only once
   every delay table is complete.
5. For each shot, ingress accepts 2,048 beats, then the partitions sum the
   frame's pixels. The next shot's capture starts as soon as the sum has
   made its last echo-bank read.
6. After shot 31 the buffer is handed to egress, which sends one 32-bit
   beat a pixel in pixel order with ``image_tlast`` on the last.

Bad shots. A shot is 2,048 beats counted from its first beat. An
``echo_tlast`` on any other beat, or a missing one on beat 2,047, marks the
shot bad. A bad shot is not summed and sets ERROR.BAD_SHOT, but it uses up
its firing element and its place among the 32. When ``echo_tlast`` came
early, the shot ends on that beat. When it was missing, ingress drops beats
up to and including the next ``echo_tlast`` before it counts a new shot.

Throughput. A shot takes 2,048 cycles of capture at full input rate and
2,048 cycles of sum at 512 pixels. The shot budget is 4,200 cycles, so the
control overhead must stay under 104 cycles. A full position is
4,096 x 72 + 32 x 4,200 = 429,312 cycles against about 430,000.

Memory BIST
-----------

The BIST controller in the top runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) with solid backgrounds, one operation a
cycle, over addresses 0 to 1023. Address, background and read or write
strobes are broadcast to the four partitions and to the top's image-buffer
wrappers. Each macro and its compare are enabled only for addresses below
its own depth, so the 256- and 512-word macros do not alias. Each macro
has a sticky fail flag, readable in BIST_STATUS.

BIST is started by CONTROL.BIST_START and is accepted only while no
position runs and egress has drained; otherwise it is refused
(BIST_REFUSED). An accepted BIST_START clears BIST_DONE, BIST_FAIL and
every fail flag in BIST_STATUS, so each run reports only its own faults.
While BIST runs, START and every table write are refused and
``echo_tready`` stays low. They are released only after every wrapper has
returned to its functional port. Each wrapper holds ``A_MEN`` and
``A_BIST_MEN`` low for one cycle on either side of every change of
``A_BIST_EN``. BIST overwrites every SRAM, so the delay tables, slowness
tables and image buffers hold no useful data afterwards and the host must
reload the slowness table and solve again.

Clock gating
------------

The partition's clock reaches eleven register groups through clock gates
(:doc:`clocking`). No gate changes what a register holds in any cycle. A
group that loads under an enable keeps that enable behind its gate, and its
gate opens at least in every cycle in which the enable is high. The three
data port registers have no enable of their own. Each loads only in the
cycles after which its value can be read.

.. list-table::
   :header-rows: 1

   * - Group
     - Loads
     - Gate opens
   * - solver
     - every cycle of a solve
     - a solve starts or runs, or ``rst_n`` is low or has just risen
   * - settings, ``pixel_count``, ``partition_index``
     - on a write to its own register
     - on a write to any configuration register, or in reset
   * - ``cfg_rdata``
     - when a read returns
     - when a read returns, or in reset
   * - receive delays 0 to 3, 4 to 7
     - at the delay-word stage of each pixel that holds their word
     - same
   * - sample indices and their valid bits
     - at ``pixel_stage[4]``
     - same, or in reset
   * - accumulator
     - in the four accumulate cycles of each pixel
     - same
   * - partial sum
     - at ``pixel_stage[10]``
     - same, or in reset
   * - ``echo_data_q``
     - when ``echo_valid`` is high at the port
     - same
   * - ``tx_delay_in_data_q``
     - when ``tx_delay_in_valid`` is high at the port
     - same
   * - ``cfg_addr_q``, ``cfg_wdata_q``
     - when ``cfg_valid`` is high at the port
     - same

The values of ``echo_data_q``, ``tx_delay_in_data_q``, ``cfg_addr_q`` and
``cfg_wdata_q`` are used only in the cycle after their valid was high, or
two cycles later in the configuration read pipeline. In every other cycle
they are free to hold an older value.

In shift mode every gate is open.

Layout revision
---------------

The REVISION register (:doc:`interface`) reads the layout revision from the
wrapper ``tfm_revision`` on the core side of the register port. Each of its
eight bits is a net of its own, joined to one cell of a ``sg13g2_tiehi`` and
``sg13g2_tielo`` pair. Synthesis keeps all sixteen cells, and the register
read multiplexer reads the eight nets. The layout places each pair abutting
in one row and keeps it out of repair (:doc:`floorplan`). The base value is
``LAYOUT_REVISION`` in ``tfm_pkg``, 0x01 in release 1.7. A metal-only
revision moves a bit's net from one cell of its pair to the other.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM area of a partition
     - 3 x 263,946 + 49,488 = 841,326 um2
   * - Planned cells
     - 17,997 a partition and 6,880 in the top, 78,868 in the chip, as
       synthesized at 10 CORDIC stages; 18,208 a partition with the clock
       gates of release 1.6
   * - Pass latency L
     - ceil(``CORDIC_STAGES`` / 2) + 11 cycles, 16 at 10 stages
   * - Contexts C
     - ceil((L + 1) / 2), 9 at 10 stages
   * - Solve of 512 pixels
     - 456 batches of 648 cycles, 295,488 cycles, of which 576 are the
       idle slots of the last batch

The planned cell counts are those of synthesis with every unit in, as
sign-off counts them. The first synthesis (``runs/2026-12-22-sizing.rst``)
gave the same partition and 6,920 cells in the top, which was synthesized
against an earlier timing view of the partition. The first estimate for
the top was 11,000 cells. It was made before the top's units were designed
and assumed more logic than they hold: counters, handshakes, the register
file, the stream registers and one 32-bit accumulator come to 6,488 cells
without buffers and ties, 1,602 of them registers. No logic was added or
removed to meet either figure.
