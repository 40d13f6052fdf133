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
