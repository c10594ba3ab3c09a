.. ====================================================================
.. record.rst
.. Run r18, trial clock trees of release 1.3
.. ====================================================================

==========================================
Run r18: trial clock trees of release 1.3
==========================================

1 Purpose
=========

Run r18 builds trial clock trees on the first placed database of the
release 1.3 respin and reads each one before any full layout. The
database is ``build/clock_power/place.odb``, made by
``make clock-power-place`` from release 1.2's RTL with release 1.0's
floorplan, pins, macro places and power grid. Its netlist after
synthesis is byte-equal to release 1.2's, so the activity of release
1.2's workload run (run r16) names the same nets.

2 What was run
==============

Each tree was built by the flow's clock tree step on a copy of the
placed database, with the hook scripts of the row, and read by the
step's own report (skew, latency and slew of the tree builder, mean
register arrival of ``flow/stage_report.tcl``) and by a power analysis
in the place-and-route tool at TT with the activity of run r16 on
placement-estimated wires. That analysis gives release 1.2's tree as
9.05 mW against the 9.39 mW of the project's power reports (run r17),
so its figures serve to compare trees, not as the targets' measure. The
SRAM gates were off the clock net and no timing repair was made.

3 Trees
=======

The trees compare as follows. Buffers behind gates count every buffer
whose input a clock gate drives. Slew is the largest at a register
clock pin at SS on estimated wires, and the mean arrival is over the
12,654 registers at SS and FF.

.. code-block:: text

   Tree                                      Behind  Skew   Slew   Mean SS/FF      Clock
                                             gates   (ps)   (ps)   (ps)            (mW)
   Release 1.2 settings                       1987   26.3    38.8  317.9 / 180.8   9.05
   Inferred gates as leaves, ICGx1              30   58.5   416.6  325.8 / 183.3   7.14
   Leaf nets skipped instead of leaves          30   58.5   416.6  325.8 / 183.3   7.14
   Leaves, sized before the tree (45 ps)        31   44.6   209.6  297.5 / 175.4   6.95
   Leaves, sized before the tree (35 ps)        31   45.8   156.0  296.9 / 175.5   7.02
   Leaves, sized before the tree (60 ps)        32   59.7   244.2  293.3 / 166.4   6.83
   Leaves moved to their flops, sized (60 ps)   32   50.2   192.8  303.6 / 177.9   6.86

Naming the leaf nets as nets to skip built exactly the tree that
marking the gates as leaves built. With ICGx1 leaves the gates' edges at their
flops were 60 ps at the median and 126 ps at the 90th percentile, and
up to 412 ps, because synthesis places the flops of one enable by their
data: their half-perimeter spread was 8.8 um at the median, 40 um at the
90th percentile and 128 um at most. Moving each gate to the median of
its flops cut the spread to 6.4 and 20 um and the tree's wire from
45,121 to 36,577 um. Sizing the gates before the tree went by slews of
an ideal clock and missed the slow gates, and the skew stayed above the
40 ps bound in every trial.

4 Decisions
===========

The trial trees decided the plan of the first full layout: inferred
gates as leaves, moved to their flops, with the slow gates sized up.
How to size them was left to the full layouts (run r19), since no trial
before the tree met the skew bound. The skew bound stays 40 ps, the
tree builder's limit in every release. The hold-cell budget of the full
layout is that of release 1.2 (1,592 hold cells), since the trial trees
were not repaired and their hold could not be read against it.

5 Not read before the first full layout
=======================================

The hold at FF in both modes by arrival group, the FF hold of the 592
SRAM inputs and the setup and hold of the 512 ``held_word`` bits were
not read on these trees. The trial's read (``make clock-power-trial``)
was written after the first full layouts and is given in run r19 on
the tree that the final layout keeps, before its repair.
