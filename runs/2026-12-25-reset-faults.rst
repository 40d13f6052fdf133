Reset faults of the top: ingress marker, SLOWNESS acknowledge and the register port's reset crossings
======================================================================================================

Five faults of the top's RTL showed around a reset asserted alone in
mid-traffic. Three are seen in zero-delay simulation at the top's ports,
and two follow from the structure of the reset crossings. The top's RTL was
mended at b976323 and the top laid out again from synthesis; the
partition's RTL did not change. The build started empty on a new machine,
so the partition was laid out again from synthesis as well, and its
filled GDS came out byte for byte release 1.7's (758460043e29...c23f).

Causes and mends
----------------

Ingress kept a marker of an interrupted shot on the host reset, which it
loaded with ``dropping || beat_count != 0`` under the core reset as a load
enable. The marker took the state from before each edge, so it lagged the
shot by a cycle. A core reset in the cycle after a tlast beat froze a 1,
the next complete shot was dropped and every later shot took the previous
element's delays. A core reset in the cycle after a shot's first beat froze
a 0, and the rest of the cut shot was counted as a bad shot 0. The marker
now loads ``!echo_tlast`` with every taken beat and holds otherwise, so it
says whether the last beat taken ended a shot or a drop. The core reset
reaches it only through ``capture_open``, the register behind
``echo_tready``, and no longer as a load enable.

The core acknowledged a SLOWNESS write on the edge that applied it, while
the word reached the tables two edges later (the geometry unit's bus
register, the partition's port register, then the macro). The partitions'
reset is cleared from the pin, so a core reset in those two cycles lost an
acknowledged write. The write now completes on the edge after the macro
write, through a completed flag on the core reset, and a write that a reset
cuts is not acknowledged and runs again after it. Table reads complete
through the same flag, one edge after their data returns.

The host reset cleared the request's fields on the host side and the
request synchronizer and acknowledge on the core side, through two
asynchronous reset trees, while core registers loaded from them. The fields
and the request synchronizer now have no reset, and the core side takes
``host_rst_n`` through the two-flop ``u_handshake_reset_sync`` as a
synchronous clear. A core reset clears the engine asynchronously at any
moment, so the acknowledge now decides from one bit settled a cycle before:
the applying edge of a register access, or the completed flag of a table
access. A register read acknowledged on its applying edge takes the
register's reset value on the edge after next when the engine is found in
reset on the next edge, so ``core_rdata`` is never a mix of old, new and
reset bits. The bench places no reset in the cycle after a register read.
A probe outside the bench, a copy of it with one extra task, read FRAME as
512 with a core reset 0.3 and 5.0 ns after the applying edge and as the
written 8 at 12.0 ns (reread-probe-1 at 6eb1a35, reread-probe-2 on the
final RTL).

Other crossings read
--------------------

The RTL of the top was read for every register on one reset that loads
from logic the other reset clears, and for every write that completes
after its acknowledge. Host side: ``u_ack_sync`` and ``reg_rdata`` load
from ``core_ack`` and ``core_rdata``, which no reset now clears
asynchronously, and ``reg_rdata`` loads only on the synchronized
acknowledge's rising edge. Core side: ingress loads ``dropping`` from the
marker only on the first edge after a core reset, one bit that a host
reset on that edge leaves either way, as the interface states. The
partitions' reset register and the core logic share ``core_rst_n``. Of
the writes, only SLOWNESS reaches its target after the applying edge;
FRAME, DELAY_INDEX, the geometry registers, ERROR and CONTROL load core
registers on that edge. The partitions' configuration port registers hold
a table write's address and data without a reset, so a core reset at the
macro's write edge lets the write land whole or not at all. The partition's
RTL was not changed and not read for crossings of its own beyond that
port.

Tests
-----

Three tests joined the bench's ``resets`` run (7b67484): a SLOWNESS write
with a core reset 0.3, 5.0, 10.3, 15.0 and 18.3 ns after the applying
edge, checked by a read of partition 0 and a one-pixel solve of all four;
a core reset in the cycle after a taken tlast beat (early tlast of a bad
shot, end of a drop, good shot) and in the cycle after a shot's first
beat, held 1 to 5 cycles. Built with the RTL of 125a5c9 the run fails 32
checks, and with the mended RTL it passes (bench-resets-1):

.. code-block:: text

   BENCH FAIL: SLOWNESS[41] written with a core reset 0.3 ns after the core applied it: SLOWNESS[41] reads 0x00000000, expected 0x00115095
   BENCH FAIL: core reset after the tlast of a good shot, held for 3 cycles, in shot 1: STATUS reads 0x00000001, expected 0x00000101
   BENCH FAIL: core reset after the first beat of a shot, held for 1 cycle, in shot 0: ERROR reads 0x00000001, expected 0x00000000
   BENCH FAIL: 32 checks failed in run resets

With one file swapped at a time, the ingress tests depend on the ingress
marker alone and the SLOWNESS test on the register port alone. The run now
ends 3.685 ms into simulation, against its 4 ms watchdog. The two
structural faults can't be shown in zero-delay simulation; the crossing
rows of ``signoff/tfm_top.toml`` state the reasons, and sign-off's
crossings check passed on the new top (crossings-1) before the whole run.

Layout and sign-off
-------------------

This section gives the first layout of the mends (bdc3f4b); the final
layout and its runs are under Review after the sign-off.

The new top synthesized to 7,051 cells (6,915 at release 1.7). Its
layout's final stage reported setup +1.987 ns and hold +0.135 ns, and the
first run of sign-off on it passed every check.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS tfm_top: 33 passed; not applicable: record

Both runs renewed ``runs/signoff.csv`` in place (``--record``). The only
figures that moved at the partition are the bench's solve window, which
starts 10.24 us later, because each of the 256 SLOWNESS writes of the
bench now takes one more host cycle.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.7 (top-release-15)
     - Now (top-reset-signoff-1)
   * - setup, func slow
     - +1.990 ns
     - +2.005 ns
   * - hold, fast, every mode
     - +0.142 ns
     - +0.135 ns
   * - setup, shift / capture slow
     - +3.072 / +9.130 ns
     - +2.771 / +9.299 ns
   * - chip power, delay solve
     - 80.80 mW
     - 81.38 mW
   * - static drop VDD / VSS
     - 0.188% / 0.165%
     - 0.229% / 0.187%
   * - chip drop at 1.25 times, delay solve
     - 0.310% / 0.296%
     - 0.361% / 0.324%
   * - scan shift (top-scan-ir-13): power, chip drop
     - 82.02 mW, 0.261% / 0.222%
     - 82.01 mW, 0.260% / 0.229%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20
   * - worst partition input transition
     - 0.230 ns
     - 0.233 ns

The surviving top mutant holds ``u_handshake_reset_sync``'s output at 1.
The handshake returns to idle without that clear, because a host reset
also clears the host's request flop, so no port shows it
(``doc/verification.rst``).

The committed boundary measure had to be written again from the new top
(``make boundary-table``); ``make boundary-check`` failed on the old one
until then (project-checks-17-5, stopped there). With it, every project
check passed and every damaged input failed, with the hand-off views read
back (project-checks-18 at d888897): flat timing +0.418 ns setup, hold
+0.091 ns at fast and +0.372 ns at slow, the views against the flat
partitions within 0.005 ns of optimism, every partition input at most
0.233 ns, the top's spares 4.39% of its cells.

``make clock-arrivals`` on the new top (arrivals-3) puts every
partition's mean clock arrival before the earliest top flop that launches
into it, in func and capture at both corners, by 0.005 ns at least
(``u_partition_0``, capture, slow). The input hold lead's rule, which the
top of release 1.7 missed by 0.115 ns at ``u_partition_2``, is therefore
met, and its row left ``signoff/pending``. The margin is small, and the
flat checks still judge hold.

The routed top is ``runs/tfm_top_routed_reset.png``.

Clean-clone run
---------------

A clean clone of 1303e7e, with its own empty build and an empty HOME, ran
``make signoff`` as a whole in 60.5 minutes and exited 0. Both levels were
built from synthesis, and both filled GDS came out byte for byte equal to
the working build's (partition 758460043e29...c23f, top 0bb2bc4c...b603).

.. code-block:: text

   SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tfm_top: 34 passed

The record check compared every figure with ``runs/signoff.csv``
(reset-signoff-2, top-reset-signoff-2). Every project check passed and
every damaged input failed, with the hand-off views read back
(project-checks-18-2).

Review after the sign-off (review-9)
------------------------------------

``git diff 125a5c9`` was read again over ``rtl/top/tfm_reg_core.sv``,
``tfm_reg_host.sv``, ``tfm_echo_ingress.sv``, ``tfm_clock_reset.sv`` and
``tfm_top.sv``, the bench's new tasks in ``tb/tfm_tb.sv``,
``signoff/tfm_top.toml``, ``signoff/pending``, the README, the record and
the changed chapters, and ``eco/``. The views and the boundary measure were
checked by their own checks, not read line by line. Three changes came of
it, and one of them was taken back.

- ``eco/`` went again (9245226). Its two scripts were copies of flow
  stages retired in release 1.7; they repeated the current final and grid
  stages line for line and could not run outside their old flow. The
  README names the commits at which they run.
- The reread of a register read cut by a core reset was made to read the
  registers, which still hold their reset values then, in place of a
  second table of reset values (6eb1a35). A probe outside the bench read
  FRAME as 512 with a core reset 0.3 and 5.0 ns after the applying edge,
  and as the written 8 at 12.0 ns (reread-probe-1). The new netlist's
  layout then failed twice, once from a cause in the flow and once by
  chance. Sign-off's electrical check found the partitions' ``test_mode``
  pins at 0.715 ns against 0.5 ns (top-reset-signoff-3). The CTS stage's
  timing repair had driven them from an ``sg13g2_inv_1`` pair, and the
  flow's repairs take those nets as constants in every mode. With the
  controls free the flow saw 0.66 ns, so the global-route stage now
  repairs them once more that way (aa78c0d). The next layout passed the
  electrical check, but its clock tree drove ``u_partition_3/clk`` from an
  ``sg13g2_inv_8`` at 0.104 ns against the 0.085 ns clock-input budget
  (boundary-check-19). The reread change was reverted (02a2b15), because
  this RTL's netlist builds the tree that meets the budget. The table of
  reset values therefore stays, and it repeats four values of the register
  read.
- The flow guards the partitions' clock-input transition only through
  ``make boundary-check``. No stage of the top's flow sizes the tree's
  drivers of the partitions' ``clk`` pins against that budget.

The final top is laid out from 02a2b15's RTL with the global-route change
(c885148): setup +1.996 ns, hold +0.123 ns, chip 81.38 mW, drop VDD
0.228% and VSS 0.186%, every partition input at most 0.239 ns and clk
0.065 ns. Its first whole sign-off (top-reset-signoff-4) passed every
check but ``levels``, because the partition's report came from the run on
6eb1a35's top RTL. The partition was signed off again on the final RTL
(reset-signoff-4, SIGNOFF PASS with 31 checks), then the top
(top-reset-signoff-5, SIGNOFF PASS with 33 checks, renewing
``runs/signoff.csv``). The project checks passed on this layout and every
damaged input failed (project-checks-19, read-views-12), and CI passed in
a clean clone of c885148 (ci-37).

Not done
--------

No release run was made (``make release``, the release bars), and no
release number was given to the result. The reread of a register read
cut by a core reset is probed but not tested in the bench. A reset in the setup and hold window of a core edge is covered by
structure only, and the beat taken on that edge can be seen differently by
ingress and by the front end.
