.. ====================================================================
.. reference_model.rst
.. Shire-TF bit-exact reference and throughput model
.. ====================================================================

=============================
Shire-TF reference model
=============================

1 Model
=======

The reference model is a Python 3.11 package under ``model/`` that uses
only the standard library. It computes the filter arithmetic of the
specification (section 2) bit for bit, maps voxels, fill beats, miss
addresses and configuration packets as the specification (section 3) and
the interface specification (sections 2.2 and 3) define them, and runs a
clock-by-clock model of the sample pipeline at the level that the
specification (sections 3.3, 3.4, 4.2, 4.3 and 4.5) fixes. The pipeline
model moves real voxel data through the SRAM words, lanes, voxel buffer
slots and corner selection, so every result it gives is checked against
the arithmetic.

The modules are listed below.

=========================  ==================================================
Module                     Contents
=========================  ==================================================
``model/arithmetic.py``    footprint, clamping, ``g1``, ``h0``, ``h1``, lerp,
                           weighted sum, tree, ``filter(volume, dims, x, y,
                           z)``, float B-spline reference, error bound
``model/memory.py``        brick, bank, word and lane of a voxel, fill beats,
                           miss address, configuration packing
``model/pipeline.py``      pipeline, bank schedule and brick cache model
``model/workload.py``      sustained workload generator, test voxel function
``model/golden.py``        generator of the vectors in ``tests/cases/``
``model/figures.py``       the estimates of this document
=========================  ==================================================

2 Running
=========

The tests need pytest. The make targets below run from the repository
root, and ``PYTHON`` selects the interpreter.

==================  ============================  ============================
Target              Command                       Result
==================  ============================  ============================
``model-test``      ``python3 -m pytest model``   all model tests
``model-figures``   ``python3 -m model.figures``  estimates, ``FIGURES PASS``
``model-golden``    ``python3 -m model.golden``   rewrites ``tests/cases/``
==================  ============================  ============================

``model-figures`` exits with an error when a workload result differs from
the arithmetic or a buffer depth of 4 misses 6.0 clocks per sample. The
tests include a comparison of the committed vectors with the generator,
so a stale file fails.

3 Filter arithmetic
===================

Every quantity of the specification (section 2) is an integer in the
model. The sweep of all 256 fractions gives ``h0`` and ``h1`` from 0 to
51 and ``g1`` from 683 to 3405, so no offset reaches 256 (review finding
R6).

The quantized filter differs from the true tricubic B-spline at the same
12.8 coordinates by the offset rounding (at most 0.495/256), the tree
weight rounding (at most 0.516/4096) and the six roundings to 18 bits. For
a volume whose neighbouring voxels differ by at most ``s`` LSB the error
is bounded by

.. code-block:: text

   3 * 0.495/256 * s  +  3 * 0.516/4096 * min(2 * s, 65535)  +  1.25   LSB

because each of the three lerp levels sees two voxels one apart, each
weighted sum sees two lookups less than two voxels apart, and the
roundings add 1/8 LSB per level and 1/2 LSB at the output. The bound is
406 LSB for any volume. The figures of this commit over 4,000 random
positions in a 20x12x9 volume are given below.

========================  =======  =========  ==========
Volume                    s (LSB)  Bound      Measured
========================  =======  =========  ==========
hash (white noise)        65535    405.98     115.15
sine wave                 9831     65.68      21.82
ramp 1000, 700, 300       1000     7.80       3.39
========================  =======  =========  ==========

The offset rounding dominates, so a smooth volume keeps the error at a
few LSB and a sharp edge costs up to about 0.6% of its step.

4 Pipeline model
================

The model evaluates every register of the pipeline at each rising edge
from the state before that edge. Where the specification leaves a
choice, the model takes the one listed below, and the testbench must
take the same one for its counts to agree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule in the model
   * - Held word
     - Handled in the sequencer's clock like a read but without one, and
       written into the voxel buffer three edges later, from the
       read-return register.
   * - Recency
     - Updated as a sample leaves the lookup, in the order of the
       specification (section 4.3).
   * - Victim
     - Chosen at the miss handshake, from the pins and recency of that
       clock, and its tag cleared there.
   * - Held-word valid bits
     - Cleared at the handshake of the first fill beat and as a
       configuration packet leaves the lookup.
   * - Fill write
     - Beat captured at its handshake, bank address register one edge
       later, SRAM write one edge after that. The stall ends in the
       clock after the 32nd write.
   * - Miss port
     - ``miss_valid`` rises two edges after the stall register. The L1
       takes the miss at the next edge and returns beat ``k`` at
       ``20 + k`` edges after that handshake.
   * - Four engines
     - Pairs 0 and 1, then 2 and 3, each taken together once both are
       ready.
   * - Clocks per sample
     - Edges from the first sample's request handshake to the last
       result handshake, divided by the number of samples. The result
       port is always ready.

The model checks the pin limit, the result queue depth, a fill meeting a
read at a bank address register, and every corner taken from an
unwritten slot, and stops on any of them.

A held word can outlive its brick only while its bank reads nothing, as
in a volume one voxel wide. The model's test of this case reads slot 0
in a 16x8x8 volume, fills all 16 slots from a 1x8x120 volume in which
the x-parity 1 banks stay idle, and returns to the first volume with a
sample in brick (1, 0, 0). That brick is filled into slot 0, whose words
those banks still hold, and the result is wrong unless the held-word
valid bits are cleared (review finding R3).

5 Latency
=========

The edges of an aligned resident sample on an empty pipeline, counted
from its request handshake, are listed below (review finding R7). The
first column matches the specification (section 4.2).

=========================  =========  =========  ======================
Register loaded            2 engines  4 engines  2 engines, held word
=========================  =========  =========  ======================
request register           0          0          0
lookup register            1          1          1
issue register             2          2          2
word lists                 3          3          3
bank address, first word   4          4          4
SRAM sampling edge         5          5          6
read-return register       6          6          7
voxel buffer               7          7          7
engine, first pair         8          8          9
engine, last pair          11         9          12
result register            24         22         25
result handshake           25         23         26
=========================  =========  =========  ======================

In the last column every bank holds the sample's z pair 1 word from the
sample before, so that word is handled first and the z pair 0 word one
clock later. The first pair is then ready one clock late, and the
latency is 26, which is the limit. A testbench assertion of 25 must use
a sample whose words are not held.

6 Sustained workload
====================

6.1 Request stream
------------------

The workload of the specification (section 8) runs in a volume of
32x16x16 voxels (4x2x2 bricks, exactly 16) at base ``0x00100000``. The
stream is one configuration packet followed by whole ray packets until
at least 2,000 samples are taken, 2,104 in all. Sample ``n`` has the tag
``n mod 256``.

Random numbers come from a 32-bit xorshift with the seed
``0x2F6B3A91``. Each call computes ``s ^= s << 13``, ``s ^= s >> 17``,
``s ^= s << 5`` modulo 2^32 and returns ``s``, and ``below(n)`` is that
value modulo ``n``. The first four values are ``0x4F1EEF2D``,
``0xCD9BCC50``, ``0x36235D58`` and ``0xEC86001C``. A packet is built as
follows:

#. The step ``d`` takes ``below(513) - 256`` for x, y and z in that
   order, and is drawn again until ``64009 <= dx^2 + dy^2 + dz^2 <=
   65536``, a step of 253/256 to 1 voxel in 12.8 fixed point.
#. The major axis ``m`` has the largest ``|d|``, the lower axis on a tie.
   The other two are ``a1 < a2``.
#. The start ``p`` has ``p[m] = 0`` when ``d[m] > 0`` and
   ``(dim[m] - 1) * 256`` otherwise, then ``p[a1] = below((dim[a1] - 4)
   * 256 + 1)`` and ``p[a2]`` likewise.
#. Ray ``r = 4j + i`` (``i`` and ``j`` from 0 to 3) starts at ``p`` plus
   ``256 * i`` on ``a1`` and ``256 * j`` on ``a2``.
#. For ``k = 0, 1, 2`` and on, and for ``r`` from 0 to 15, the sample
   ``origin[r] + k * d`` is issued when ``0 <= u <= (dim - 1) * 256`` on
   every axis. The packet ends at the first ``k`` with no ray inside.

The first packet has ``d = (-198, 92, 129)`` and starts with the sample
``(7936, 847, 857)``. The whole stream, with the expected result of every
sample, is in ``tests/cases/workload_requests.txt``.

6.2 Figures
-----------

The throughput of this commit on that stream is given below for both
engine counts and three voxel buffer depths. Every run is bit exact,
takes the 16 cold misses and is never held by the pin limit. The
"without misses" column leaves out the clocks of the miss stall.

=======  =======  ======  ==========  ========  ==========  ===========
ENGINES  Entries  Clocks  Clocks per  Without   Reads per   Held words
                          sample      misses    sample      per sample
=======  =======  ======  ==========  ========  ==========  ===========
2        2        14660   6.968       6.534     27.20       5.93
2        3        11940   5.675       5.241     27.19       5.93
2        4        11426   5.431       4.997     27.19       5.93
4        2        14105   6.704       6.270     27.20       5.93
4        3        11579   5.503       5.070     27.19       5.93
4        4        10819   5.142       4.709     27.19       5.94
=======  =======  ======  ==========  ========  ==========  ===========

A depth of 2 misses the target of 6.0, and 4 entries leave 0.57 clocks of
margin at 2 engines. Four engines gain only 0.29 clocks a sample, since
the banks, not the engines, limit the rate. For random positions without
reuse the model gives 4.50 words per bank and sample, 2.61 bricks per
sample and a worst bank of 8 words in 56% of samples.

7 Golden vectors
================

``tests/cases/filter_golden.txt`` holds 313 samples in three volumes:
20x12x9 voxels at base ``0x12345400`` (faces, edges, corners, brick
corners, the fractions 0, 128 and 255 in every combination and random
positions), 1x5x2 at base 0 (pairs degenerate in every axis) and
4096x16x8 at base ``0xFC000000`` (the largest dimension and coordinate
``0xFFFFF``). Each line ``config X Y Z`` is a configuration packet with
the hex fields ``req_x``, ``req_y`` and ``req_z``, and applies to the
lines after it. Each line ``x y z tag expected`` is a sample in hex.
Lines that start with ``#`` are comments. The workload file has the same
format.

Both files use the voxel function below at the global voxel coordinates,
also for voxels of an edge brick that lie outside the volume, so that
the L1 model can fill any brick from its address.

.. code-block:: text

   h = (x * 73856093) ^ (y * 19349663) ^ (z * 83492791)      modulo 2^32
   h = h ^ (h >> 13)
   h = (h * 0x5BD1E995)                                      modulo 2^32
   h = h ^ (h >> 15)
   voxel = h & 0xFFFF

8 Limits
========

The model leaves out reset, scan, clock gating, power and the weight
pipeline stages. It does not model ``req_ready`` timing after reset,
fill beats without a miss, the SRAM's X output after an idle clock or
the internal timing of the engines and the tree, which it treats as a
13-edge delay from the last pair to the result register. Its timing
rests on the pipeline of the specification (section 4.2), not on the
RTL, so its figures are estimates until the testbench measures the same
stream.
