.. ====================================================================
.. model.rst
.. Run record of the reference model estimates
.. ====================================================================

==============================
Reference model estimates
==============================

1 Run
=====

``make model-figures`` was run on this commit, and ``make model-test``
passed its 41 tests. The run sets the voxel buffer depth and checks the
throughput target, the latency limit and the arithmetic before any RTL
exists. Every figure comes from the pipeline model of the specification,
not from the RTL or a netlist, so all are estimates.

2 Workload region
=================

The first workload volume was 32x32x16 voxels, taken for a region of 16
bricks. It holds 32, and the run showed it.

.. code-block:: text

   volume (32, 32, 16), seed 0x2f6b3a91, 2044 samples
    engines entries  clocks  per sample  no miss   reads   held  words  worst  misses  entry wait  pin wait
          2       4   11955       5.849    4.873   26.40   5.95   4.04   5.56      35        7860         0

The rays crossed all 32 bricks, so 19 misses beyond the 16 cold ones
replaced live bricks, each stalling the pipeline for 57 clocks. The
volume was changed to 32x16x16 (4x2x2 bricks), which the same generator
fills with 2,104 samples. The figures before and after are given below.

==================  ===========  ========  ===============  ===============
Volume              Samples      Misses    Clocks/sample    Clocks/sample
                                           (2 engines)      (4 engines)
==================  ===========  ========  ===============  ===============
32x32x16            2044         35        5.849            5.552
32x16x16            2104         16        5.431            5.142
==================  ===========  ========  ===============  ===============

3 Buffer depth and engine count
===============================

The depth of the voxel buffer was run at 2, 3 and 4 entries with both
engine counts.

.. code-block:: text

    engines entries  clocks  per sample  no miss   reads   held  words  worst  misses  entry wait  pin wait  exact
          2       2   14660       6.968    6.534   27.20   5.93   4.14   5.70      16       11608         0    yes
          2       3   11940       5.675    5.241   27.19   5.93   4.14   5.70      16        8888         0    yes
          2       4   11426       5.431    4.997   27.19   5.93   4.14   5.70      16        8370         0    yes
          4       4   10819       5.142    4.709   27.19   5.94   4.14   5.70      16        7769         0    yes

Two entries miss the target of 6.0 clocks a sample, and three meet it by
0.33. Four entries are kept, which leave 0.57 clocks of margin at 2
engines. Four engines gain only 0.29 clocks, because a bank averages
4.14 words a sample in this workload ("words") and the worst bank of a
sample needs 5.70 ("worst"), so the banks limit the rate. ENGINES stays at 2 on throughput. The
pin limit never held a sample back.

4 Latency
=========

An aligned resident sample on an empty pipeline takes 25 clocks from its
request handshake to its result handshake at 2 engines and 23 at 4,
edge for edge as the specification's latency table gives. When every
bank holds the sample's z pair 1 word from the sample before, that word
is handled first, the first pair is taken one clock late, and the
latency is 26. This meets the limit of 26 with no clock in hand, so any
further pipelining of the engines or the tree must first remove that
clock.

5 Arithmetic
============

Over 4,000 random positions the filter differs from the float B-spline
by at most 115.15 LSB on a white-noise volume, 21.82 LSB on a sine wave
and 3.39 LSB on a linear ramp, against bounds of 405.98, 65.68 and 7.80
LSB. The sweep of the 256 fractions gives ``h0`` and ``h1`` from 0 to 51.

6 Not checked
=============

The model was not compared with RTL, which does not exist yet. The
workload figures assume a result port that is always ready and an L1
that takes every miss at once. The choices of section 4 of the reference
model document (held-word timing, recency order, victim timing) are the
model's reading of the specification and must be confirmed by the RTL
and the testbench.
