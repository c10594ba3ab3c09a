.. ====================================================================
.. record.rst
.. Run r09, release 1.0
.. ====================================================================

=========================
Run r09: release 1.0
=========================

1 Purpose
=========

Run r09 is the release run of Shire-TF 1.0. A fresh clone of the release
commit f6071f3, beside the folder of locked files, with an empty build
folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views``. That is the whole flow from synthesis to GDS, the whole
sign-off with the release bars, every own check, and the hand-off views
with their read-back check and the power reports. The sign-off target
took 39.6 minutes and the views 1.6 minutes.

2 Result
========

The run gave SIGNOFF PASS with the release bars, with nothing listed in
``signoff/pending``. Every own check passed, and every view was read
back.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.08% at the floorplan, 53.05% planned (52.5 to 53.5%)
   PASS  final utilization 56.63% (reported, no limit)
   PASSED: every SRAM carries at least 2.0 mW in the drop run
   check-views: every view read back
   PASS  power report full: 43.938 mW at TT (21.262 mW standard cells), 100.0% of pins annotated, groups and units add up to the total
   PASS  power report idle: 23.064 mW at TT (0.513 mW standard cells), 100.0% of pins annotated, groups and units add up to the total

The ``record`` check compared the run's figures with ``runs/signoff.csv``
of run r08 and found all within their margins. The Vt check on the
final DEF gave ``PASSED: SLVT 6.4% of 54914 cells (at most 32%)``, and
``make doc-tables`` left the tables of the integration notes unchanged.

3 Figures
=========

The final DEF and netlist equal those of run r08, and so do the timing
reports apart from the folder names in them. The figures are given
below against the recorded run.

==============================  ============  ============
Figure                          r08           r09
==============================  ============  ============
Setup slack, SS, func (ps)      +30.3         +30.3
Setup slack, SS, shift (ns)     +5.55         +5.55
Hold slack, FF (ps)             +5.5          +5.5
Clock skew, SS (ps)             35.2          35.2
Static drop                     1.44%         1.44%
Placed cells                    54,914        54,914
Sign-off power, TT (mW)         43.7          43.7
Power report, full load (mW)    43.938        43.938
Power report, idle (mW)         23.064        23.064
DRC and router markers          0             0
Mutants, all and control        100%, 90%     100%, 90%
Coverage, lines and branches    100%, 97.6%   100%, 97.6%
Bench processor time (s)        4.0           3.1
==============================  ============  ============

The ten worst setup and hold paths are those of run r07 (section 4 of
its record).

.. image:: layout.png

4 Not checked
=============

The DRC deck ran on 59 of the die's 294 windows, as sign-off draws
them. Sign-off's RTL check rests 784 of 38,613 compare points on
random cycles rather than a proof. Mutant 103 survives in sign-off's
own count (test plan, section 7.2). The GDS of the views is not read
back, since it is the file that sign-off's DRC and LVS judged. Paths,
power and drop that involve the SRAM are estimates, because its view is
typical only. The shift models' figures are not compared with sign-off
in the read-back.
