.. ====================================================================
.. record.rst
.. Run r04, first whole sign-off of the routed layout
.. ====================================================================

==================================================
Run r04: first whole sign-off of the routed layout
==================================================

1 Purpose
=========

Run r04 rebuilt the scan enable tree that failed the slew limit in r03
and ran the whole sign-off on the routed layout for the first time. The
RTL was that of commit b3ae417, at 4 engines, on 8 threads.

2 Scan enable tree
==================

The clusters of r03 were cut at the median alone and reached 135 um of
half perimeter. The loads are now cut across the longer side into two to
four slices of equal count, down to clusters of at most 48 pins within
45 um, each driven by a ``BUFx6f``. The worst slew at an SE pin fell as
given below, at SS with the final parasitics and the case analysis on
``scan_en`` taken off.

==========================  ============  ============
Figure                      r03           r04
==========================  ============  ============
Buffers in the tree         341           871
Worst SE slew (ps)          367           177
Pins over 320 ps            175           0
==========================  ============  ============

3 Sign-off
==========

The whole sign-off passed 26 checks. Setup slack was +38.4 ps and hold
slack +7.4 ps at the sign-off corners, the largest drop 1.15% (VDD) and
0.92% (VSS) with the bump feed points, and the power of the workload
44.1 mW at TT, of which 22.7 mW is in the SRAMs. Three checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 38 s
           fail constant_output: 10 constant outputs not listed under [[allow]]
                what = "constant_output": miss_addr[0], miss_addr[1], ...
   FAIL  drc          3 of 5 items passed, 1729 s
           fail rule/M6.W.2: 212 of 'Max. vertical width of M6 : 640nm' at (99.85, 42.26) ...
           fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite
                sides : 11nm' at (78.06, 70.04) ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shire_tf

The ten low bits of the miss address are zero by the interface
specification (section 3), because bricks are 1 KiB tiles at a 1 KiB
aligned base. They are listed under ``[[allow]]`` with that reason.

Both DRC rules were broken by the via stacks from M8 down to M5. Each
stack filled the whole crossing of a 0.12 um M5 strap and a 1.6 um M8
strap with 20 rows of cuts, so its M6 pad stood 1.54 um tall against the
0.64 um that M6 may be wide, and its V7 array had one row more than the
M7 pad below it. The stacks are now held to six rows of cuts (an M6 pad
of 0.44 um). The drop, at 1.15%, left room for the fewer cuts.

The record check fails until a whole run is made with ``--record``.

4 Hold cells
============

The run had 2,952 hold cells, 1,604 of them from the repair on global
routes, although only 35 ends missed hold there. The repair went on
padding ends that already met the 5 ps margin, and 700 of those cells
sat on SRAM outputs with over 90 ps of hold slack. The repair now pads
only the ends that miss the margin (run r05).

5 Not checked
=============

The DRC deck ran on 59 of the die's 294 windows, as sign-off draws
them. The scan shift simulation and the idle power script are the
project's own and were not run here.

.. image:: layout.png
