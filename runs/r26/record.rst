.. ====================================================================
.. record.rst
.. Run r26, release 1.4 release run
.. ====================================================================

======================================
Run r26: release 1.4, commit 5a7b99f
======================================

1 Purpose
=========

Run r26 is the release run of Shire-TF 1.4 at commit 5a7b99f. A fresh
clone of that commit, beside the folder of locked files, with an empty
build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``. The first built release 1.0 from the RTL, the
release 1.1 ECO on its final database, the release 1.2 ECO on release
1.1's, the release 1.3 respin and the release 1.4 speed grade of release
1.2's RTL, and ran each configuration's whole sign-off with the release
bars and its own checks (232 minutes, beside ten DRC draws of run r27
for its first two hours). The second wrote and read back the views of
all five releases.

2 Result
========

All five configurations gave SIGNOFF PASS with the release bars, with
nothing listed as open. Every own check passed but one: release 1.4's
clock tree draws 7.860 mW at full load at TT and 1.1 GHz against its
target of 7.7 mW, the miss that run r25 found and that the README lists
(section 2). ``make signoff`` runs every configuration's checks to the
end and then exits non-zero for that one failed check (exit 2). Excerpt
of its output:

.. code-block:: text

   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_sram_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_clock_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  mutants      2 of 2 items passed, 2327 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_speed: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 1.8% of full load (0.379 of 21.286 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.40% at the floorplan, 53.05% planned (52.5 to 53.5%)
   PASS  idle power of the block 1.411 mW (at most 1.600 mW)
   PASS  full-load power of the block 38.657 mW (at most 40.000 mW)
   PASS  SRAM idle power 1.031 mW (within 5% of 8 x leakage, 1.031 mW, so at most 1.083 mW)
   FAIL  clock tree at full load 7.860 mW (at most 7.700 mW)
   PASS  standard cells at full load 21.286 mW (at most 22.000 mW)
   PASS  mean arrival slow 291.5 ps over 12654 registers, reference 292.1 ps, -0.6 ps (within 5 ps)
   PASS  mean arrival fast 168.8 ps over 12654 registers, reference 164.7 ps, +4.1 ps (within 5 ps)
   PASSED: SLVT 1.7% of 56056 cells (at most 32%)
   PASSED: floorplan check, 0 failures
   PASSED: every SRAM carries at least 2.2 mW in the drop run, 2.2 mW of it added by signoff/shire_tf_speed.toml
   PASS  idle clocks, release 1.2 counts 37 gates, release 1.1 29: the eight SRAM gates are seen

The equivalence proofs of the final netlists of releases 1.2, 1.3 and
1.4 against release 1.2's RTL (``make sram-gate-lec-final``,
``make clock-power-lec-final``, ``make speed-lec-final``) each found
them equal, with ``scan_en`` held at 0, and the proof refused release
1.2's bad netlist with a gate enabled from the QN net.

The ``record`` check compared each configuration's figures with
``runs/signoff.csv`` and passed; the release 1.4 figures equal those of
run r25, and those of releases 1.0 to 1.3 those of runs r13, r15, r16
and r20. The own checks of releases 1.0 to 1.3 gave the figures of run
r21 (release 1.3: clock tree 6.700 mW, standard cells 18.486 mW, block
34.374 mW, idle 1.407 mW).

3 Final files
=============

The sha256 of the final DEF and netlist of each release, first 16
digits, are given below. Those of releases 1.0 to 1.3 equal runs r13,
r15, r16, r20 and r21, and those of release 1.4 equal run r25.

.. code-block:: text

   Release 1.0   shire_tf.def 6087fadcdb2b49c2   shire_tf.v 8590e54ad48a6625
   Release 1.1   shire_tf.def 2f5f8b8f8cef468c   shire_tf.v 064d5c56199e9933
   Release 1.2   shire_tf.def 3ae9a47fa56ea069   shire_tf.v befc5f0e290e2c65
   Release 1.3   shire_tf.def 9a14888052b7608b   shire_tf.v 196778f6d8ef532b
   Release 1.4   shire_tf.def 7e5eee59987d947c   shire_tf.v 5efc8f50d886b13e

4 Views
=======

``make views`` exited 0 in 8 minutes and printed 440 PASS lines and no
FAIL: the LEF abstract, the functional and shift timing models (each
corner written in a session of its own), SDC, netlist and SPEF of each
release read back, and the power reports of each at TT (full load
43.938, 43.950, 37.132, 34.374 and 38.657 mW for releases 1.0, 1.1,
1.2, 1.3 and 1.4, each with the clock tree split by part).

The picture beside this record is release 1.4's final layout, the same
as run r25's.

5 Not checked
=============

Release 1.4's clock tree power target is missed (README, section 2).
The DRC deck ran on the default draw of windows in each whole
sign-off; run r27 draws ten more on the release 1.4 layout. The weak
points listed in the README, section 2, hold here too.
