Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault below was shown with
a failing case. The plan was then fixed, and every row names the test or
run that covers the fix. Rows S1 to S3 come from a second review of the
plan, rows V1 to V4 from a reading of the signed-off design, row V5
from an attempt to connect the signed-off top as a chip would, row V6
from an attempt to time the chip's scan test with the top as a macro,
row V7 from a run of the kit's density rules, row V8 from a review of
the scope of those rules, and row V9 from the project's check of the
partition's views against the flat partitions. Rows C1 to C4 come from the
review of the partition's clock gates of release 1.6, which was given the
requirements, the plan and the proposed gates with their power breakdown,
row V10 from the project's boundary timing of that layout, and row P1 is
the power target of that release. Rows R17-1 to R17-16 come from the
review of the release 1.7 plan (:doc:`plan_1_7`), which was given the
requirements, the architecture, the plan and the proposal it answers,
before any RTL or flow change of that release, and rows G1 to G4 from the
review of the top's clock gates proposed after the top's power breakdown,
given the same documents and the RTL that the gates touch. Rows G5 to G11
come from the review of the partition's SRAM output gates, proposed after
the breakdown of release 1.7's partition and given the requirements, the
architecture, the proposal, the wrapper and the breakdowns. Rows T1, P2,
S4 and V11 state the targets of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The chains of a context issue in adjacent slots a and a+1, so both
       results are in only at a+L+1, while the first chain's next wedge
       pass would issue at a+L. Three stalled loops a delay give 76 to 78
       cycles a delay and about 446,000 cycles a position.
     - serious
     - Loop period 2C of at least the pass latency plus one; the wedge
       bound moves in the second chain's return cycle.
     - Bench ``FIGURE delay_cycles`` at most 72; solver assertion that no
       slot is empty in steady state; delays bit-exact against the model.
   * - R2
     - With C contexts the last batch idles 72 (C ceil(4096/C) - 4096)
       cycles, 864 at C = 13, against 688 spare cycles a position.
     - serious
     - Shot 0's capture starts once the last batch has issued; its sum
       waits for complete delay tables.
     - Full-position run at most 430,000 cycles; assertion that no sum
       starts while a solver is busy.
   * - R3
     - A core reset between the core's acknowledge and the host dropping
       ``reg_req`` clears the acknowledge. The request runs again and the
       next read returns the previous address's data.
     - serious
     - The core side of the handshake is reset by ``host_rst_n`` alone; a
       request that meets a core reset waits and runs once.
     - Bench run ``resets``: core reset and host reset at each handshake
       phase, and an access in the first cycle after each reset.
   * - R4
     - The ``rst_n`` retiming registers become scan flops. The alternating
       shift pattern toggles every partition's reset and chains 8 to 31
       unload zeros.
     - serious
     - Reset registers and synchronizers stay out of the chains; in test
       mode every reset net comes straight from ``core_rst_n``.
     - Scan shift simulation of every chain on the final netlist;
       sign-off crossings in shift and capture.
   * - R5
     - BIST started during a solve: ``A_MEN`` is high in the cycle before
       ``A_BIST_EN`` rises, and the march overwrites the tables mid-run.
     - serious
     - Start accepted only while no position runs and egress has drained;
       wrappers hold both enables low a cycle either side of a change of
       ``A_BIST_EN``.
     - Bench run ``bist``: start while busy (refused) and idle (passes);
       BIST on the final netlist.
   * - R6
     - ``A_BIST_CLK`` left unclocked makes every BIST access a
       no-operation, and BIST fails on a good die.
     - serious
     - ``A_BIST_CLK`` tied to the ``A_CLK`` net in each wrapper; the
       insertion cap covers 36 SRAM clock pins.
     - Bench run ``bist`` on RTL and netlists; insertion-delay script over
       all 36 pins.
   * - R7
     - Group 4's last shift edge at 32 ns and a capture at 40 ns leave 8 ns
       for paths closed at 10 ns, and about 7 ns for ``scan_en`` to fall.
     - serious
     - One dead 40 ns period with every scan clock low, in which
       ``scan_en`` falls, before the capture pulse.
     - Capture-mode timing in sign-off and flat timing; bench run ``scan``
       follows the protocol.
   * - R8
     - One broadcast BIST address aliases in the 256- and 512-word macros:
       address 256 overwrites word 0 of the slowness table.
     - moderate
     - Each macro and its compare are enabled only below its depth.
     - Bench run ``bist`` on good memories.
   * - R9
     - The pixel count is read live by egress. Changed while frame N
       streams, it cuts the frame short or loses ``image_tlast``.
     - moderate
     - Frame registers latched per position; each image buffer keeps its
       own count.
     - Bench run ``registers``: FRAME changed while a frame streams.
   * - R10
     - No resync rule for the echo stream. A core reset at beat 1,001 makes
       ingress take an odd beat as beat 0, and every later shot slips.
     - moderate
     - Shots counted from the first beat; a misplaced or missing
       ``echo_tlast`` marks the shot bad and ingress resyncs on the next.
     - Bench runs ``resets`` (core reset mid-shot) and ``errors`` (early
       and missing ``echo_tlast``).
   * - R11
     - A host write to the slowness table during a solve takes the single
       port in a path-pass cycle, and the delay no longer matches.
     - minor
     - Writes to the slowness table, frame and geometry registers are
       refused while a position runs, with a sticky error bit.
     - Bench run ``registers``.
   * - R12
     - Sign-off's utilisation_pct counts the SRAMs (74.6% for the layout
       that the plan calls 53%).
     - moderate
     - The project's figure (cells over core less SRAM area) binds; the
       sign-off figure is reported beside it.
     - Floorplan check script in CI; README targets table.
   * - R13
     - The die height had no margin: at 13 or 14 CORDIC stages the
       partition passes 1,124 um and a 2.5 mm die does not close.
     - moderate
     - Partition height set from the first synthesis; outline fixed at
       RTL freeze.
     - First synthesis cell and area count in runs/; floorplan check.
   * - R14
     - Host-side flops on a small tree of their own join group 0. Shift
       edges come 5.5 ns apart, and capture needs about 2.5 ns of hold
       padding.
     - moderate
     - In test mode the host-side flops hang on the balanced group-0 tree.
     - Edge-separation script over the earliest and latest flop of each
       group; capture hold in flat timing.
   * - S1
     - Shots carry no element number. If a bad shot is not counted, later
       shots are summed with the wrong transmit delays; if it is counted
       and is shot 0, the initializing write is skipped and the frame adds
       to an old one.
     - serious
     - A bad shot uses up its element and its place among the 32; the
       first shot summed overwrites; a position with none gives zeros.
     - Bench run ``errors`` (cases ``bad8`` with shot 0 bad, and
       ``zero8``); the reference model implements the rule.
   * - S2
     - In capture the five scan clocks come from five tester channels. A
       200 ps channel skew breaks a hold path between groups that sign-off
       passes with 50 ps of uncertainty.
     - serious
     - In capture every group is clocked from ``scan_clk_top`` through the
       test clock multiplexers, switched by ``scan_en`` while all clocks
       are low.
     - Capture-mode timing from one clock; bench run ``scan``.
   * - S3
     - A position or a slowness write accepted while BIST owns the SRAMs
       is lost without an error.
     - serious
     - While BIST runs, START and table writes are refused with sticky
       bits and ``echo_tready`` stays low.
     - Bench run ``bist``.
   * - V1
     - A memory fault was never planted, so a BIST whose compare never
       flags, or whose enable misses one macro, passes every run: four such
       mutants of the BIST compare and enable survived sign-off's mutation
       check.
     - serious
     - Project models of the three SRAM macros wrap the kit's behavioural
       core and hold one read-data bit stuck while the bench selects that
       instance, and check that both enables stay low around a change of
       ``A_BIST_EN``; each planted fault must end BIST with BIST_FAIL and
       exactly its own bit in BIST_STATUS. The design is unchanged.
     - Bench runs ``bist_fault`` and ``bist``, also on the synthesized
       and final netlists (sign-off's gate-level check); all four mutants
       caught in runs signoff-7 and top-signoff-8.
   * - V2
     - The release latency of the reset synchronizers was not specified,
       so a core reset that leaves its synchronizer a cycle early broke no
       stated rule and its mutant survived.
     - moderate
     - The release edge of every reset and the exact register access
       latency are specified in :doc:`interface`.
     - Bench run ``resets``: a read raised right after host reset and a read
       held over a core reset, with the release stepped through a host
       period, each acknowledged on the stated edge; planted fault
       ``early_core_release``.
   * - V3
     - A write of 1 to an ERROR bit in the cycle in which the bit is set
       again must leave it set, but no test reached that cycle, so logic in
       which the clear wins passed.
     - moderate
     - None needed in the design; a directed test reaches the collision.
     - Bench run ``errors``: the clearing write and a read stepped in core
       cycles over the cycle of a one-beat bad shot; planted fault
       ``error_clear_wins``.
   * - V4
     - The drop requirement (2% per rail at 1.25 times each workload's
       power, from the taps to a cell) was reported only as each level
       against its 0.8% share, so the sum seen by a partition cell was never
       formed.
     - minor
     - The share is derived in :doc:`floorplan` (2% / 1.25 = 1.6%, 0.8% a
       level), and the README gives the chip total for each rail and
       workload.
     - Per-rail drops of the sign-off runs of both levels and of their
       scan-shift variants.
   * - V5
     - A TopMetal2 wire drawn from the north edge towards a ``VSS`` tap of
       release 1.0's top meets the abstract's blockage, and in the layout
       the ``VDD`` ring, before any ``VSS`` pin: the ``VSS`` taps lay
       17.24 um inside the edge behind the ``VDD`` ring, the ``VDD`` taps
       2.24 um inside, the TopMetal2 blockage covered the whole die, and
       the supply was twelve pins that the block shorts inside.
     - serious
     - A metal-only ECO of the routed top (release 1.1) runs every tap out
       to its edge on TopMetal2, opens the ``VDD`` ring around each ``VSS``
       tap and carries ``VDD`` under the opening on TopMetal1 with a TopVia2
       array at each end, and makes the six taps of a net the ports of one
       pin. The abstract's TopMetal2 blockage leaves a corridor at each tap.
     - Supply reach check of ``make read-views`` on the committed abstract,
       with release 1.0's geometry and a set-back tap failing in
       ``make read-views-bad``; ``make check-supply``; sign-off's frozen
       check (runs top-release-3, read-views-2, check-supply-1).
   * - V6
     - A chip that times shift mode with release 1.1's views of the top
       finds no check at ``scan_in[0]``, nor at any other scan port: the
       top's views were written in func mode only, so their scan arcs are
       against ``core_clk``, which shift stops, and none is against the
       five scan clocks. The hand-off constraints of shift and capture
       name the clock pins of the top's reference registers, which a chip
       that loads a Liberty view can't see.
     - serious
     - Release 1.2 adds the top's views of shift and capture at each
       corner, each in a session of its own, and each mode's constraints
       at the top's ports, with every budget moved to the clock pin by its
       reference register's latency. The layout does not change.
     - Test-mode comparison of ``make read-views``: every port of the
       views against the flat design of both levels under the same
       constraints, in func, shift and capture at the slow and fast
       corners, within 0.1 ns; ``make read-views-bad`` fails release
       1.1's func views at ``scan_in[0]``, a view without the arcs of
       ``scan_in[9]`` and a view with group 2 on another scan clock (run
       read-views-5).
   * - V7
     - The kit's density rules on release 1.2's GDS break on both levels:
       the partition has Activ at 31.6%, Metal1 to Metal5 at 31.5%, 23.9%,
       27.2%, 28.6% and 18.9% and TopMetal1 at 6.1%, against 35% and 25%,
       with 16 windows of 800 um under the local 25%, worst 14.9% on
       Metal5; the top has Activ at 29.6%, Metal2 at 20.0% and TopMetal2 at
       21.0%, with 156 windows under 25%, worst 8.9% on Metal2. The chip's
       fill can't be placed inside a routed hard block, whose owner must
       deliver it filled.
     - serious
     - Release 1.3 fills both levels on every layer that the density rules
       check and that the level owns, with sizes and spacings from the
       kit's layout rules, keeps the fill out of the layers and tap
       corridors that each abstract leaves free, and signs both off with
       the density rules. The partition's TopMetal2 stays empty: its rule
       TM2.c is judged at the top (``signoff/pending``).
     - Sign-off's density rules on the unfilled and the filled layouts
       (runs density-before-1, top-density-before-1 and the release runs
       of 1.3); ``make fill-xor``, the corridor item of ``make
       check-supply`` and ``make fill-timing``, each with its damaged
       input.
   * - V8
     - The partition's sign-off runs the kit's density rules on the
       partition alone, where the global TopMetal2 rule TM2.c reads 0.00%
       (run fill-signoff-2), because the partition leaves TopMetal2 to the
       top; its run can then only say OPEN. The top's run takes the
       partition as clean only after a PASS, so it compares nothing inside
       it in LVS and marks the Metal1 pins of the kit's SRAMs inside it as
       off grid (run top-fill-signoff-1).
     - serious
     - The density rules are judged on the merged chip: the partition's
       configuration leaves them out, and the top's runs them over the
       whole die, on the filled partition GDS.
     - The release 1.4 runs: the partition's and the top's sign-off at the
       release bars (runs release-9 and top-release-9), with the top's
       density rules counting the partitions' shapes and fill.
   * - V9
     - ``make hierarchy-timing`` finds the partition's slow view
       optimistic beyond 0.1 ns at two pins, in every mode:
       ``u_partition_3/tx_delay_out_data[12]`` by 0.167 ns (setup) and
       ``u_partition_1/cfg_rdata[3]`` by 0.102 ns (hold) (runs
       hierarchy-timing-2 to hierarchy-timing-4). Every output was closed
       at 20 fF and driven by an ``sg13g2_buf_1``; the top loads the two
       pins with 119 fF and 62 fF, and 83 of the 84 outputs with more
       than 20 fF.
     - serious
     - Release 1.5 takes the top's measured loads and drivers into the
       partition's budget and drives every output with one
       ``sg13g2_buf_8``, by a scripted ECO on the routed partition.
     - ``make hierarchy-timing`` in the release 1.5 run: every pin within
       0.1 ns, the two pins within 0.010 ns (run project-checks-7);
       ``make boundary-check`` and ``make boundary-timing``.
   * - C1
     - The proposed settings gate opens on a write to any configuration
       register, and the proposal dropped each register's own load enable:
       a write of A to setting 3 and then of B to setting 7 leaves every
       setting, ``pixel_count`` and ``partition_index`` holding B.
     - serious
     - Every gated group that had a load enable keeps it behind its gate,
       so the gate only stops the clock.
     - The partition testbench's config run and every bench run on RTL and
       netlists (runs bench-16 and the release 1.6 runs).
   * - C2
     - ``reset_hold`` is still high in the low phase after ``rst_n`` rises,
       so the gates of the settings, the sample indices and the partial sum
       open on the first edge after reset. Without load enables those
       registers would take their data inputs there, stale values or X,
       instead of keeping their reset values.
     - serious
     - Kept load enables (C1): on that edge the registers hold.
     - The four-state reset check and the reset runs of both benches
       (release 1.6 runs).
   * - C3
     - The proposal's saving rests on about 4.35 uW an idle flop and 948
       gated flops; the breakdown's mean is 4.69 uW, the gated groups hold
       951 flops, and the clock tree's share is uncertain, so the target of
       22.0 mW was not assured by the estimate.
     - moderate
     - The power was measured on a trial layout with the gates before the
       release layout.
     - Sign-off's power check: 20.09 mW on the trial layout (power-trial-1)
       and the release 1.6 runs.
   * - C4
     - The gates of ``echo_data_q``, ``tx_delay_in_data_q`` and the
       configuration port registers take their enables straight from the
       input ports, against the rule that every partition input ends at a
       register, and their latches are clocked earlier than the port
       registers.
     - minor
     - The exception and its reason are stated in :doc:`clocking`.
       Sign-off times the three enables as clock gating checks under the
       input budget in every mode.
     - Sign-off's timing of the partition and the flat chip (release 1.6
       runs).
   * - V10
     - With the gates the partition's mean clock latency grew from 1.21 to
       1.68 ns (slow) and from 0.50 to 0.70 ns (fast), while the frozen
       top's tree still drives the partitions' ``clk`` pins early by the
       old latency. The top's data reached the partitions' port registers
       too early: worst hold at the fast corner -0.003 ns in func (from
       ``u_geometry.cfg_wdata[119]`` to ``u_partition_3/cfg_wdata[23]``),
       flat and through the views (run boundary-timing-3).
     - serious
     - The data inputs take a hold budget 0.4 ns before the partition's
       mean clock arrival, and its repair adds the delay (run
       boundary-timing-5). That did not cover the flat chip, whose mean
       clock arrival moved onto the later partition flops: ``make
       flat-timing`` then found -0.002 ns at ``image_tdata[11]`` in
       capture (release run of 496c20f). The tree is now built behind the
       gates first, which brings the latency back to about 1.3 ns for
       1.7 mW more clock power (:doc:`clocking`, Clock gates).
     - ``make boundary-timing`` and ``make flat-timing`` in the release 1.6
       runs: worst hold at fast +0.101 ns through the views and +0.092 ns
       flat.
   * - P1
     - The partition draws 25.94 mW in the delay-solve window (release
       1.5), 15% more than the battery budget of 22.0 mW for each
       partition; most of its clock is never gated.
     - serious
     - Ten clock gates on the groups that the breakdown shows idle
       (:doc:`clocking`).
     - ``[[goal]]`` power_mw at most 22.0 in the partition's sign-off and at
       most 98.5 in the top's (release 1.6 runs).
   * - R17-1
     - The proposed gate on the echo ingress takes ``echo_valid`` too.
       Clocked only in accepted cycles, ``echo_valid`` can only load 1, so
       after a one-cycle stall the partition writes the same beat twice
       and valid stays high after ``echo_tlast``.
     - serious
     - ``echo_valid`` stays on the free clock. Only the data registers may
       be gated, and only after the top's breakdown shows the saving and
       the corrected gate is reviewed again.
     - The locked bench's echo runs (stalls, back-pressure, ``echo_tlast``)
       on the RTL and the final netlist, and the top's power breakdown.
   * - R17-2
     - A gate enable built from ``echo_tvalid`` (input delay 5.0 ns) must
       reach gates near the die centre, 1.7 mm from the west pins, ahead
       of the gate's own clock.
     - moderate
     - A gate, if added, takes a registered enable (``echo_tready``) and
       ``echo_tvalid`` stays out of it.
     - Sign-off's clock gating checks at the slow corner.
   * - R17-3
     - The input hold lead taken from mean arrivals in func at fast misses
       the partition's own skew, OCV on unshared branches, the capture
       mode's separate scan clocks and hold at slow, and it runs in one
       direction only.
     - serious
     - The lead is the largest amount by which a partition's mean arrival
       follows the earliest top flop that launches into it, over func and
       capture at slow and fast, plus 0.1 ns. The first top of release 1.7
       measured no such amount, so the lead is 0.1 ns, and the partition was
       closed again with it. Per path, with derates, hold is judged on the
       flat chip in every mode at both corners and in both directions. The
       top laid out against the gated partition (rows G5 to G11) measured
       0.115 ns (``u_partition_2``, capture, slow), and a trial with a lead
       of 0.22 ns gave a new top tree that measured 0.153 ns (func, slow):
       each new partition view gives the top a new tree, so the rule does
       not converge. The lead stays 0.1 ns, and the flat check, which
       passes at +0.091 ns (fast) and +0.391 ns (slow), is the judge.
     - ``make flat-timing``, ``make boundary-timing`` and the flat arrival
       report of ``make insertion-delay`` (release 1.7 runs).
   * - R17-4
     - The top's tree is built at slow only, and the five scan clocks run
       from their own pins to their multiplexers, which func balancing
       does not cover.
     - moderate
     - The flat arrivals of the top's and the partitions' flops are
       reported at slow and fast in every mode, and the scan edge
       separation check stays.
     - ``make insertion-delay``, ``make edge-separation`` and ``make
       flat-timing``.
   * - R17-5
     - Balancing the top against 1.68 ns moves every top flop about
       0.47 ns later at slow, against the 5.1 ns flat insertion limit and
       the port budgets.
     - minor
     - Flat insertion delay and port slack are reported before and after.
     - ``make insertion-delay`` and sign-off's port timing.
   * - R17-6
     - One register copy a spine side does not shorten the nets that reach
       all four partitions, synthesis may merge copies, and a copied reset
       register needs its own bypass.
     - moderate
     - Copies are made only for a net that repair cannot bring under
       0.5 ns. None was needed: every input met the bound by repair.
     - ``make boundary-table`` on the routed top.
   * - R17-7
     - ``scan_in`` (1.174 ns) has no register to copy, and its route runs
       up a 40 um channel from the south pins.
     - moderate
     - The channels keep a row band of about 19 um, where repair places
       the buffers; ``scan_in`` hold in shift at fast is reported.
     - ``make boundary-table`` and ``make flat-timing``.
   * - R17-8
     - ``keep`` on the tie cells does not stop synthesis from reading a
       constant in the read multiplexer, leaving the cells loadless, and
       neither equivalence nor the bench would notice.
     - serious
     - The read path is checked structurally: in the synthesized and the
       final netlist each bit's multiplexer input must be the net of its
       named tie cell, and the partner must be open.
     - ``make revision-check``, which fails on a netlist that reads a
       constant (``make revision-check-bad``).
   * - R17-9
     - The unused cell of a pair has no connection, so the placer would not
       keep it beside its partner.
     - moderate
     - The placement stage sets each pair abutting in one row, fixed and
       ``dont_touch``, the eight pairs in eight stacked rows.
     - ``make revision-check`` on the final layout, which fails on a pair
       pulled apart.
   * - R17-10
     - The REVISION test names no cases around resets.
     - minor
     - The test reads 0x008 in the first access after each reset, during a
       core reset and after a write of all ones.
     - The REVISION bench (``tb/tfm_revision_tb.sv``).
   * - R17-11
     - Spares inserted before stitching would be stitched into chains with
       a tied clock, so the chain would fail shift.
     - moderate
     - Spares are created right after global placement, and the stitch
       stage and the chain checks leave out every ``spare_*`` instance by
       name; a spare flop on a chain fails the checks.
     - ``make scan-sim`` through all 32 chains and ``make spare-check``.
   * - R17-12
     - Spare flops with tied clocks may show as unclocked endpoints, and
       the project's scripts count cells they do not expect; dont_touch is
       asserted but not checked.
     - moderate
     - ``make spare-check`` compares the spares of the final layout with
       those created, checks ties, dont_touch, chains and counts.
     - ``make spare-check`` and its damaged input, and sign-off's timing.
   * - R17-13
     - At the top, 250 um coverage of the spine and the channels could need
       more than 5% of the top's cells.
     - moderate
     - The grid is sized from the rows that exist, and the farthest site
       and the share are reported at both levels.
     - ``make spare-check``.
   * - R17-14
     - The plan has no IR drop run for the added drivers.
     - moderate
     - Sign-off's drop at both levels in the delay-solve and scan-shift
       workloads, and the chip sum at 1.25 times power.
     - Release 1.7 runs and ``make scan-ir``.
   * - R17-15
     - The plan leaves out the pending rule, the checks and the release
       steps of the proposal.
     - moderate
     - They are part of the release as for every earlier release (README,
       :doc:`integration`).
     - The release run from a clean clone.
   * - R17-16
     - The plan bounds "data and test" inputs, and ``rst_n`` (0.576 ns in
       release 1.6) is neither.
     - minor
     - The views bound every input but ``clk``, ``rst_n`` included.
     - ``make boundary-table``.
   * - G1
     - The top's tree has had no gate. The flops behind a new gate arrive
       later than their ungated neighbours, so a Q-to-SI step in shift from
       an ungated ``echo_valid`` flop into a gated ``west_data`` flop can
       miss hold at fast, and the echo port registers split over two
       subtrees.
     - moderate
     - The tree is built in one call over the gates, and the placer puts
       each gate beside its group. Per-group arrivals, shift hold at fast,
       the port skew and the edge separation are checked on the routed top.
     - ``make clock-arrivals``, ``make flat-timing``, ``make
       edge-separation`` and sign-off's clock figures.
   * - G2
     - The enables are untimed. ``capture_open`` also drives the
       ``echo_tready`` output, and ``host_cfg_valid`` is combinational from
       the access engine at the east end.
     - minor
     - One gate a group. Sign-off times every enable as a clock gating
       check at slow in every mode, with the ``echo_tready`` output budget.
     - Sign-off's timing of the top (release 1.7 runs).
   * - G3
     - The saving was stated as 2.5 mW less the gated trees, but the trees
       behind the gates stop too: about 2.9 mW less three latches.
     - minor
     - The saving is taken from the routed top's breakdown.
     - ``make power-breakdown`` before and after.
   * - G4
     - A gate held open (enable or test enable at 1) changes nothing at the
       ports, so such a mutant survives every port-level test, and the
       bench cannot count gated edges because sign-off refuses a bench that
       reaches inside the design.
     - minor
     - Listed as a known weakness: the gates are shown to close only by the
       power breakdown, in which each gated group's clock power falls.
     - ``make power-breakdown`` by unit (release 1.7 runs).
   * - G5
     - The partition's input hold lead of 0.1 ns holds only while each
       partition's mean clock arrival comes before the earliest top flop
       that launches into it, by 0.017 ns at slow and 0.031 ns at fast.
       Moving 224 flops behind new gates and building the tree again could
       use up that margin.
     - moderate
     - The change is laid out at both levels, the partition first, and the
       arrivals are measured again. In func the partitions' means lead the
       earliest launching top flop by 0.021 ns (slow) and 0.029 ns (fast).
       In capture at slow the top laid out against the gated partition
       clocks ``u_partition_2`` 0.115 ns after that flop, which breaks the
       premise of row R17-3 (see there). The lead stays 0.1 ns.
     - ``make clock-arrivals`` (arrivals-2), ``make flat-timing``, ``make
       boundary-timing`` and ``make hierarchy-timing``.
   * - G6
     - The ``rdata`` flops end the partition's worst setup path (from
       ``scan_in`` into ``u_delay_table.rdata``) and its worst reset
       removal paths, and a 64-bit group spans 763 um of its macro's pin
       edge, so one gate drives a wide branch.
     - moderate
     - The tree is built in one call over the gates. Setup, hold, removal
       and the clock gating checks are read from sign-off at every mode
       and corner; a group would be split into two gates only if a slack
       fell below its earlier figure.
     - Sign-off's timing of the partition (signoff-17-2) and ``make
       edge-separation``.
   * - G7
     - Without a reset term in the enable and without the load enable, a
       two-state simulation that starts with ``rst_n`` low leaves
       ``rdata`` at a random value until its first read.
     - minor
     - The enable is ``read_issued || reset_hold`` and the register keeps
       ``if (read_issued)``, as the gates of release 1.6 do.
     - ``make reset-check``, the locked bench on the RTL and the netlists,
       and equivalence of the final netlist.
   * - G8
     - The saving was estimated from how rarely ``rdata`` changes, but the
       gate opens on every read. The slowness table is read in 64 of 72
       solve cycles, and in a frame of 512 pixels the echo banks are read
       in every sum cycle, so the capture-and-sum figure of the 8-pixel
       frame is that window's only.
     - minor
     - The saving is measured on the routed partition in each window and
       stated for the frame the bench runs.
     - ``make power-breakdown`` before and after.
   * - G9
     - A scan chain step from a free flop into a gated ``rdata`` flop can
       miss hold at fast in shift, and the scan-shift drop was not run on
       release 1.7.
     - minor
     - Hold repair covers shift at fast. The chains are simulated and the
       scan-shift drop is run.
     - ``make scan-sim``, sign-off's hold in shift and capture, ``make
       flat-timing`` and ``make scan-ir``.
   * - G10
     - A gate held open changes nothing at the ports, because the register
       keeps its load enable and the SRAM model changes its output only
       on a read. Mutants that hold the enable or the test enable high, or
       drop ``reset_hold``, survive every bench run.
     - minor
     - Listed as a known weakness with G4. The gates are shown to close by
       the breakdown's register table, in which the four ``rdata`` groups
       leave the column of registers clocked in every cycle.
     - ``make power-breakdown`` by unit and ``make scan-sim``.
   * - G11
     - The wrapper is shared with the top, whose two instances leave the
       new inputs unused.
     - minor
     - The top ties ``reset_hold`` and ``test_enable`` low and keeps
       ``GATE_OUTPUT`` clear; the wrapper waives the unused inputs for
       lint. :doc:`clocking` lists the four new gates.
     - Sign-off's design, bench and equivalence checks at both levels.
   * - T1
     - In the routed top of release 1.6, 195 of the 226 partition inputs
       saw a transition above 0.5 ns at the slow corner, up to 1.174 ns on
       ``scan_in`` and 1.064 ns on ``echo_data`` (boundary-table-1).
     - moderate
     - The partition's views carry a 0.5 ns limit on every input but
       ``clk`` and each output group's budget load as its limit, and the
       top's repair works 20% inside both.
     - ``make boundary-check``: every input at most 0.230 ns, every output
       load inside its group's release 1.6 budget (release 1.7 runs).
   * - P2
     - The partition drew 21.72 mW and the chip 97.32 mW in the delay-solve
       window of release 1.6, 1.7 mW a partition of it in the clock tree
       that kept the old latency.
     - moderate
     - The partition's tree is built in one call and the top gates three
       register groups (rows G1 to G4). The one-call tree alone raised the
       partition's capture-and-sum power to 14.888 mW, above release 1.6's
       14.813 mW, so the partition also gates its four SRAM output
       registers (rows G5 to G11).
     - ``[[goal]]`` power_mw at most 20.5 in the partition's sign-off and at
       most 93.0 in the top's, and the capture-and-sum window of ``make
       power-breakdown`` at most 14.81 mW (release 1.7 runs).
   * - S4
     - Neither level had spare cells, so no metal-only functional fix could
       be made.
     - moderate
     - Spare groups at both levels, every row site within 250 um of one,
       at most 5% of the level's cells, held by dont_touch, in no chain and
       no timing path, listed and handed off.
     - ``make spare-check`` and its damaged input: partition 247.7 um and
       1.01%, top 247.4 um and 4.36% (release 1.7 runs).
   * - V11
     - No register told software which layout it ran on, so a metal-only
       revision could not be told apart from the base layout.
     - moderate
     - The REVISION register at 0x008 reads eight tie-cell nets (rows R17-8
       to R17-10).
     - ``make revision-check``, the REVISION bench and the locked bench's
       register runs.
