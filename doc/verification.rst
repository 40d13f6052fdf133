Verification
============

The engine is verified by one self-checking top-level testbench, written
from this specification, against a bit-exact reference model in Python.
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
