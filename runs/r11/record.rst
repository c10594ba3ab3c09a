.. ====================================================================
.. record.rst
.. Run r11, releases 1.0 and 1.1
.. ====================================================================

==================================
Run r11: release 1.1
==================================

1 Purpose
=========

Run r11 is the release run of Shire-TF 1.1. A fresh clone of the
release commit c58fa2b, beside the folder of locked files, with an
empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``. The sign-off target builds release 1.0 from
synthesis to GDS and signs it off, runs its own checks, then makes the
ECO on release 1.0's final database and signs off the ECO configuration
with its own checks. The views target writes and reads back the views
of both releases, with their power reports.

2 Result
========

Both configurations gave SIGNOFF PASS with the release bars, with
nothing listed in ``signoff/pending``, and every own check passed on
both layouts.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 1979 s
   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASSED: every SRAM carries at least 2.0 mW in the drop run

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 1255 s
   PASS  gatesim      24 of 24 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2117 s
   PASS  mutants      2 of 2 items passed, 2304 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.274 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  final utilization 56.73% (reported, no limit)

The ECO's figures were those of run r10: 255 cells added and none
moved, removed or resized, 575 nets rerouted, setup +27.9 ps at SS,
hold +5.5 ps at FF, coverage 100% of lines and 97.7% of branches of the
patched RTL, mutants 100% and 90% in control. The sign-off target took
82.6 minutes for both configurations.

Release 1.0's final DEF and netlist equal those of run r09, and the
ECO's final DEF and netlist equal those of run r10, byte for byte. The
GDS files differ from the earlier runs' only in their time stamps.

``make views`` then wrote and read back the views of both releases in
3.4 minutes (``check-views: every view read back`` for each), with the
ECO's power reports at 43.950 mW full load (21.274 mW standard cells)
and 23.064 mW idle (0.513 mW standard cells) at TT.

3 Not checked
=============

CI of the release commit, run in a clone, passed 22 of its 23 steps
and failed ``lint`` on an unused variable of the testbench's probe
package, left by the clock gate watcher. Commit a4c96d9 adds the lint
waiver, which touches no file that synthesis, layout, the testbench or
sign-off reads, and its CI passed all 23 steps in 21.6 minutes. The weak
points of release 1.0 (thin hold margin, DRC on sampled windows, typical
SRAM view) hold for release 1.1 too, and mutant 103 survives in
sign-off's draw for both configurations (README, section 2).
