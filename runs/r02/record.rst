.. ====================================================================
.. record.rst
.. Run r02, placement at 4 engines
.. ====================================================================

=====================================
Run r02: placement at 4 engines
=====================================

1 Purpose
=========

The engine count was to be set from the first synthesis so that the
placed design comes nearest the planned 50,000 cells. Run r01 placed
the RTL at 2 engines (commit 7e5f2fc), and r02 placed the same RTL at 4
(commit c4f0802). Both ran synthesis, the floorplan with the scan flop
swap, global placement with the units in their regions, timing repair
and detailed placement, on 8 threads.

2 Results
=========

The two runs are compared below. Cells are the placed standard cells
with taps, scan flops, clock gates and repair buffers.

==========================  ============  ============
Figure                      r01 (2 eng.)  r02 (4 eng.)
==========================  ============  ============
Cells after synthesis       38,988        47,163
Flops after synthesis       11,473        12,651
Cells after placement       42,334        52,044
Setup WNS at SS (ps)        +8.3          +13.3
Setup TNS (ps)              0             0
Utilization after placing   55%           57%
SLVT share of cells         4.3%          7.0%
Workload (clocks/sample)    5.42          5.14
==========================  ============  ============

Four engines come within 2,044 cells of the planned 50,000, against
7,666 for two, so ``ENGINES`` was set to 4 and the outline was fixed
from that synthesis: a core of 203.04 x 133.92 um at 53.0%.

3 Worst paths
=============

The worst setup paths at the slow corner are the second stages of the
multiply-adds. The worst is the z level of the tree, where a 12-bit
weight times an 18-bit difference is added and rounded in one clock.

.. code-block:: text

   u_tree.z2_value[16]                          932.0  918.7   13.3 (MET)
   u_issue.weight[1].generator.s_s2[22]         937.6  921.2   16.4 (MET)
   u_issue.weight[0].generator.s_s2[24]         942.1  924.2   17.9 (MET)
   u_tree.y2_value[17]                          941.4  922.6   18.8 (MET)
   trilinear[1].u_engine.x2_value[34]           941.4  922.1   19.3 (MET)

These paths meet the clock with the ideal clock of placement, so no RTL
change was made. The clock tree's skew and the wires of routing will
take part of the margin.

4 Checks
========

``make check-floorplan`` passed every item (outline, 3:2 aspect,
utilization, SRAM orientation and keep-outs, pin sides, layers), and
its bad input was refused. ``make check-vt`` gave 7.0% SLVT. The placed
netlist was proved equal to the RTL by the equivalence check, and the
early sign-off run on the placed DEF passed lock, placement (taps),
constrained, exceptions and sdc.

5 Not checked
=============

Hold is not repaired before the clock tree (-15.9 ps with an ideal
clock). The scan chains are not stitched, so scan ports drive nothing.
No routing, extraction, power or drop analysis has run.

.. image:: place.png
