.. ====================================================================
.. record.rst
.. Run r21, release 1.3 release run
.. ====================================================================

======================================
Run r21: release 1.3, commit 7adffb8
======================================

1 Purpose
=========

Run r21 is the release run of Shire-TF 1.3 at commit 7adffb8. A fresh
clone of that commit, beside the folder of locked files, with an empty
build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``. The first built release 1.0 from the RTL, the
release 1.1 ECO on its final database, the release 1.2 ECO on release
1.1's and the release 1.3 respin of release 1.2's RTL, and ran each
configuration's whole sign-off with the release bars and its own checks
(203 minutes, beside a CI run for its first 25 minutes). The second
wrote and read back the views of all four releases.

2 Result
========

All four configurations gave SIGNOFF PASS with the release bars, with
nothing listed in ``signoff/pending``, and ``make signoff`` exited 0.
Excerpt of its output:

.. code-block:: text

   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_sram_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 173 s
   PASS  drc          3 of 3 items passed, 2415 s
   PASS  mutants      2 of 2 items passed, 2620 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_clock_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   proof of the release 1.3 final netlist: equivalent (exit 0)
   PASS  clock tree at full load 6.700 mW (at most 7.000 mW)
   PASS  standard cells at full load 18.486 mW (at most 19.000 mW)
   PASS  full-load power of the block 34.374 mW (at most 35.000 mW)
   PASS  idle power of the block 1.407 mW (at most 1.500 mW)
   PASS  mean arrival slow 292.1 ps over 12654 registers, reference 291.5 ps, +0.6 ps (within 5 ps)
   PASS  mean arrival fast 164.7 ps over 12654 registers, reference 166.7 ps, -2.0 ps (within 5 ps)
   PASSED: floorplan check, 0 failures
   PASSED: every SRAM carries at least 2.0 mW in the drop run, 2.0 mW of it added by signoff/shire_tf_clock_power.toml
   PASS  idle clocks, release 1.2 counts 37 gates, release 1.1 29: the eight SRAM gates are seen

The ``record`` check compared each configuration's figures with
``runs/signoff.csv`` and passed; the release 1.3 figures equal those of
run r20.

3 Final files
=============

The sha256 of the final DEF and netlist of each release, first 16
digits, are given below. Those of releases 1.0 to 1.2 equal runs r13,
r15 and r16, and those of release 1.3 equal run r20.

.. code-block:: text

   Release 1.0   shire_tf.def 6087fadcdb2b49c2   shire_tf.v 8590e54ad48a6625
   Release 1.1   shire_tf.def 2f5f8b8f8cef468c   shire_tf.v 064d5c56199e9933
   Release 1.2   shire_tf.def 3ae9a47fa56ea069   shire_tf.v befc5f0e290e2c65
   Release 1.3   shire_tf.def 9a14888052b7608b   shire_tf.v 196778f6d8ef532b

4 Views
=======

``make views`` exited 0 in 9 minutes and printed 352 PASS lines and no
FAIL: the LEF abstract, the functional and shift timing models, SDC,
netlist and SPEF of each release read back, and the power reports of
each at TT (full load 43.938, 43.950, 37.132 and 34.374 mW for releases
1.0, 1.1, 1.2 and 1.3, each with the clock tree split by part).

The picture beside this record is release 1.3's final layout, the same
as run r20's.
