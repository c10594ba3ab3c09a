.. ====================================================================
.. record.rst
.. Run r16, release 1.2 release run
.. ====================================================================

======================================
Run r16: release 1.2, commit 0e8317a
======================================

1 Purpose
=========

Run r16 is the release run of Shire-TF 1.2 at commit 0e8317a. A fresh
clone of that commit, beside the folder of locked files, with an empty
build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``. The first built release 1.0 from the RTL, the
release 1.1 ECO on its final database and the release 1.2 ECO on
release 1.1's, and ran each configuration's whole sign-off with the
release bars and its own checks (128 minutes). The second wrote and
read back the views of all three releases (5 minutes). Both exited 0.

2 Result
========

All three configurations gave SIGNOFF PASS with the release bars, with
nothing listed in ``signoff/pending``, and every own check passed.
Excerpt of the sign-off target's output:

.. code-block:: text

   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 143 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2098 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_sram_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [eqcheck] Verdict: EQUIVALENT (exit 0)          (release 1.2 final netlist)
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)      (bad input: gate enabled from QN)
   PASS  idle power 1.9% of full load (0.404 of 21.250 mW standard cells at TT, at most 15%)
   PASS  idle power of the block 1.435 mW (at most 2.000 mW)
   PASS  full-load power of the block 37.132 mW (at most 39.000 mW)
   PASS  SRAM idle power 1.031 mW (within 5% of 8 x leakage, 1.031 mW, so at most 1.083 mW)
   PASSED: every SRAM carries at least 2.0 mW in the drop run, 2.0 mW of it added by signoff/shire_tf_sram_gate.toml
   PASS  idle clocks, release 1.2 counts 37 gates, release 1.1 29: the eight SRAM gates are seen

The figures of the release 1.2 configuration equal those of run r15:
setup at SS +27.8 ps, hold at FF +4.5 ps, setup in shift +5.55 ns,
drop 1.80% (VDD) and 1.19% (VSS), 9 cells added, 30 nets rerouted
(at most 37), mutants 100% and 90% with survivors 103 and 113. The
``record`` check compared each configuration's figures with
``runs/signoff.csv`` and passed. ``make views`` printed 264 PASS lines
and no FAIL, with the power reports below.

.. code-block:: text

   PASS  power report full: 43.938 mW at TT (21.262 mW standard cells), ...   (release 1.0)
   PASS  power report idle: 23.064 mW at TT (0.513 mW standard cells), ...
   PASS  power report full: 43.950 mW at TT (21.274 mW standard cells), ...   (release 1.1)
   PASS  power report idle: 23.064 mW at TT (0.513 mW standard cells), ...
   PASS  power report full: 37.132 mW at TT (21.250 mW standard cells), ...   (release 1.2)
   PASS  power report idle: 1.435 mW at TT (0.404 mW standard cells), ...

3 Final files
=============

The sha256 digests of the final DEF and netlist of the three releases
are given below. Those of releases 1.0 and 1.1 equal run r13's, and
those of release 1.2 equal run r15's, so the three layouts were
rebuilt byte for byte from the checkout. The layout picture beside this
record has the same pixels as run r15's.

.. code-block:: text

   6087fadcdb2b49c2bec84d7da7a6de1f8ea0d6cd33db86602630d9c450496cf1  build/shire_tf/final/shire_tf.def
   8590e54ad48a6625ebca9217a811bf5f5d5fba9194c2d6b0242d64ca19ddeac7  build/shire_tf/final/shire_tf.v
   2f5f8b8f8cef468cea3491548a0021d121eab340c21c1fbc76914df053159221  build/eco/final/shire_tf.def
   064d5c56199e993327c8d6070d4d84eb04e494199b6cf767e8301918efa62d73  build/eco/final/shire_tf.v
   3ae9a47fa56ea0692e908c40b9cf26f00bad8ee2b76f165aeed4f4b875b7cf9a  build/sram_gate/final/shire_tf.def
   befc5f0e290e2c65b8358b04fce8d9784985dffd44055a58b69a2be6e085fb46  build/sram_gate/final/shire_tf.v

4 Not checked here
==================

Sign-off's DRC ran its default draw on each layout; the extra draws of
the release 1.2 layout are those of run r15. Commits after 0e8317a
change documents and records, and add a table output to the slack read,
which no layout step reads.
