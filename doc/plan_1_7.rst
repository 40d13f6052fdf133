Release 1.7 plan
================

Release 1.7 is a base-layer spin of both levels, laid out anew from
synthesis, the partition first. It starts from release 1.6 (commit 4bb47d9).
This plan was written before any RTL or flow change of the release and
given to a review with the requirements and the architecture; the review's
findings are rows of ``doc/design_review.rst`` (R17-1 onwards), each with
its fix and the run that covers it.

Why
---

Four findings of release 1.6's layouts can only be fixed in new base
layers:

1. Echo drivers. In the routed top of release 1.6 (boundary table of
   ``constraints/budget/``, run boundary-table-1), 195 of the 226 partition
   inputs see a transition above 0.5 ns at the slow corner. The worst by
   group: ``scan_in`` 1.174 ns, ``echo_data`` 1.064 ns (128 of 128 above
   0.5 ns), ``ctrl_element`` 0.873, ``ctrl_valid`` 0.870, ``cfg_wdata``
   0.812, ``cfg_addr`` 0.807, ``bist_read`` 0.796, ``tx_delay_in_data``
   0.746, ``bist_addr`` 0.725, ``cfg_valid`` 0.706, ``ctrl_op`` 0.618,
   ``rst_n`` 0.576, ``bist_enable`` 0.563. The drivers are
   ``sg13g2_sdfrbpq_1`` flops and ``sg13g2_buf_1``/``buf_2`` cells, and the
   partition's input budget carries these transitions plus 25%.
2. Clock balance. The top's tree was balanced against release 1.4's
   partition latency (1.21 ns slow). Release 1.6 builds the partition's tree
   in two calls to keep its latency at 1.345 ns, which costs 1.7 mW a
   partition in ``sg13g2_inv_16`` cells, and gives every data input a hold
   lead of 0.4 ns. With one call the partition drew 20.03 mW, with a latency
   of 1.68 ns (slow) and 0.70 ns (fast) (route-20).
3. No spare cells and no revision field, so a metal-only fix can neither be
   made nor told apart from the base layout.
4. The top's supply entry is a metal-only ECO stage (``eco_supply``) on the
   routed top, a relic of release 1.1.

Changes
-------

Partition
~~~~~~~~~

- The clock tree is built in one call again, with no inverter chain for
  latency. Expected: about 20.0 mW in the delay-solve window (goal 20.5),
  latency about 1.68 ns slow and 0.70 ns fast.
- The input hold lead (``input_hold_lead`` in
  ``constraints/tfm_partition_common.sdc``) is derived from the clock
  arrival that the new top's tree is built to: the top's tree drives each
  partition's ``clk`` pin early by the partition's own insertion delay from
  its view, so a top flop and a partition flop are balanced at the corner
  that the tree is built at (slow). At the fast corner the partition's tree
  shrinks to 0.70/1.68 = 0.42 of its slow delay, and the top's own tree
  shrinks by its own ratio. The lead is the largest mean arrival of the
  partitions' flops behind the top's flops that drive partition inputs, in
  the flat chip at fast, plus a margin of 0.1 ns. It is first set from the
  views (the partition's fast latency against its slow latency scaled by
  the top's tree ratio), then measured on the flat chip and the partition
  closed again if the measure plus margin exceeds it.
- Outline, pins, pin order and SRAM places stay; ``make abstract-check``
  compares the abstract with release 1.6's.
- The partition's views carry ``max_transition : 0.5`` (ns) on every data
  and test input pin, in each corner's Liberty, in place of the input
  buffer's own 2.5 ns, so that the top's repair meets the bound. ``clk``
  keeps its own.
- The 1.6 boundary budget stays if the new top measures inside it.
- Insertion delay at most 5.1 ns; 6 chains within 5%.

Top
~~~

- Outline and port positions stay. The top is laid out from synthesis with
  the new partition views.
- Transitions. The top's ``repair_design`` honours the partitions' pin
  limit of 0.5 ns, with a slew margin so that routing does not take a pin
  over. The drivers it sizes and buffers are the echo ingress's data
  registers (``west_data`` drives partitions 0 and 2, ``east_data``
  partitions 1 and 3, each register two pins about 400 um apart across the
  spine), the broadcast of ``tx_delay``, the command and configuration
  registers of the sequencer and geometry, the BIST controller's outputs,
  the reset retiming registers and the scan inputs' buffers. If a net
  cannot meet 0.5 ns by buffering, its register is copied in the RTL, one
  copy for each side of the spine, each placed at its partition's pins.
  Measured with ``make boundary-table`` before and after, by group.
- Budget. Every partition output's load must lie within its group's 1.6
  budget (30 to 220 fF); ``make boundary-check`` shows the table inside.
  A group outside is fixed in the top first.
- Clock. The top's tree is built against the partitions' clock latency
  from their views (``min_clock_tree_path``/``max_clock_tree_path`` in the
  Liberty, which the tree builder counts as the pin's insertion delay), at
  the slow corner. The flat clock arrivals of the top's flops and the
  partitions' flops are reported at slow and fast, with the worst flat hold
  at fast in func, shift and capture. In shift and capture each partition
  is clocked by its own ``scan_clk_pN`` through the top's clock muxes; the
  staggered edges and the scan edge separation check (at least 6 ns) stay.
- Supply entry. The power-grid stage draws the taps (six a net on
  TopMetal2, to the die edge) and opens the ``VDD`` ring around each ``VSS``
  tap, as the ECO stage did on the routed top. The ``eco_supply`` stage
  goes; the fill stage starts from the final stage, and sign-off's
  ``[frozen]`` entry holds the fill to the final database.
- REVISION register at word address 0x008, read-only. Bits 7:0 hold the
  layout revision, 0x01 in release 1.7; bits 31:8 read 0. A new wrapper
  ``tfm_revision`` gives each bit its own net, tied to one cell of a
  ``sg13g2_tiehi``/``sg13g2_tielo`` pair placed side by side (both kept in
  synthesis with ``keep``, and ``dont_touch`` in layout), so that a change
  on Metal1 and Metal2 alone sets any value. The register read path reads
  the eight nets. A write is ignored and raises no error, as for the other
  read-only registers. Specification, ``doc/interface.rst`` and the model
  are updated; a new bench file tests it.
- Top power. ``make power-breakdown`` is extended to the top, by unit. The
  echo ingress's data registers (256 bits and ``echo_valid``) load in every
  cycle; at about 4.3 uW an idle flop (the partition's figure) they cost
  about 1.1 mW in the delay-solve window, when no echo arrives. If the top's
  breakdown shows more than 0.3 mW to save there, they get a
  ``tfm_clock_gate`` whose enable is the accepted beat
  (``echo_tvalid && echo_tready``), with ``scan_en`` as test enable, and
  keep their load enable; no other top gate is planned.

Spare cells, both levels
~~~~~~~~~~~~~~~~~~~~~~~~

- Groups on a grid over each level's rows, outside SRAMs, partitions and
  halos, so that every row site lies within 250 um (Manhattan) of a group;
  a script reports the farthest site's distance.
- A group: two ``sg13g2_sdfrbpq_1`` (the design's scan flop with reset),
  and two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
  ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_4``, with
  ``sg13g2_tielo`` cells (at most eight loads each) that tie every input,
  the flops' clock and reset pins included; outputs are open.
- Inserted after global placement at fixed places, ``dont_touch``, in no
  chain and in no timing path (their clock pins are tied). At most 5% of
  the level's cells.
- The final stage writes a list of instance, cell and location, which is
  committed and handed off; ``doc/integration.rst`` says how a metal-only
  ECO uses it.

Goals
~~~~~

- Partition ``power_mw`` at most 20.5 mW and the chip at most 93.0 mW in
  the delay-solve window, as ``[[goal]]`` entries. The partition's
  capture-and-sum power stays at or below 14.81 mW. Scan shift reported.
- Setup and hold margins before and after, at both levels and flat.

Cases for the review
--------------------

The review works through these cases against the requirements and the
architecture:

1. The echo path from the port to the partition's capture registers at the
   slow corner, with ``echo_tvalid``/``echo_tready`` at a stall.
2. The top's tree against the partitions' latency at slow and fast, in
   func, shift and capture, including ``scan_in``/``scan_out`` between the
   levels.
3. The revision bank through reset, scan and LVS.
4. Spare flops and gates in shift and capture.
5. IR drop with the added drivers.

Top clock gates
---------------

This section was added after the review of the plan above and after the
top's power breakdown of release 1.6 (``make power-breakdown``, run
power-breakdown-3). It goes to review on its own before any RTL change.

In the delay-solve window the top draws 10.459 mW of its own. It has no
clock gate, and 1,593 of its 1,602 registers hold while clocked in every
cycle, for 6.674 mW (about 4.3 uW a register). Three groups hold more than
0.3 mW each:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - mW, delay solve
     - Loads
   * - ``u_reg_core.geometry_q``
     - 272
     - 1.179
     - on a register write to a geometry register while no position or BIST
       runs
   * - ``u_echo_ingress.west_data``, ``east_data`` (and ``echo_valid``)
     - 256 (and 4)
     - 1.157 with ``echo_valid``
     - in every cycle, from ``echo_tdata``
   * - ``u_geometry.cfg_wdata``
     - 128
     - 0.553
     - in every cycle: the geometry pass's words while ``active``, else the
       register port's ``host_cfg_wdata``

Proposed gates, each the wrapper ``tfm_clock_gate`` with ``scan_en`` as its
test enable (``scan_en`` opens every gate in shift):

1. ``geometry_q``: enable ``access_start && request_write && is_geometry``.
   The register keeps its full load enable (``!tables_locked`` and the
   index), so the gate only stops the clock. The asynchronous reset needs
   no clock.
2. ``west_data`` and ``east_data``: enable ``capture_open`` (the registered
   ``echo_tready``), as review rows R17-1 and R17-2 require. ``echo_valid``
   and the framing registers stay on the free clock. A beat is accepted
   only in a cycle with ``capture_open`` high, so every accepted beat is
   loaded; outside capture the data registers hold an older value, which
   no partition reads because ``echo_valid`` is low. The partitions' own
   ``echo_data_q`` gate opens on ``echo_valid``.
3. ``cfg_wdata`` and ``cfg_addr`` of ``u_geometry``: enable ``active ||
   host_cfg_valid``. ``cfg_valid`` and ``cfg_write`` stay on the free
   clock, so they still fall to 0 after a pass or an access. The
   partitions take ``cfg_addr`` and ``cfg_wdata`` only with ``cfg_valid``.

Expected saving about 2.5 mW of the top's 10.46 mW, less the gates' own
latches and the trees behind them. The chip's goal (93.0 mW) holds
without them (four partitions at about 20.06 mW and the top's own part),
so the gates are taken only if the review finds them safe.

Partition SRAM output gates
---------------------------

This section was added after the breakdown of the release 1.7 partition
(``make power-breakdown`` on the layout of signoff-17-1, run
power-breakdown-4). It went to review on its own. The change was laid
out as a trial while the review ran, and merged after it (rows G5 to
G11).

In the capture-and-sum window the partition drew 14.888 mW, above release
1.6's 14.813 mW. The SRAM power was unchanged (11.204 mW), and the clock
network rose from 0.925 to 1.091 mW with the one-call tree. The register
table showed the four SRAM output registers (``rdata`` of the two echo
banks, the delay table and the slowness table, 224 flops) clocked in every
cycle while their outputs changed in under 1% of cycles: 0.81 mW in the
capture-and-sum window and 0.96 mW in the delay-solve window. They load
with ``read_issued``, so each holds through its feedback multiplexer.

Each wrapper gets one ``tfm_clock_gate`` behind the parameter
``GATE_OUTPUT``, with ``read_issued || reset_hold`` as its enable and the
partition's ``scan_en`` as its test enable. The register keeps its load
enable, so it loads exactly as before whether the gate is open or not, as
for the gates of release 1.6. The top's image buffers keep the free clock
(0.14 mW each, under the 0.3 mW rule for a top gate).
