Interface
=========

This chapter specifies what is seen at the ports and registers of both
levels. Numbers and arithmetic are in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``host_clk``
     - in
     - 1
     -
     - register-port clock, 25 MHz, asynchronous to ``core_clk``
   * - ``host_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``echo_tdata``
     - in
     - 256
     - core_clk
     - echo beat, lane i in bits 16i+15:16i
   * - ``echo_tvalid``
     - in
     - 1
     - core_clk
     - beat valid
   * - ``echo_tlast``
     - in
     - 1
     - core_clk
     - last beat of a shot (beat 2,047)
   * - ``echo_tready``
     - out
     - 1
     - core_clk
     - beat accepted when high with ``echo_tvalid``
   * - ``image_tdata``
     - out
     - 32
     - core_clk
     - image word of one pixel
   * - ``image_tvalid``
     - out
     - 1
     - core_clk
     - word valid
   * - ``image_tlast``
     - out
     - 1
     - core_clk
     - last pixel of the frame
   * - ``image_tready``
     - in
     - 1
     - core_clk
     - word taken when high with ``image_tvalid``
   * - ``reg_req``
     - in
     - 1
     - host_clk
     - access request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - host_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - host_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - host_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - host_clk
     - access done (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - host_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the scan clocks and the test reset path
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - shift enable
   * - ``scan_in``
     - in
     - 32
     - scan clocks
     - chains 0 to 7 in the top, 8 to 31 in the partitions
   * - ``scan_out``
     - out
     - 32
     - scan clocks
     - chain outputs
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - in
     - 1 each
     -
     - scan clocks of groups 0 to 4, 25 MHz

Echo input
~~~~~~~~~~

The echo input is an AXI4-Stream slave. A shot is 1,024 samples of all 32
channels in 2,048 beats: beat 2k carries elements 0 to 15 of sample k and
beat 2k+1 elements 16 to 31, each element in its lane. ``echo_tlast`` marks
beat 2,047. ``echo_tready`` is high only while a shot's capture is open, so
the front end must hold its beats while the engine solves or sums. A beat
is taken in every cycle in which ``echo_tvalid`` and ``echo_tready`` are
both high. ``echo_tready`` stays low while ``core_rst_n`` is low, while
memory BIST runs and while no position runs. The rules for bad shots are in
:doc:`specification`.

Image output
~~~~~~~~~~~~

The image output is an AXI4-Stream master. A frame of N pixels is N beats
in pixel order, and ``image_tlast`` is high on the last. Once
``image_tvalid`` is high, ``image_tdata`` and ``image_tlast`` hold until
the beat is taken. ``image_tvalid`` is low while ``core_rst_n`` is low. A
core reset discards the frame in egress and the frame being accumulated.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``host_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``
and waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is
valid while ``reg_ack`` is high after a read and is 0 after a write. Every
access completes, including one to an unused address (read 0, write
ignored).

``reg_req`` is sampled on the rising edges of ``host_clk``. The core applies
an access on the third ``core_clk`` rising edge after the ``host_clk`` edge
that first samples ``reg_req`` high, and ``reg_ack`` rises on the third
``host_clk`` rising edge after the core edge that completes it. An access
completes on the edge that applies it, with two exceptions that are not
refused. A write to SLOWNESS completes three ``core_clk`` edges later,
once the word is in every partition's table. A read of SLOWNESS or
DELAY_DATA completes on the ``core_clk`` edge after the partition's data
returns. With ``core_clk`` at four times the frequency of ``host_clk``,
``reg_ack`` therefore rises three ``host_clk`` cycles after ``reg_req`` is
sampled for an access that completes on the edge that applies it, and a
write to SLOWNESS may take one ``host_clk`` cycle more. These counts hold when no edge of one
clock falls within the setup and hold window of the other. Otherwise a
synchronizer may take one edge more.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Geometry registers hold a 16-bit value in bits 15:0 and read 0 above it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54464D31
     - identification
   * - 0x001
     - CONTROL
     - WO
     - 0
     - bit 0 START, bit 1 REUSE (with START: keep the delay tables), bit 2
       BIST_START. Reads 0.
   * - 0x002
     - STATUS
     - RO
     - 0
     - bit 0 POSITION_BUSY (from an accepted START until the frame is
       complete in its buffer), bit 1 SOLVING, bit 2 BIST_BUSY, bit 3
       BIST_DONE, bit 4 BIST_FAIL, bit 5 EGRESS_BUSY, bits 12:8 current
       shot (the shot being captured or summed, 0 from START to the first
       capture and after reset, 31 after the position)
   * - 0x003
     - ERROR
     - RW1C
     - 0
     - bit 0 BAD_SHOT, bit 1 WRITE_REFUSED, bit 2 BIST_REFUSED, bit 3
       START_REFUSED, bit 4 READ_REFUSED
   * - 0x004
     - FRAME
     - RW
     - 512
     - bits 9:0 pixel count, 1 to 512
   * - 0x005
     - INFO
     - RO
     - design
     - bits 7:0 solver contexts C, bits 11:8 ``CORDIC_STAGES``
   * - 0x006
     - SOLVE_CYCLES
     - RO
     - 0
     - cycles of the last solve, from its start until every delay table is
       complete
   * - 0x008
     - REVISION
     - RO
     - layout
     - bits 7:0 the layout revision (0x01 in release 1.7), bits 31:8 read 0
   * - 0x010 to 0x013
     - PROBE_X0, PROBE_Y0, PROBE_DX, PROBE_DY
     - RW
     - 0
     - element positions
   * - 0x014, 0x015
     - WEDGE_OFFSET, WEDGE_PITCH
     - RW
     - 0
     - wedge candidates
   * - 0x016 to 0x019
     - FUSION_X0, FUSION_Y0, FUSION_DX, FUSION_DY
     - RW
     - 0
     - fusion-line candidates
   * - 0x01A to 0x01D
     - PIXEL_X0, PIXEL_Y0, PIXEL_DX, PIXEL_DY
     - RW
     - 0
     - pixel grid, 32 columns
   * - 0x01E
     - WEDGE_SLOWNESS
     - RW
     - 0
     - slowness in the wedge
   * - 0x01F
     - PARENT_SLOWNESS
     - RW
     - 0
     - slowness in the parent metal
   * - 0x020
     - GRAIN_TILT
     - RW
     - 0
     - grain angle of the weld
   * - 0x030
     - BIST_STATUS
     - RO
     - 0
     - bit 4P+m fail flag of partition P's macro m (0 echo bank 0, 1 echo
       bank 1, 2 delay table, 3 slowness table); bit 16 image buffer A,
       bit 17 image buffer B
   * - 0x040
     - DELAY_INDEX
     - RW
     - 0
     - bits 13:0 = {partition[1:0], pixel[8:0], element[2:0]}
   * - 0x041
     - DELAY_DATA
     - RO
     - 0
     - bits 15:0 the delay that DELAY_INDEX selects
   * - 0x100 to 0x1FF
     - SLOWNESS
     - RW
     - none
     - table entry (address - 0x100); bits 15:0 value, bits 31:16 slope

REVISION tells software which layout it runs on. Its eight bits are tied in
metal, each to a tie-high or a tie-low cell of a pair that stands side by
side, so a revised layout that changes only Metal1 and Metal2 sets a new
value. A write to REVISION is ignored and sets no error bit, as for the
other read-only registers, and a reset does not change it.

Writes to CONTROL take effect once. A CONTROL write with both START and
BIST_START set is refused, with both refusal bits set. REUSE without START
does nothing.

Conflicts on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - While
     - Outcome
   * - write FRAME, a geometry register or SLOWNESS
     - a position or BIST runs
     - acknowledged, not applied, WRITE_REFUSED set
   * - write FRAME with a word of 0 or above 512 (bits 31:10 included)
     - any time
     - acknowledged, not applied, WRITE_REFUSED set
   * - read SLOWNESS or DELAY_DATA
     - a position or BIST runs
     - acknowledged with 0, READ_REFUSED set
   * - START
     - a position or BIST runs, or the buffer to fill is not free
     - not started, START_REFUSED set
   * - BIST_START
     - a position runs or egress is busy
     - not started, BIST_REFUSED set
   * - write 1 to an ERROR bit
     - the same bit is set again in that cycle
     - the bit stays set
   * - write SLOWNESS
     - idle
     - written into all four partitions' tables; a read returns partition
       0's copy

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core-clock register returns to its reset value: the position
       and BIST stop, the frames in accumulation and in egress are lost,
       ``echo_tready`` and ``image_tvalid`` stay low, registers return to
       the values above. SRAM contents are kept. A shot in progress ends
       bad, and ingress drops beats up to the next ``echo_tlast`` before it
       counts a new shot. A shot is in progress from the edge that takes
       its first beat until the edge that takes its ``echo_tlast`` beat. The
       one flop that remembers an interrupted shot is cleared only while
       both reset pins are low at the same time, so it survives either
       reset alone. After a host reset that overlapped a core reset, the
       front end must start at the first beat of a shot. A drop that is
       under way when the reset comes goes on after it. The cut shot sets
       no error bit. A register access that has not completed (see Register
       port) waits, and runs exactly once after the reset ends; one that
       completed is not repeated. A table read cut before it completes
       therefore runs again, and DELAY_DATA then reads the entry at
       DELAY_INDEX 0.
   * - ``host_rst_n`` alone
     - The handshake of the register port returns to idle on both sides,
       and ``reg_ack`` stays low while it is asserted. An access that had
       already been applied stays applied. The core keeps running, and
       ingress keeps its memory of a shot in progress or a drop under way,
       so a later core reset alone still drops the rest of that shot.

Both resets are asynchronous on assertion and synchronized on release in
their own domains. The core side of the register handshake is the
exception: it takes ``host_rst_n`` through a two-flop synchronizer on
``core_clk`` as a synchronous clear, so it also sees the reset only from the
second ``core_clk`` edge after the pin falls. A core reset that falls within
the setup and hold window of the edge that completes an access leaves the
access either completed or waiting. A register read that completes less
than one ``core_clk`` cycle before a core reset returns the register's
reset value. In functional mode each reset is released on a fixed
rising edge of its clock, counted from the first edge after the pin rises.
The logic keeps its reset values through that edge and first changes on the
next one.

.. list-table::
   :header-rows: 1

   * - Pin
     - Logic
     - Clock
     - Released on edge
     - First active edge
   * - ``core_rst_n``
     - core logic of the top
     - ``core_clk``
     - 2
     - 3
   * - ``core_rst_n``
     - partitions (registered copy)
     - ``core_clk``
     - 3
     - 4
   * - ``host_rst_n``
     - host side of the register port
     - ``host_clk``
     - 2
     - 3
   * - ``host_rst_n``
     - core side of the handshake
     - ``core_clk``
     - 2
     - 3

A request may be raised in the first ``host_clk`` cycle after
``host_rst_n`` is released. It is sampled on the third ``host_clk`` edge,
and the access then takes the latency of the register port. A register
access that waits over a core reset is applied on the fourth ``core_clk``
edge after ``core_rst_n`` rises, because the first active edge only marks
the core ready, and ``reg_ack`` rises on the third ``host_clk`` edge after
that. Beats may be offered in the first ``core_clk`` cycle after
``core_rst_n`` is released (they are taken once a position opens a
capture). In test mode ``core_rst_n`` drives every reset directly.

Partition ports
---------------

Every partition port is registered at the partition boundary. Partition P
is instance ``u_partition_P``. The four instances are identical. The top
writes each one's index and element positions into its configuration at the
start of every position.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in func, the group's scan clock in shift and capture
   * - ``rst_n``
     - in
     - 1
     - registered reset from the top, active low
   * - ``echo_data``
     - in
     - 128
     - eight samples, local element j in bits 16j+15:16j
   * - ``echo_valid``
     - in
     - 1
     - one sample of the shot; the k-th valid since CAPTURE is sample k
   * - ``tx_delay_out_data``, ``tx_delay_out_valid``
     - out
     - 16, 1
     - transmit delay of the current pixel, driven by the owner of the
       firing element
   * - ``tx_delay_in_data``, ``tx_delay_in_valid``
     - in
     - 16, 1
     - broadcast transmit delay
   * - ``partial_sum``, ``partial_valid``
     - out
     - 19, 1
     - partial sum of one pixel, pixels in order
   * - ``ctrl_valid``, ``ctrl_op``, ``ctrl_element``
     - in
     - 1, 2, 5
     - command: op 0 SOLVE, 1 CAPTURE, 2 SUM (firing element
       ``ctrl_element``)
   * - ``ctrl_solve_busy``
     - out
     - 1
     - the delay table is being solved
   * - ``ctrl_solve_issued``
     - out
     - 1
     - every delay of the solve has been issued (last batch in flight)
   * - ``ctrl_sum_busy``
     - out
     - 1
     - the sum phase is running
   * - ``ctrl_sum_released``
     - out
     - 1
     - the sum has made its last echo-bank read; capture may start
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 13, 32
     - configuration and table access
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 32, 1
     - read data, one pulse for each read
   * - ``bist_enable``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_write``, ``bist_read``
     - in
     - 1, 1
     - March operation strobes
   * - ``bist_addr``, ``bist_background``
     - in
     - 10, 1
     - address and solid background (all zeros or all ones)
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of each macro (m as in BIST_STATUS)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - the partition's six chains; ``scan_out`` is tied low in the RTL and
       connected by the flow

Every flop that drives a partition output has an asynchronous reset. From
the moment ``rst_n`` falls, before the next clock edge, and for as long as
it stays low, ``ctrl_solve_issued`` and ``ctrl_sum_released`` are 1 and
every other output except ``scan_out`` is 0. A solve, sum or read in
progress is abandoned, and a read cut by the reset returns no
``cfg_rvalid`` pulse. The SRAM contents are kept.

The partition stores samples 0 to 1,023 of a shot and ignores
``echo_valid`` at all other times, which is after sample 1,023 and while no
capture is open (from reset to the first CAPTURE). Extra samples therefore
never overwrite the shot, and samples offered during a sum do not disturb
it.

Configuration space
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Content
   * - 0x0000 to 0x00FF
     - slowness table
   * - 0x0100 to 0x0107
     - element x of local elements 0 to 7
   * - 0x0108 to 0x010F
     - element y of local elements 0 to 7
   * - 0x0110 to 0x011C
     - WEDGE_OFFSET, WEDGE_PITCH, FUSION_X0, FUSION_Y0, FUSION_DX,
       FUSION_DY, PIXEL_X0, PIXEL_Y0, PIXEL_DX, PIXEL_DY, WEDGE_SLOWNESS,
       PARENT_SLOWNESS, GRAIN_TILT
   * - 0x011D
     - pixel count (1 to 512)
   * - 0x011E
     - partition index (0 to 3), which decides the owner of the firing
       element
   * - 0x1000 to 0x1FFF
     - delay table, read only: {pixel[8:0], element[2:0]} in bits 11:0,
       the delay in bits 15:0 of the read data

The top issues configuration accesses only while the partition is idle
(no solve, capture or sum, and no BIST). A read returns exactly one
``cfg_rvalid`` pulse, at most eight cycles after ``cfg_valid``. Writes have
no response and may be issued one a cycle. ``cfg_rdata`` holds the data of
the last read and changes only in a cycle in which ``cfg_rvalid`` is high,
or when a reset clears it.
