.. ====================================================================
.. record.rst
.. Run r08, recorded whole sign-off of the frozen design
.. ====================================================================

=====================================================
Run r08: recorded whole sign-off of the frozen design
=====================================================

1 Purpose
=========

Run r08 repeated run r07 after the schedule monitor's fix (commit
a373d33). A fresh clone of commit 4e4192c, beside the folder of locked
files, with an empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. That is the whole flow
from synthesis to GDS, the whole sign-off with ``--record`` and every
own check. It took 45 minutes.

2 Result
========

The run gave SIGNOFF PASS, and every own check passed. Nothing is listed
in ``signoff/pending``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2002 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2355 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS shire_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.08% at the floorplan, 53.05% planned (52.5 to 53.5%)
   PASS  final utilization 56.63% (reported, no limit)
   PASSED: every SRAM carries at least 2.0 mW in the drop run

Sign-off wrote its 20 recorded figures to ``runs/signoff.csv`` (the
``record`` check is then not compared, hence not applicable). The file
came out equal to the committed one, byte for byte, because none of the
recorded figures moved: the mutant scores are not among them. The
final DEF and netlist equal those of run r05 in the working folder.

3 Figures
=========

The main figures are given below against run r05, the last recorded
before the testbench change.

==============================  ============  ============
Figure                          r05           r08
==============================  ============  ============
Setup slack, SS, func (ps)      +30.3         +30.3
Setup slack, SS, shift (ns)     +5.55         +5.55
Hold slack, FF (ps)             +5.5          +5.5
Clock skew, SS (ps)             35.2          35.2
Static drop                     1.44%         1.44%
Placed cells                    54,914        54,914
Cell area (um2)                 9,779         9,779
Sign-off power, TT (mW)         43.7          43.7
DRC and router markers          0             0
Mutants, all and control        100%, 70%     100%, 90%
Coverage, lines and branches    100%, 97.6%   100%, 97.6%
==============================  ============  ============

The ten worst setup paths at SS and hold paths at FF, in functional
mode, are the same as in run r07 (``runs/r07/record.rst``, section 4),
from +30.3 to +38.3 ps and from +5.5 to +7.5 ps.

.. image:: layout.png

4 Not checked
=============

The DRC deck ran on 59 of the die's 294 windows, as sign-off draws them.
Sign-off's RTL check rests 784 of 38,613 compare points on 20,000
random cycles rather than a proof. Mutant 103 survives in sign-off's
own count (test plan, section 7.2). Paths, power and drop that involve
the SRAM are estimates, because its view is typical only.
