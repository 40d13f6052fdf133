Verification
============

The engine is verified by a self-checking top-level testbench, written
from this specification, against a bit-exact reference model in Python. A
second testbench checks what only the ports of a partition show, and a
third checks the REVISION register around the resets.
The model computes the delay tables, partial sums and frames that the bench
expects, and writes them into ``tests/cases/``.

Echo test pattern
-----------------

Benches and the model drive the echo input with a deterministic pattern, so
that no echo data has to be stored. For seed q, shot s (0 to 31), sample k
(0 to 1,023) and global element g (0 to 31), with all arithmetic modulo
2^32:

1. h = q * 16777619 + s * 32768 + k * 32 + g
2. h = (h xor (h >> 16)) * 0x7FEB352D
3. h = (h xor (h >> 15)) * 0x846CA68B
4. h = h xor (h >> 16)

The sample is bits 15:0 of h as a two's complement number.

Reference model and cases
-------------------------

The reference model (``model/tfm_model.py``) computes the element
positions, the segment times, the two-level search, the delay tables, the
partial sums and the frames with the integer arithmetic of
:doc:`specification`, step by step. Segment times are cached per segment,
so a full 512-pixel case is written in a few seconds. Its unit tests run
with ``python3 -m pytest tests/model -q`` and also check that the stored
cases of up to 40 pixels are current.

The cases in ``tests/cases/`` are written by the model and are not edited
by hand. They are regenerated with ``python3 model/gen_cases.py`` (all
cases) or ``python3 model/gen_cases.py CASE ...``, and ``--out DIR`` writes
them elsewhere for comparison. The generator takes ``CORDIC_STAGES`` from
``rtl/tfm_pkg.sv``, so the cases must be regenerated whenever it changes.

.. list-table::
   :header-rows: 1

   * - Case
     - Pixels
     - Geometry
     - Echo seed
     - Bad shots
     - Image
   * - ``frame8``
     - 8
     - weld_a
     - 1
     - none
     - yes
   * - ``bad8``
     - 8
     - weld_a
     - 2
     - 0 and 13
     - yes
   * - ``solve40``
     - 40
     - weld_b
     -
     - no shots
     - no
   * - ``zero8``
     - 8
     - weld_a
     - 3
     - all 32
     - yes (zeros)
   * - ``full512``
     - 512
     - weld_a
     - 4
     - none
     - yes

In ``bad8`` shot 1 is the first summed shot, so it overwrites the image
words. ``full512`` is meant for the long full-position run, not for the
regular bench.

Every file is plain hexadecimal for ``$readmemh``, one value a line,
without comments or address markers. ``case.txt`` states that the files
are generated, because the hex files cannot.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``config.hex``
     - 18
     - register writes to apply before START, in order: {address[11:0],
       data[31:0]} in 11 digits, FRAME first and then 0x010 to 0x020
   * - ``slowness.hex``
     - 256
     - SLOWNESS entries 0 to 255, {slope[15:0], value[15:0]}
   * - ``delays.hex``
     - 32N
     - the delay of partition P, pixel p and local element e on line
       (P N + p) 8 + e, four digits
   * - ``image.hex``
     - N
     - the frame after the 32 shots, 32-bit two's complement
   * - ``case.txt``
     - 8
     - case name, geometry, pixel count, shots, echo seed, bad shots and
       ``CORDIC_STAGES``, one ``key: value`` a line after the first

Echo data is never stored. The bench and the model both use the echo test
pattern with the case's seed.

The geometries are defined in ``model/geometry.py`` in millimetres and
rounded to register values. Both use the same probe and weld. A
32-element array of 0.6 mm pitch sits on a face inclined at 36 degrees in a
wedge of 2.33 mm/us, with element 0 at the heel and element 31 2 mm above
the interface. The parent metal is steel at 5.9 mm/us. The weld is a
single-V butt weld in 25 mm plate with a 20 degree bevel and a 2 mm root
gap. The 16 fusion-line candidates run down its near bevel from 2 mm to
20 mm depth.

.. list-table::
   :header-rows: 1

   * - Geometry
     - Pixel window
     - Grain tilt
     - Weld velocity (mm/us)
   * - weld_a
     - from (26.5, 10.0) mm, 0.22 mm by 0.5 mm
     - -30 degrees
     - 5.6 (1 + 0.25 sin²θ cos²θ + 0.05 sin⁴θ)
   * - weld_b
     - from (26.0, 12.0) mm, 0.22 mm by 0.3 mm
     - 60 degrees
     - 5.4 (1 + 0.2 sin²θ cos²θ + 0.08 sin⁴θ)

The angle θ is taken from the grain axis. Each slowness entry i holds the
slowness at θ = i 360/256 degrees with the CORDIC gain (1.64676) folded in,
and its slope is the difference to the next entry, wrapping at 255. With
weld_a the delays run from about 170 to 580 samples, and about 97% of the
sample indices of a full frame fall below 1,024.

Testbench
---------

The testbench ``tfm_tb`` (``tb/tfm_tb.sv``) instantiates ``tfm_top`` as
``dut`` and drives nothing but its ports, so the same bench runs on the RTL
and on the netlists. It overrides no parameter and reads only the case
files, and a missing or short case file fails the run. Each run is chosen
with ``+test=NAME``, and ``+period_ns`` sets the ``core_clk`` period.
``host_clk`` has a 40 ns period with its first rising edge at 3.7 ns, so
that the two domains drift against each other. The scan clocks stay low
outside the scan run.

Inputs change a tenth of a core period (4 ns on the host side) after the
rising edge, and outputs are sampled on the falling edge, so that no result
depends on the order of events inside a time step. Resets are asserted and
released 0.3 core periods (11 ns on the host side) after a rising edge.
Both resets are asserted together at power-up, and nothing is judged until
they have acted.

The bench consists of the following parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - Echo source
     - Sends a queue of bursts built from the echo test pattern: good
       shots, shots with an early ``echo_tlast``, shots without one and
       the extra beats that end them. A beat stays on the bus until it is
       taken, and gaps of random length can be put between beats. The
       source can be held before a given beat of a given shot.
   * - Image sink
     - Drives ``image_tready`` at random with a set probability and checks
       that ``image_tdata`` and ``image_tlast`` hold until a beat is
       taken.
   * - Register agent
     - Runs the four-phase handshake with a time-out and checks that
       ``reg_rdata`` is 0 after a write. The reset runs and the ERROR
       steps of the error run drive the handshake directly.
   * - Monitors
     - Check that ``echo_tready`` and ``image_tvalid`` are low during core
       reset, that ``reg_ack`` is low during host reset and that
       ``echo_tready`` is low while BIST runs or no position runs.
   * - Watchdog
     - Ends a run after 4 ms of simulated time (1 ms for the shot and scan
       runs, 6 ms for the resets run, 8 ms for the full position).

A run passes when its last line is ``BENCH PASS``. Every failed check
prints a line starting with ``BENCH FAIL`` and the simulated time.

Memory models
~~~~~~~~~~~~~

The three SRAM macros are simulated by the project's models in
``tb/tfm_sram_models.sv``, which sign-off uses for the bench, the netlists
and the mutants of both levels. Each model has the kit's ports and wraps the
kit's core model ``SRAM_1P_behavioral_bm_bist`` as the kit's own wrapper
does under ``FUNCTIONAL``. With no fault selected it behaves as the kit's
model.

Faults are planted through the package ``tfm_sram_fault``
(``tb/tfm_sram_fault.sv``). At time 0 every model registers its instance
path in the RTL form, without the bench's top, the escape characters of
netlist names and the extra ``u_`` with which the gate-level simulation
writes netlist instances. The bench can then hold one ``A_DOUT`` bit of one
instance at 0 or 1, either for every word or only while the word of one
address is on the output. Before each fault the bench ends the run unless
exactly one model registered under the target name, so a name that a
netlist does not hold fails the run.

The models also check the wrapper rule of :doc:`specification` that
``A_MEN`` and ``A_BIST_MEN`` are low at the clock edges on either side of a
change of ``A_BIST_EN``, and report a violation with ``$error``. The check
is on in every run except the scan run, in which the shift toggles the
wrappers' port switch at random.

Runs
~~~~

The last column names the findings of the design review that a run covers.
The ten runs take about 8 s together on the RTL.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=workload``
     - Two solves of N1 and 2 N1 pixels from ``solve40``'s geometry, with
       8 N1 a multiple of C, and ``FIGURE delay_cycles``. Then the
       ``solve40`` solve, whose start and end are printed as
       ``FIGURE solve_start_ns`` and ``FIGURE solve_end_ns`` to bound the
       power window, and its 1,280 delays read back through
       DELAY_INDEX and DELAY_DATA. The echo source offers beats
       throughout. None may be taken before the last batch of a solve,
       and some must be taken before the solve ends. Each position is
       ended by a core reset.
     - R1, R2, delay-solve power workload
   * - ``+test=frame``
     - ``frame8`` with a solve and 32 shots with random gaps, bit-exact
       frame and ``image_tlast`` under random back-pressure, all 256
       delays, SOLVE_CYCLES, the current shot in STATUS in shots 7 and 20,
       no capture before the previous sum has read the echo banks, ERROR
       clear at the end.
     - frame contract, R1
   * - ``+test=shot``
     - FRAME = 512, START with REUSE, front end always valid.
       ``FIGURE shot_cycles`` is the longer of the two intervals between
       the first taken beats of shots 0, 1 and 2. Each capture must take
       2,048 consecutive cycles, and the sum and control overhead between
       two shots must stay within 4 N + 104 cycles.
     - shot budget
   * - ``+test=scan``
     - Shift of 300 and 60 cycles with the staggered scan clocks and an
       alternating pattern on all 32 chains, the dead period with
       ``scan_en`` falling, one capture pulse. Then, in capture mode with
       ``scan_clk_top`` running alone, the engine is reset and a SLOWNESS
       entry is written and read back, which needs the clocks of the top,
       the host side and partition 0. Last the engine is reset in func
       mode and must answer register accesses. The values on ``scan_out``
       are not checked.
     - R7, scan-shift power workload
   * - ``+test=bist``
     - BIST_START during a solve is refused. From idle BIST passes with
       BIST_DONE set, BIST_FAIL clear and BIST_STATUS 0. During BIST a
       START, SLOWNESS, FRAME and geometry writes and SLOWNESS and
       DELAY_DATA reads are refused, and ``echo_tready`` stays low.
       BIST_START with a frame waiting in egress is refused. BIST then
       runs eight more times, and STATUS is polled from one host cycle
       later in each, so that some read falls in every host cycle around
       the end. No read may find both BIST_BUSY and BIST_DONE clear. After
       the slowness table is reloaded, ``frame8`` runs and matches.
     - R5, R6, R8
   * - ``+test=resets``
     - A host reset at six points of the handshake, each followed by a
       read in the first cycle after release that must return the right
       register. A core reset held under a request (the access waits and
       runs once), during the crossing of a START and after its
       acknowledge (the START is not repeated). A core reset at beat 1,001
       of shot 5, after which registers are back at reset values, the
       SRAM contents are kept and the rest of the shot is dropped through
       its ``echo_tlast``, so that the next position's frame matches. A
       host reset in mid-shot of that position, and a core reset with a
       frame in egress, which discards the rest of the frame. The release
       latencies of :doc:`interface`: a read raised in the first host
       cycle after a host reset, and a read held over a core reset whose
       release steps through the four core cycles of a host period. In
       each, ``reg_ack`` must rise on exactly the host edge that the
       latencies give, so that a reset released one cycle early or late
       moves it by a host cycle in at least one step. A SLOWNESS write
       with a core reset 0.3, 5.0, 10.3, 15.0 and 18.3 ns after the core
       edge that applies it, after which the entry is read back from
       partition 0 and a one-pixel solve gives every partition's delays of
       ``frame8`` (the same solve with the entry at 0 must differ). A core
       reset in the cycle after a taken ``echo_tlast`` beat (the early
       one of a bad shot, the one that ends a drop and that of a good
       shot) and in the cycle after a shot's first beat, held 1 to 5
       cycles. The front end goes on with its stream, and the next shot
       must be counted as shot 0 with no error bit. A host reset alone of
       1 to 3 host cycles, followed 3 to 40 core cycles later by a core
       reset of 1 to 5 cycles, while the front end pauses after beat 1,
       1,000 or 2,000 of shot 1, and again while the tail of a shot 31
       without its ``echo_tlast`` (1, 150 or 300 beats) waits for the next
       position. The rest of the shot or the tail must be dropped, and the
       next shot counted as shot 0 with no error bit. The last reset of
       each kind is followed by a whole position that must match
       ``frame8``.
     - R3, R10, reset release
   * - ``+test=errors``
     - ``bad8`` with an early ``echo_tlast`` in shot 0 and a missing one
       in shot 13, under random gaps and back-pressure: BAD_SHOT, the
       current shot after the resync, and the frame. ``zero8`` with four
       kinds of bad shot gives a frame of zeros. Then ``zero8`` again with
       one-beat shots sent one at a time, while a write of 1 to BAD_SHOT
       or a read of ERROR steps in core cycles over the cycle in which the
       shot sets the bit. Both accesses are applied on the same core edge,
       so in every step exactly one of them must find the bit: the read
       when the bit was set before that edge, the write when it was set on
       that edge or later. The steps must begin before that cycle, and the
       run prints the step of the collision.
     - R10, bad-shot rules, ERROR clear against a new error
   * - ``+test=registers``
     - Reset values, the bits that each register keeps, unused addresses,
       writes to read-only registers, the FRAME limits (0 and 513
       refused), write-1-to-clear, START with BIST_START, REUSE alone.
       During a solve, SLOWNESS, geometry and FRAME writes and SLOWNESS
       and DELAY_DATA reads are refused and leave the values unchanged.
       Two positions fill both image buffers while egress is held, with
       the front end always valid and the shot spacing bounded as in the
       shot run. FRAME is changed while the first frame waits, a third
       START is refused, and the frames come out with 8 and 3 pixels.
     - R9, R11
   * - ``+test=slowness``
     - Four solves of 2 pixels with ``solve40``'s geometry. The odd
       SLOWNESS entries keep the case's values, and the even ones hold
       value 0 with slope -1, value 0 with slope 0, value 65,535 with slope
       256 and value 65,535 with slope 0 in turn. Because the weld slowness
       is clamped, the first two solves must give the same 64 delays, and
       so must the last two. The second and fourth must differ, which shows
       that the even entries are used. Last, with every slowness at 0, a
       position of 2 pixels gets two good shots with the front end always
       valid and 30 bad shots of one beat. All delays must read 0, and each
       pixel must equal the sum of sample 0 over both shots and all 32
       elements, which a capture opened before the previous sum's last
       echo-bank read would spoil.
     - weld slowness clamp, echo-bank release
   * - ``+test=bist_fault``
     - Fourteen BIST passes, each with one stuck output bit from the table
       below. Right after each BIST_START, BIST_FAIL, BIST_DONE and
       BIST_STATUS must read clear, and at the end of the pass BIST_DONE
       and BIST_FAIL must be set and BIST_STATUS must hold the bit of the
       faulty memory alone. With the fault removed, one more pass must end
       with BIST_FAIL clear and BIST_STATUS 0. The slowness table is then
       reloaded, and ``frame8`` runs and matches. The echo source offers
       the frame's beats from the start, and ``echo_tready`` must stay low
       until the position runs.
     - BIST fail path

The fault run covers every kind of partition memory in every partition and
both image buffers, with data bits in both halves of the word. A fault on
one address shows only in the reads of that word. The slowness-table fault
of partition 1 sits on word 255, the last word that its compare checks, and
the fault of image buffer B on word 511.

.. list-table::
   :header-rows: 1

   * - Memory
     - BIST_STATUS bit
     - ``A_DOUT`` bit
     - Stuck at
     - Address
   * - partition 0, echo bank 0
     - 0
     - 5
     - 1
     - every
   * - partition 0, delay table
     - 2
     - 47
     - 0
     - every
   * - partition 0, slowness table
     - 3
     - 20
     - 1
     - every
   * - partition 1, echo bank 1
     - 5
     - 62
     - 0
     - 1023
   * - partition 1, delay table
     - 6
     - 9
     - 1
     - every
   * - partition 1, slowness table
     - 7
     - 31
     - 0
     - 255
   * - partition 2, echo bank 0
     - 8
     - 33
     - 0
     - 0
   * - partition 2, delay table
     - 10
     - 0
     - 0
     - every
   * - partition 2, slowness table
     - 11
     - 3
     - 1
     - 128
   * - partition 3, echo bank 1
     - 13
     - 14
     - 1
     - every
   * - partition 3, delay table
     - 14
     - 63
     - 1
     - 512
   * - partition 3, slowness table
     - 15
     - 16
     - 0
     - every
   * - image buffer A
     - 16
     - 7
     - 1
     - every
   * - image buffer B
     - 17
     - 24
     - 0
     - 511

The long run ``+test=position`` is not part of the regular bench. It runs
``full512`` (a full solve and 32 shots of 512 pixels), checks the frame and
the delays of every 37th pixel in each partition, and prints
``FIGURE position_cycles``, counted from the START write to the first
offered image beat. It takes about 5 s.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The testbench ``tfm_partition_tb`` (``tb/tfm_partition_tb.sv``)
instantiates ``tfm_partition`` as ``dut`` and checks the partition's own
ports, which the top-level bench cannot see. Sign-off runs it as an extra
bench of the partition in the coverage and mutation checks. It keeps the
timing rules of the top-level bench, and ``rst_n`` is asserted and released
0.3 periods after a rising edge, as the top's registered copy would be.
While ``cfg_valid`` is low the configuration port carries random addresses
and data, and ``ctrl_op`` and ``ctrl_element`` are random between commands.
A register from ``tx_delay_out`` to ``tx_delay_in`` stands in for the top's
transmit-delay broadcast. The watchdog ends a run after 1 ms.

Monitors check on every falling edge that every output but ``scan_out`` is
at its reset value while ``rst_n`` is low, that ``cfg_rdata`` changes only
with a ``cfg_rvalid`` pulse, and that every read gets exactly one pulse
within eight cycles.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=config``
     - The 31 registers of the configuration space are written with random
       values and read back in random order, and the slowness table with
       random words. Eight slowness entries and eight registers are read in
       the cycle after their write. A reset is then stepped over a read, from the cycle
       after ``cfg_valid`` to ten cycles later, so that one step falls in
       the ``cfg_rvalid`` cycle. The cut read must return no pulse, a write
       and read must work after each release, and the slowness table must
       keep its contents.
   * - ``+test=solve``
     - ``frame8`` as partition 1, with the element positions computed from
       the probe registers. A solve of 8 pixels must keep
       ``ctrl_solve_busy`` high for whole batches of 72 C cycles and less
       than 2 C + 8 more, and ``ctrl_solve_issued`` must not rise before
       the last batch. Its 64 delays are read back. Shot 13 (this
       partition's element 5) and shot 2 (partition 0's element 2, whose
       delays the bench sends on ``tx_delay_in`` in the cycles in which
       shot 13's came out) are captured with random gaps, each followed by
       1,024 samples that no capture may take, and summed. The partial sums
       must match the echo test pattern and come four cycles apart, and
       shot 13 must send its transmit delays. Samples are offered during
       the second sum, and the next capture starts as soon as
       ``ctrl_sum_released`` rises. Then a reset in mid-solve, a solve of 5
       pixels whose last batch has idle contexts, and a reset in mid-sum,
       after which the sum is run again from the kept tables and echo
       banks.

Both runs take under 0.1 s on the RTL.

REVISION testbench
~~~~~~~~~~~~~~~~~~

The testbench ``tfm_revision_tb`` (``tb/tfm_revision_tb.sv``) instantiates
``tfm_top`` as ``dut`` and checks the REVISION register (0x008) through the
register port. It keeps the clocks, reset timing and handshake timing of the
top-level bench, holds the echo input idle and leaves the scan clocks low.
Every read of REVISION is compared in all 32 bits with 0x00000001. A monitor
counts the rising edges of ``reg_ack`` against the accesses that completed,
and fails the run on an acknowledge without a request, on ``reg_rdata``
changing while ``reg_ack`` is high and on ``reg_ack`` high during host
reset. An access that is not acknowledged within 100 host cycles fails the
run, and the watchdog ends a run after 100 us.

Sign-off runs it as an extra bench of the top in the coverage and mutation
checks. Sign-off counts an extra bench only outside release runs, so a
release judges the top on ``tfm_tb`` alone.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=revision_reset``
     - The first two accesses after the power-up reset of both domains read
       REVISION, and a third read must be acknowledged with the latency of
       the register port.
   * - ``+test=revision_release``
     - The first access after a core reset alone, raised 0 to 3 host cycles
       after the release. A read acknowledged before a core reset must not
       be acknowledged again. The first access after a host reset alone is
       raised in the first host cycle and must take the latency given in
       :doc:`interface`. A host reset then cuts a read before it is
       sampled, in flight and while it is acknowledged, and both resets are
       applied with the core released first. Each reset is followed by a
       REVISION read as the first access.
   * - ``+test=revision_held``
     - A read raised while ``core_rst_n`` is low gets no acknowledge during
       the reset and completes exactly once after it, with ``reg_ack`` on
       the third ``host_clk`` edge after the fourth ``core_clk`` edge after
       the release. The release steps through one host period.
   * - ``+test=revision_write``
     - Writes of 0xFFFFFFFF, 0, 0xFFFFFFFE, 0x000000FF and 0xA5A5A55A to
       0x008, and a write held over a core reset, leave REVISION at
       0x00000001 and ERROR at 0, with ``reg_rdata`` 0 after each write.
       FRAME and ID keep their values, and 0x007 and 0x009 read 0 after a
       write of all ones.
   * - ``+test=revision_decode``
     - REVISION alternates with 0x007, 0x009 and ID, so that stale read
       data shows. Every address one bit from 0x008 is then read, except
       0x108 (a SLOWNESS entry, which has no reset value). ID must read
       0x54464D31 and the others 0.

The five runs take under 0.1 s together on the RTL. Three faults made by
hand in a copy of the RTL each fail the bench: REVISION reading 0x02 and
bit 0 reading 0 fail every run, and a write to 0x008 that sets
WRITE_REFUSED fails the write run.

Figures
~~~~~~~

The RTL figures below were taken at ``CORDIC_STAGES`` = 10, with nine
solver contexts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - RTL
   * - ``delay_cycles``
     - workload
     - 72
     - 72
   * - ``shot_cycles``
     - shot
     - 4,200
     - 4,106
   * - ``position_cycles``
     - position
     - about 430,000
     - 426,292

``delay_cycles`` is (T2 - T1) / (8 (N2 - N1)) for the SOLVE_CYCLES values
T1 and T2 of the two solves. Because both solves are whole batches, the
tail of the last batch and the pipeline drain cancel. The bench prints the
figures and leaves their limits to the sign-off goals.

Every SOLVE_CYCLES value that the bench reads must lie between 576 N and
72 C ceil(8 N / C) + 2 C + 100 cycles, that is whole batches plus a drain
shorter than the loop period and a margin for the start of the solve.

Not covered by the top-level bench: the scan chains themselves and
clock-domain crossings, which the sign-off checks. Nor does it see a
capture of more than 1,024 samples in a partition, which the top never
sends and the partition testbench checks, or the exact cycle at which a sum
releases the echo banks. A late release shows only in
the shot spacing, and an early one only in the zero-delay frame of the
slowness run.

After a failed position the bench drains the front end's queue with a
START, and that position can still be running when the next test begins.
One failed test of the ``resets`` run can therefore stop the next one on
its time-out before that test's own checks fail.

The mutation check of sign-off catches 29 of 30 mutants over all modules
and 20 of 20 in control logic at the top (run top-signoff-8). In the
partition the top-level bench alone catches 28 of 30 and 17 of 20 (run
signoff-7), and together with the partition testbench 29 of 30 and 20 of
20 (run partition-bench-1). The fault run catches the BIST compares that no
good memory can show: the fail flag of image buffer B, the slowness-table
compare of partition 1 and the partition's BIST read strobe. The enable
check of the memory models catches an ``A_BIST_MEN`` of partition 1's delay
table that stays high. The fault run alone does not show that mutant,
because the kit's core model ignores an enable without a read or write.
The release steps of the reset run catch the mutant that lets the core
reset leave its synchronizer one cycle early.

The partition testbench catches four mutants that change partition outputs
only in cycles in which the top does not read them. One lets ``cfg_rdata``
follow the slowness table and the register file between ``cfg_rvalid``
pulses, and the ``cfg_rdata`` monitor fails on it in the config run. Two
remove the reset of ``cfg_rvalid`` and of ``ctrl_solve_busy``, which then
keep their value from the fall of ``rst_n`` to the next clock edge. The
reset stepped over a read in the config run catches the first, and the
reset in mid-solve of the solve run the second. The fourth lets the echo
capture take samples past the 1,024th, which overwrite the shot from
address 0, and the partial sums of the solve run fail on it.

Two mutants survive, neither of which changes what the specification
defines at the ports. At the top, one sets the partitions' ``cfg_addr`` to
0x100 instead of 0 in the cycle of a refused read, in which ``cfg_valid``
is low. In the partition, the other clears bit 5 of the solver's delay
index once the last batch has been issued. That index then feeds only
passes that are never retired, and the next SOLVE command clears it.

Release 1.6 changed the partition's RTL, and with it the draw of both
levels. The top's draw (run bench-16) leaves one survivor that the earlier
draws did not hold: ``u_partition_1.ctrl_solve_issued`` inverted. The
sequencer takes a partition's issued flag by its rising edge. The inverted
flag rises as the solve starts, so its bit is marked at once, and the
capture of shot 0 waits for the other three partitions, which issue their
last batch in the same cycle because all four solve the same batches in
lock step. The capture therefore starts in the same cycle as without the
mutant, and no port of the chip shows it. The partition testbench catches
the same fault in its solve run, which fails when ``ctrl_solve_issued`` is
high as a solve starts, but the top's mutants are judged with the top's
bench alone. The new clock gates' enables only widen what the gate lets
through, since every gated group keeps its load enable. A mutant that
holds such an enable high changes only power, and one that holds it low
stops loads that the benches check.

Release 1.7 changed the RTL of both levels, and with it both draws. At the
release bars the partition's draw is caught 28 of 30 and 18 of 20 by the
top-level bench alone (run release-15), and 29 of 30 and 20 of 20 with the
partition testbench (run signoff-17-2). The survivors are the four
described above: the echo capture past the 1,024th sample, bit 5 of the
delay index, and the resets of ``cfg_rvalid`` and ``ctrl_solve_busy``. The
top's draw is caught 30 of 30 and 20 of 20 (run top-release-15). One
mutant of the new SRAM output gates, a test enable held at 0, is set
aside by sign-off's rule for changes that act in scan mode only. Such a
gate would stop its flops in shift, which the scan simulation of the
netlists would show; that mutant was not run there. A gate enable held at 1 changes only
power (rows G4 and G10 of :doc:`design_review`).

The reset mends after release 1.7 changed the top's RTL and with it the
top's draw, which is caught 30 of 30 and 19 of 20 (runs
top-reset-signoff-1 and top-reset-signoff-4). The survivor holds the output of
``u_clock_reset.u_handshake_reset_sync`` at 1, so that a host reset never
clears the core side of the handshake. No port shows it, because the
handshake returns to idle without that clear: a host reset clears the
host's request flop, the request synchronizer falls two core edges later
and ``core_ack`` falls on the next edge. The clear gives the core side a
known state before the host's request has crossed. The partition's draw
is release 1.7's (run reset-signoff-1). After the ingress marker's reset
was mended, the top's draw is again caught 30 of 30 and 19 of 20, with the
same survivor, and no mutant of that draw falls on the OR of the two
resets (run top-ingress-signoff-2). The ``resets`` run fails 17 checks
on the RTL without that gate (run bench-resets-2).

The sign-off configuration of the top also plants two faults of its own,
each a patch under ``tests/faults/`` that the named run must fail.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run
   * - ``error_clear_wins.patch``
     - a write of 1 clears an ERROR bit in the cycle in which it is set
       again
     - ``+test=errors``
   * - ``early_core_release.patch``
     - the core reset synchronizer has one flop instead of two
     - ``+test=resets``

Project checks
--------------

The sign-off command does not shift the scan chains, start the design from
unknown values, time the chip flat across both levels or measure the scan
clock edges. The project's own checks below cover these, the
full-position cycle count, the top's supply entry and the fill. Each one runs from make, writes under
``build/checks/`` and fails when it cannot run to the end, so that a
missing file, a parse error, a tool error or a time-out never reads as a
pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
   * - Scan shift and capture
     - ``scan-sim-partition``, ``scan-sim-top``, ``scan-sim-chip``
     - every chain delivers its input after exactly its length, and
       nothing unknown after capture
   * - Four-state reset
     - ``reset-check``
     - no control output unknown or floating after reset
   * - Flat timing
     - ``flat-timing``
     - no negative setup or hold slack in any mode at either corner
   * - Insertion delay
     - ``insertion-delay``
     - at most 5.1 ns from ``core_clk`` to every flop and to all 36 SRAM
       clock pins
   * - Scan edge separation
     - ``edge-separation``
     - at least 6 ns between the active edges of any two groups
   * - Full position
     - ``position``
     - ``position_cycles`` at most 430,000
   * - Supply entry of the top
     - ``check-supply``
     - every partition supply pin joined at both ends, one pin a net with
       three taps at each of the north and south edges, taps equal to the
       sources of the drop analysis
   * - Fill
     - ``check-supply``, ``fill-xor``, ``fill-timing``
     - no TopMetal2 fill within 3.0 um of a supply tap's corridor; each
       filled GDS without its fill equal to the unfilled one on every
       layer; no negative slack with the fill grounded, at either level
       alone or flat
   * - Partition views against the flat partitions
     - ``hierarchy-timing``
     - every partition pin within 0.1 ns, in every mode at the slow and
       fast corners
   * - Boundary budget
     - ``boundary-check``, ``boundary-timing``, ``abstract-check``
     - the committed table, budget and sign-off port entries equal to what
       the routed top gives now; no negative slack over all paths or out of
       the partitions' outputs, flat or through the views, in every mode at
       slow and fast; the partition's abstract with release 1.5's size,
       pins and obstructions
   * - Power breakdown of both levels
     - ``power-breakdown`` (outside ``project-checks``)
     - each table by group and by unit sums to within 2% of sign-off's
       ``power_mw`` in the partition's delay-solve, capture-and-sum and
       scan-shift windows and in the top's delay-solve and scan-shift
       workloads, and the top's own instances to within 2% of its own part

``make project-checks`` runs all of them, and ``make project-checks-bad``
runs each against its damaged input and fails unless every check refuses
it. The netlists and parasitics come from the layout stage that
``CHECK_STAGE`` names, ``final`` by default. An earlier stage such as
``placed`` or ``cts`` takes parasitics estimated from its placement, and
``CHECK_STAGE_tfm_partition`` or ``CHECK_STAGE_tfm_top`` set one level
alone. ``CHECK_NETLIST_<level>`` and ``CHECK_SPEF_<level>_<corner>`` name
other files.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_chains.py`` traces every chain in the netlist from
``scan_in[i]`` through buffers, inverters and scan flops to
``scan_out[i]``, through the partition instances at the chip level, and
fails on a fork, a loop or a chain that ends at another output. The
lengths it finds drive the testbench ``tests/scan_sim/tfm_scan_tb.sv``,
which runs the gate netlist in four states with the kit's cell models and
SRAM models. A small harness connects the bench to the partition or to the
chip, and at the top level alone ``tests/scan_sim/tfm_partition_stub.sv``
stands in for the partitions with its outputs held low.

The bench asserts ``test_mode`` and ``scan_en``, pulses the resets with
the clocks low, and shifts an alternating pattern and then a random one
through every chain, each for the longest chain plus 16 cycles. At the
chip level the five scan clocks rise at 0, 8, 16, 24 and 32 ns of the
40 ns period, and the partition alone has its one clock. Data changes on
the falling edge of its group's clock. From cycle L - 1 on, the output of
a chain of length L must equal its input of L - 1 cycles before. The bench
then follows the shift-to-capture protocol once, with a dead period in
which ``scan_en`` falls, one ``scan_clk_top`` pulse and a dead period in
which it rises, and unloads the captured state while it loads a new
random pattern. No captured bit may be unknown.

The SRAM models start at zero in this run, because the memories are never
written in test mode and their read registers would otherwise capture
unknowns. Every flop still starts unknown.

``make scan-sim-bad`` applies ``tests/cases/scan_sim_bad/damage.sed`` to a
copy of the partition netlist, which ties the scan enable of its first
scan flop low, and expects that chain to fail.

Four-state reset
~~~~~~~~~~~~~~~~

``tests/reset_check/tfm_reset_tb.sv`` holds every input of ``tfm_top``
and of a separate ``tfm_partition`` at a known value, asserts both resets
for 12 core cycles with the clocks running, releases them and then samples
the controls on 64 falling edges of ``core_clk``. The controls are
``echo_tready``, ``image_tvalid``, ``image_tlast`` and ``reg_ack`` at the
chip, and ``ctrl_solve_busy``, ``ctrl_solve_issued``, ``ctrl_sum_busy``,
``ctrl_sum_released``, ``partial_valid``, ``tx_delay_out_valid``,
``cfg_rvalid`` and ``bist_fail`` at the partition. The check runs on the
RTL, on the synthesized netlists and on the netlists of ``CHECK_STAGE``,
in four states with the kit's cell models.

``make reset-check-bad`` runs the netlists with ``+damage=core_reset``,
which never asserts ``core_rst_n``, and expects unknown controls.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` reads the top's netlist and the partition's,
links the chip, reads the top's parasitics and the partition's once for
each of ``u_partition_0`` to ``u_partition_3``, and then the top's
constraints of one mode. It runs one session for each of the modes func,
shift and capture at the slow corner (cells at 1.08 V and 125 C) and the
fast corner (cells at 1.32 V and -40 C, SRAMs at -55 C), and reports the
worst and total negative setup and hold slack. While a level is only
placed, its parasitics are estimated from its placement and the clocks
stay ideal, as the output says.

``make flat-timing-bad`` times func mode at the slow corner with
``tests/cases/flat_timing_bad/damage.tcl``, which adds 7 ns of setup
uncertainty to ``core_clk``, and expects negative setup slack.

Views against the flat design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two further checks hold timing views to the same flat design, under the
top's hand-off constraints of each mode rather than ``constraints/``:

* ``make flat-ports`` (``scripts/flat_ports.tcl``) takes the worst setup and
  hold slack at every port of the top, in func, shift and capture at the slow
  and fast corners, under the constraints at the top's ports. ``make
  read-views`` holds the top's views of each mode to these figures within
  0.1 ns (:doc:`integration`, Test modes at the top's ports), and ``make
  read-views-bad`` must fail three damaged sets of test-mode views.
* ``make hierarchy-timing`` (``scripts/partition_pins.tcl``,
  ``scripts/compare_partition_pins.py``) times the top twice in each mode at
  both corners, once with the partitions flat and once through their Liberty
  views as sign-off does, with the same parasitics, and holds every
  partition pin within 0.05 ns: the worst setup and hold slack into the
  partition at an input, the latest and earliest arrival at the first load
  outside it at an output, each transition at the pin read on its own.
  ``rst_n`` is reported and not judged, since its bound is an exception
  that a view can't carry. ``make hierarchy-timing-bad`` makes every slow
  table of the partition's views 10% faster and must fail at a partition
  pin. Such views read an output at most 0.091 ns early, so the bound is
  0.05 ns.

Until release 1.4, ``make hierarchy-timing`` failed and was a listed miss.
At the slow corner, in every mode, ``u_partition_3/tx_delay_out_data[12]``
reached its first load 0.167 ns earlier through the view than flat, and
``u_partition_1/cfg_rdata[3]`` 0.102 ns later (run hierarchy-timing-3, and
again on release 1.4 in hierarchy-timing-4). Both are outputs driven by an
``sg13g2_buf_1`` into long wires of the top. After the boundary-driver ECO
of release 1.5, the two pins agreed within 0.010 ns and every pin within
0.09 ns, in every mode at both corners, at most at the input
``u_partition_2/echo_data[119]`` (0.089 ns at the slow corner; runs
hierarchy-timing-5 and project-checks-7). In release 1.6, whose port
buffers the main flow places (:doc:`floorplan`, Boundary budget and port
buffers), every pin agrees within 0.090 ns, at most at
``u_partition_0/scan_out[3]`` (hold, slow corner, run project-checks-8).
From release
1.5 the check is one of ``make project-checks``, and ``make
hierarchy-timing-bad`` one of ``make project-checks-bad``.

* ``make boundary-check`` measures the routed top again
  (``scripts/boundary_loads.tcl``) and holds the committed boundary table,
  the budget's constraints and the sign-off configuration's port entries
  to it and to each other (``scripts/boundary_table.py``); ``make
  boundary-check-bad`` fails a configuration whose ``tx_delay_out_data``
  entry keeps 20 fF.
* ``make boundary-timing`` takes the worst setup and hold of the chip in
  every mode at slow and fast, flat and through the partition's views, over
  all paths and over the paths out of the partitions' outputs, from the
  sessions of ``make hierarchy-timing``, which write both, and fails on a
  negative slack. A release's figures before a change are those of its
  own recorded run. ``make boundary-timing-bad`` fails a summary with one
  negative hold slack.
* ``make abstract-check`` (``scripts/compare_abstract.py``) holds the
  partition's abstract to release 1.5's: the same size, pins
  and obstructions, with only the antenna figures of the pins free. ``make
  abstract-check-bad`` fails a copy with one pin moved.

Power breakdown
~~~~~~~~~~~~~~~

``make power-breakdown`` runs sign-off's power check on each level and
tables every result by group (clock network, registers, combinational
logic, SRAM macros, hardened partitions, leakage) and by unit
(``scripts/power_breakdown.py``). It reads the files that the check
leaves in its output folder: the per-instance table
(``power/instances.tsv``), the annotated activity of every pin
(``activity/activity.tcl``) and the figures of ``report.json``.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Tables
   * - ``tfm_partition``
     - delay solve, capture and sum, scan shift
     - ``build/power/breakdown_solve.rst``, ``breakdown_sum.rst``,
       ``breakdown_shift.rst``
   * - ``tfm_top``
     - delay solve, scan shift
     - ``build/power/breakdown_top_solve.rst``,
       ``breakdown_top_shift.rst``

The delay-solve window and the scan-shift window are sign-off's own. The
capture-and-sum window runs from the end of partition 0's solve to the
end of its last sum in the frame run. Sign-off's bench may not reach into
the design, so the window is taken in the project's own simulation of the
same bench and netlist, with a monitor bound into it
(``tb/tfm_phase_monitor.sv``), and given to sign-off as times.

Registers, memories and clock gates carry their unit in their names. A
cell without one is counted to the unit of the named cells that its
output reaches first, else to that of the registers that drive it. Clock
buffers and inverters are counted to the tree of their clock port, clock
gate or clock multiplexer. At the top, a cell that reaches a partition
first is counted as the top's glue.

At the top, sign-off lists the four partitions without power of their own
and adds to each the ``power_mw`` of the partition's own run, in every
workload of the top. The partitions therefore stand at their delay-solve
power in the scan-shift table too. Sign-off takes that figure from the
partition's whole run. Named as the macro's report, a power-only run of
the partition left the partitions at nothing, so ``make power-breakdown``
writes a copy of the top's configuration (``build/power/top/tfm_top.toml``)
that gives the partition's delay-solve figure from the same make call as
``power.macro_mw``.

The breakdown fails unless, within 2%:

* all instances, the partitions included, add up to sign-off's
  ``power_mw``;
* the level's own instances add up to sign-off's internal, switching and
  leakage power, which leave out the partitions (at the top the chip's 2%
  alone would let 1.9 mW of the top's own 10.5 mW go unseen);
* the SRAMs and partitions add up to sign-off's ``macro_power_mw``.

It also fails on a report whose power check did not pass, and on a
missing file, column, figure or pin rate, or one that cannot be read.

A register is clocked in every cycle when its clock pin toggles at 99% or
more of the rate of its clock's source, which is a port or a clock
multiplexer reached through buffers and clock gates. It holds when, in
addition, its output changes in no more than 5% of the cycles, so that
nearly all of its power is spent at its clock pin. The tables by unit
give each unit's registers, their share of the unit's power and the
number and power of those that hold. The 20 costliest register names
follow, and at the top the echo ingress's data registers (``west_data``,
``east_data`` and ``echo_valid``), which load in every cycle.

Note that the scan-shift bench runs ``core_clk`` and ``host_clk``, which
the shift constraints take as held low by the tester. Their trees ahead of
the clock multiplexers (about 0.08 mW) are therefore in the top's
scan-shift table, while sign-off's ``clock_power_mw`` leaves them out.

``make power-breakdown-bad`` runs the script on damaged copies of the
delay-solve runs, each of which must fail with its own message:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Fails with
   * - ``column_lost``
     - the partition's last column cut from every line
     - no column ``total_w``
   * - ``macros_zeroed``
     - the partition's four SRAMs without power
     - the sum beyond 2% of ``power_mw``
   * - ``rows_cut``
     - the rows of the bracket update cut away
     - instances of the netlist not in the table
   * - ``value_unread``
     - one switching power given as text
     - a line that cannot be read
   * - ``top_partition_power_lost``
     - the partition's ``power_mw`` gone from its report
     - no ``power_mw`` figure
   * - ``top_ingress_zeroed``
     - the echo ingress without power (1.3% of the chip)
     - the top's own instances beyond 2%
   * - ``top_clock_rate_unread``
     - one register's clock rate given as text
     - a line of the activity that cannot be read
   * - ``top_clock_rates_lost``
     - the register core's clock pins without a rate
     - no rate for a clock pin

Insertion delay
~~~~~~~~~~~~~~~

``scripts/insertion_delay.tcl`` loads the flat chip in func mode at the
slow corner with propagated clocks and takes the latest arrival of
``core_clk``, late derate included, at every flop clock pin and at the
``A_CLK`` and ``A_BIST_CLK`` pins of all 18 SRAMs. It prints the latest
and earliest arrival and the five latest pins for flops and memories. It
fails above 5.1 ns, with fewer than 36 memory clock pins, with no flop, or
with a flop clock pin that no clock reaches. Flops on ``host_clk`` are
left out.

``make insertion-delay-bad`` adds 5.2 ns of source latency to
``core_clk`` with ``tests/cases/insertion_delay_bad/damage.tcl`` and
expects all 36 memory clock pins above the limit.

Scan edge separation
~~~~~~~~~~~~~~~~~~~~

``scripts/edge_separation.tcl`` loads the flat chip in shift mode with
propagated clocks at each corner. Group 0 holds the top's flops, the host
side included, and group N + 1 the flops of ``u_partition_N``. Every flop
must be clocked by its group's scan clock. For each group the check takes
the earliest and latest rising-edge arrival, waveform included, and
measures from the latest edge of each group to the earliest edge of the
next, and from group 4 to group 0 one period later.

``make edge-separation-bad`` adds 3 ns of source latency to
``scan_clk_p1`` with ``tests/cases/edge_separation_bad/damage.tcl``, which
leaves group 2 less than 6 ns before group 3, and expects that pair to
fail at the slow corner.

Full position
~~~~~~~~~~~~~

``make position`` builds the testbench on the RTL with the options of the
sign-off build and the bench's SRAM models, runs ``+test=position`` and
checks with ``scripts/check_figure.py`` that the run ends in ``BENCH
PASS`` and prints ``FIGURE position_cycles`` exactly once, at most
430,000. The two kit cells that the RTL instantiates, ``sg13g2_slgcp_1``
and ``sg13g2_mux2_2``, come from ``scripts/liberty_models.py``, which
writes a model of every cell of the kit's typical Liberty file from its
functions and its flip-flop and latch groups. The clock gates, which
Liberty gives as a state table, are written out by hand in that script.
The script fails when a required cell has no model.

``make position-bad`` copies the run's log twice, once with the figure
raised to 430,001 and once without it, and expects the check to refuse
both.

Fill
~~~~

``make check-supply`` also reads the top's filled GDS and its abstract
(``scripts/check_fill_corridors.py``). It takes the 12 TopMetal2 corridors
that the abstract leaves free at the supply taps and fails on any TopMetal2
fill within 3.0 um (TM2Fil.c) of one, or when the abstract leaves another
number of corridors. ``make check-supply-bad`` adds a copy of the fill with
one tile 1 um from a corridor (``tests/cases/supply_bad/damage_fill.py``).

``make fill-xor`` takes the filler datatype off each filled GDS and XORs
every other layer with the unfilled GDS of the same level
(``scripts/fill_xor.py``). It fails on any difference, on a reference that
holds fill and on a filled GDS without fill. ``make fill-xor-bad`` feeds it
a copy of the filled partition with one Metal3 wire removed and one fill
tile moved onto the Metal2 drawing datatype
(``tests/cases/fill_xor_bad/damage.py``).

``make fill-timing`` extracts each level's routed database, read without
its fill, with every metal fill tile as a wire of a grounded net, and with
the rules and corner scales of its final stage
(``scripts/fill_parasitics.tcl``); the unfilled state is the level's own
routed SPEF. Grounded fill gives each
net at least the capacitance that floating fill gives it, so the result
bounds the fill's load and is no extraction of floating fill. Each level
alone (``scripts/level_timing.tcl``) and the flat chip (``make
flat-timing``) are then timed in func, shift and capture at the slow and
fast corners, and ``scripts/fill_timing_table.py`` writes the table and
fails on a missing line or a negative slack. The top alone reads the
partition's views, which carry no fill, and neither level's extraction
sees the other level's fill. ``make fill-timing-bad`` feeds a fill list
with a cut line, the fill stage's database, which holds its fill already,
and a clock uncertainty of 7 ns (``tests/cases/fill_timing_bad/``).

``make extra-rules-deep`` stood in for sign-off's run of the kit's extra
rules on the filled top, which sign-off makes flat on one thread and which
did not fit in the machine's memory at release 1.3. On release 1.6, with
the partitions taken as signed off, sign-off's own run (``make
extra-rules-top``) passed in 22 minutes (run top-extra-5), and the deep
run is kept as a second reading. It runs the kit's own extra deck in
deep mode on the top's filled GDS (``scripts/extra_rules.py``) and fails on
any marker, on a line of the deck's output that it does not read, on a
report that disagrees with the deck's count and on a run that does not
end. It is not part of ``make project-checks``, because it takes about 80
minutes. ``make extra-rules-bad``, which is, feeds it a small layout with
Metal1 fill 0.5 um wide and two tiles 0.3 um apart
(``tests/cases/extra_rules_bad/draw.py``), and requires the failure to name
M1Fil.a1 and M1Fil.b.
