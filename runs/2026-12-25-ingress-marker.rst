Ingress marker: a host reset alone no longer erases a cut shot
==============================================================

After the reset mends of ``runs/2026-12-25-reset-faults.rst``, ingress
kept its marker of an interrupted shot in a flop that loads
``!echo_tlast`` with every taken beat and was reset through
``u_stream_reset_sync`` by ``host_rst_n``. A host reset alone, while the
core ran a shot in progress or a drop under way, cleared the flop, and
nothing set it again before the next taken beat. A core reset before that
beat then started no drop at the core logic's first active edge. The rest
of a paused shot was counted as a bad shot 0, and the tail of a shot 31
without its ``echo_tlast`` as well; every later shot took the next
element's delays. Release 1.7's marker reloaded from the framing state in
every cycle, so a host reset alone was repaired on the next edge there.

Cause and mend
--------------

The marker's reset synchronizer now takes ``host_rst_n | core_rst_n`` on
its asynchronous input (1485d0a). It asserts only while both pins are
low together, and is released, two ``core_clk`` edges later, as soon as
either rises. Neither reset alone can clear the marker any more, and the
power-up reset, which asserts both together, still does. The marker's
load is unchanged, so the mend of a core reset in the cycle after a tlast
beat or after a shot's first beat stands. No reset net is used as data or
as a load enable. In test mode ``core_rst_n`` drives the marker's reset
straight past the synchronizer, as before.

The other registers of the top on a reset other than the core reset were
read for the same fault. The host side of the register port
(``host_reset_n``) holds no core state. The core side of the handshake
(``handshake_reset_n``, a synchronous clear) returns to idle on a host
reset alone, as the interface states, and the engine's table tracking
(``completed``, ``write_wait``, ``read_pending``) is on the core reset. The
marker was the only register that remembered core state on the host
reset.

Sign-off's crossings check passed the OR ahead of the reset synchronizer
under the reset scheme (run ingress-partial-1), with the crossing reason
in ``signoff/tfm_top.toml`` stating it.

Tests
-----

Two tests joined the end of the bench's ``resets`` run (bb6f254), each in
three steps whose last is followed by a whole position of ``frame8``.
``host_reset_keeps_cut_shot`` pauses the front end after beat 1, 2,000 or
1,000 of shot 1, with ``echo_tready`` high, then pulses ``host_rst_n``
alone for 1, 3 or 2 host cycles and, 3 to 40 core cycles after its
release, ``core_rst_n`` for 1, 5 or 3 core cycles. ``host_reset_keeps_drop``
leaves the tail of a shot 31 without its ``echo_tlast`` (1, 300 or 150
beats) waiting for the next position, with the host reset 3 to 97 core
cycles after beat 2,047 and the core reset 3 to 40 cycles after it. In
each step the next shot must read as shot 0 in STATUS with ERROR clear,
and the last whole position must match its frame. To keep the run short,
shots 1 to 30 of the drop test's positions before the last are one-beat
bad shots.

Built with the marker and reset RTL of 3fe70e3, the run fails 17 checks
(bench-resets-2):

.. code-block:: text

   BENCH FAIL: host reset of 1 host cycle and core reset held for 1 cycle, paused after beat 1 of shot 1, in shot 0: STATUS reads 0x00000101, expected 0x00000001 under mask 0x00001f01 (3746863.7 ns)
   BENCH FAIL: host reset of 1 host cycle and core reset held for 1 cycle, paused after beat 1 of shot 1, in shot 0: ERROR reads 0x00000001, expected 0x00000000 under mask 0xffffffff (3747263.7 ns)
   BENCH FAIL: frame8 after a host reset of 2 host cycles and core reset held for 3 cycles, paused after beat 1000 of shot 1: pixel 0 is 0x000dd32d, expected 0x00048f09 (4491595.0 ns)
   BENCH FAIL: beat 2047 of shot 31 was never taken (4728590.0 ns)
   BENCH FAIL: 17 checks failed in run resets

The paused-shot test fails 16 of them. The drop test then stops on its
time-out, because the failed position before it is still running (the
bench's drain after a failed position, listed in
``doc/verification.rst``). Run alone on that RTL, the drop test fails 3
checks whichever of its three points comes first. With the mended RTL the
run passes and ends 5.350 ms into simulation, about 15 s on the RTL. Its
watchdog went from 4 ms to 6 ms for the two whole positions. The errors
and registers runs pass too.

Not tested: a host reset that overlaps a core reset, the one case that
clears the marker. The leads and gaps rest on the bench's fixed clock
phases.

Layout and sign-off
-------------------

The top was laid out again from synthesis (ingress-layout-1): 7,050 cells
at synthesis, final stage setup +2.063 ns and hold +0.135 ns. The
partition's build was kept; its filled GDS is release 1.7's,
758460043e29...c23f. The committed boundary measure had to be written
again from the new top (``make boundary-table``) before ``make
boundary-check`` passed (boundary-check-20): every partition input at most
0.253 ns (``echo_data``), ``clk`` 0.067 ns against its 0.085 ns budget,
every output at most 124 fF.

The first whole sign-off of the top (top-ingress-signoff-1) was killed by
the kernel's out-of-memory handler in its mutant check, while ``make
extra-rules-top`` and ``make extra-rules-deep`` ran beside it on the same
machine. The extra-rules run was stopped and the sign-off run again alone.

.. code-block:: text

   SIGNOFF PASS tfm_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tfm_top: 33 passed; not applicable: record

.. list-table::
   :header-rows: 1

   * - Top
     - Layout of c885148 (top-reset-signoff-5)
     - Now (top-ingress-signoff-2)
   * - setup, func slow
     - +1.996 ns
     - +2.113 ns
   * - hold, fast, every mode
     - +0.123 ns
     - +0.126 ns
   * - setup, shift / capture slow
     - +2.866 / +9.233 ns
     - +2.628 / +9.525 ns
   * - chip power, delay solve
     - 81.38 mW
     - 80.94 mW
   * - static drop VDD / VSS
     - 0.228% / 0.186%
     - 0.196% / 0.171%
   * - chip drop at 1.25 times, delay solve
     - 0.360% / 0.323%
     - 0.321% / 0.303%
   * - scan shift: power, chip drop
     - 82.01 mW, 0.260% / 0.229% (top-scan-ir-14)
     - 81.94 mW, 0.259% / 0.223% (top-scan-ir-15)
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - worst partition input transition
     - 0.239 ns
     - 0.253 ns
   * - earliest lead of a partition's mean arrival
     - 0.015 ns (arrivals-4)
     - 0.043 ns (arrivals-5)

The survivor is the same mutant as before, the output of
``u_handshake_reset_sync`` held at 1. The partition's sign-off
(ingress-signoff-1) compared every figure with ``runs/signoff.csv`` and
passed; the top's renewed its rows (``--record``).

Project checks
--------------

The project checks ran in four parts on the layouts of the sign-off
(project-checks-20, at 2417cae and 8039b7a). Scan shift through all 32
chains, the four-state reset check on RTL, synthesis and layout, flat
timing (+0.418 ns setup, +0.091 ns hold at fast, +0.363 ns at slow),
insertion delay (2.711 ns), scan edge separation (7.236 ns), the full
position (426,292 cycles), the supply entry, the fill XOR and corridors,
timing with the fill (+0.276 ns, +0.120 ns), the boundary, the abstract,
REVISION and the spares (4.39% at the top) passed, and each damaged input
failed. Two make processes started side by side in the same build raced
on the synthesis stamp of the top, so the first ``make hierarchy-timing``
did not run; it ran again alone.

It then failed at one pin:

.. code-block:: text

   func    slow 2442 checks at 1240 pins, 1 differ; the views' optimism at most +0.1144 ns (u_partition_3/tx_delay_out_data[8] setup)
           DIFFERS u_partition_3/tx_delay_out_data[8] setup: hierarchical 3.9603, flat 4.0747, optimism +0.1144

The check read an output's arrival from the worst-slack path through the
pin. Out of ``u_partition_3/tx_delay_out_data[8]`` the rising and falling
paths have slacks 0.0003 ns apart, and the flat session took the rising
one while the session through the views took the falling one. A probe
read each transition on its own: rising 4.0702 ns flat and 4.0762 ns
through the views, falling 3.9495 and 3.9565 ns. The views were right and
the measure was not. ``scripts/partition_pin_slacks.tcl`` now reads the
rising and falling paths out of each output apart and keeps the later
arrival (the earlier for hold). Every pin then agrees within 0.007 ns. The
probe is transition-probe-1.

``make hierarchy-timing-bad``, whose views have every slow table 10%
faster, then passed, and so failed its purpose: the damaged views read no
pin more than 0.091 ns off (``u_partition_0/partial_sum[13]``), inside the
bound of 0.1 ns. The earlier damaged runs had failed only because the
views' own differences, up to 0.031 ns in release 1.7 or the transition
flip above, came on top. The bound is now 0.05 ns (8039b7a): the real
views pass with 0.007 ns at most, and the damaged ones fail at 666 checks
in func at slow.

The integration manual's table of the whole top's worst slacks now comes
from hierarchy-timing-8. Its three flat figures below the views' are paths
inside a partition, which a probe of the flat chip located
(flat-paths-probe-1): func setup at slow in a CORDIC of ``u_partition_1``,
func hold at slow in ``u_partition_0``'s solver, and hold at fast into an
echo bank SRAM of ``u_partition_1``.

The kit's extra rules, which the top's configuration leaves out as at a
release, ran alone on the new filled top: 862 rules with density and no
marker in sign-off (top-extra-8), and 272 rules of the extra deck in deep
mode with no marker (extra-deep-6).

Kept outside the build
----------------------

The two ECO scripts of earlier releases are back in ``eco/``, byte for byte
as ``flow/partition/eco.tcl`` of a32d519 and ``flow/top/eco_supply.tcl`` of
4bb47d9, with ``eco/README.rst`` naming the commit and stage at which each
runs. Neither the build nor CI reads the folder.

Clean-clone run
---------------

A clean clone of 457451f, with its own empty build and an empty HOME, ran
``make signoff`` as a whole and exited 0 (clean-40). Both levels were
built from synthesis, and both filled GDS came out byte for byte the
working build's (partition 758460043e29...c23f, top 2dca8837...6188).

.. code-block:: text

   SIGNOFF PASS tfm_partition: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS tfm_top: 33 passed; not applicable: lock

The record check compared every figure with ``runs/signoff.csv``. The lock
check had nothing to compare in a clone outside the project's folder. The
scan-shift drop, every project check with each damaged input failing, the
hand-off, the views read back and their comparison with release 1.0 passed
in the same run. CI passed in a clean clone of 190af43 (ci-38).

Review after the sign-off (review-10)
-------------------------------------

``git diff 3fe70e3`` was read again over ``rtl/top/tfm_clock_reset.sv``,
``rtl/top/tfm_echo_ingress.sv``, the bench's reset-step tasks in
``tb/tfm_tb.sv`` (the two new ones and the two before them),
``scripts/partition_pin_slacks.tcl``, ``scripts/compare_partition_pins.py``,
``signoff/tfm_top.toml``, ``signoff/pending``, ``eco/README.rst``, the
interface, clocking, integration and verification chapters, the README and
this record. The two ECO scripts in ``eco/`` were compared byte for byte
with their releases' files (``git show``, ``cmp``), not read; their lines
that match the current final and grid stages are there because the current
stages grew out of them, and they stay as their releases ran them. The
views were checked by sign-off's rebuilt check, not read.

Mended in a commit of its own:

- The four reset-step tests of the ``resets`` run opened with the same five
  lines (``frame8``, full back-pressure, first burst) and closed with the
  same three (frame, settle, ERROR). Both are now one task each,
  ``prepare_reset_steps`` and ``check_last_position``. The run still ends
  at 5.350 ms and passes, and on the RTL of 3fe70e3 it fails the same 17
  checks with the same lines (bench-resets-3).
- ``scripts/partition_pin_slacks.tcl`` picked ``max`` or ``min`` by
  building the function's name; it is now a plain ``if``. The probe read
  the same figures, and ``make hierarchy-timing hierarchy-timing-bad`` ran
  again (hierarchy-timing-9).
- ``doc/verification.rst`` had taken a paragraph of this record's story of
  the transition flip; it keeps the rule and the reason for the 0.05 ns
  bound only.
- The README's port-buffer figure now names its run (``clean-40``), and the
  two probe sessions that decided text have rows in ``runs/runs.csv``.

Left as is: the wait for beat 2,047 in ``host_reset_keeps_drop`` is a loop
like the one in ``reset_after_beat`` with another condition, and the rule of
the partition-pin bound is stated in both the verification and the
integration chapters, as the 0.1 ns bound was before. No check, bound or
test was loosened.
