.. ====================================================================
.. record.rst
.. Run r06, make signoff from a clean checkout
.. ====================================================================

================================================
Run r06: make signoff from a clean checkout
================================================

1 Purpose
=========

Run r06 checked that every result rebuilds from committed files. A fresh
clone of commit 083ff2d, with an empty build folder and an empty home
folder, ran ``make signoff`` on 8 threads: synthesis, floorplan,
placement with scan stitching, clock tree, routing, extraction and GDS,
then the whole sign-off and every own check. It took 39 minutes.

2 Results
=========

The run gave SIGNOFF PASS, and every own check passed. Its figures equal
those of run r05, which was built in the working folder, to the last
digit.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1765 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.08% at the floorplan, 53.05% planned (52.5 to 53.5%)
   PASSED: every SRAM carries at least 2.0 mW in the drop run

==========================  ============  ============
Figure                      r05           r06
==========================  ============  ============
Setup slack, SS (ps)        +30.3         +30.3
Hold slack, FF (ps)         +5.5          +5.5
Static drop                 1.44%         1.44%
Placed cells                54,914        54,914
Workload power, TT (mW)     43.7          43.7
DRC and router markers      0             0
==========================  ============  ============

3 Not checked
=============

The DRC deck ran on the same 59 of 294 windows as in r05. The control
mutant score was 70%, on its bar.
