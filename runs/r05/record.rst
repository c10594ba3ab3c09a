.. ====================================================================
.. record.rst
.. Run r05, signed-off layout
.. ====================================================================

=============================
Run r05: signed-off layout
=============================

1 Purpose
=========

Run r05 took the three faults of r04 away and ran the whole sign-off
again, with ``--record``. The RTL was that of commit b3ae417, at 4
engines, on 8 threads. Against r04 it changed three things: the via
stacks from M8 to M5 are held to six rows of cuts, hold repair pads only
the ends that miss its margin, and that margin rose from 5 to 8 ps.

2 Hold margin
=============

Padding only the ends that miss cut the hold cells by more than half.
With the margin left at 5 ps the final hold slack fell to +1.7 ps at
sign-off, because detailed routing took about 4 ps from the shortest
scan paths, so the margin was raised to 8 ps. The three layouts are
compared below with the figures of the layout flow, except the last
row.

===========================  ============  ============  ============
Figure                       r04           margin 5 ps   r05 (8 ps)
===========================  ============  ============  ============
Hold cells after the tree    1,347         1,038         1,264
Hold cells on global routes  1,604         102           85
Final hold slack (ps)        +6.6          +1.6          +4.9
Final setup slack (ps)       +25.7         +29.2         +18.7
Sign-off hold slack (ps)     +7.4          +1.7          +5.5
===========================  ============  ============  ============

3 Sign-off
==========

The whole sign-off gave SIGNOFF PASS, with 28 checks passed and the
others not applicable. The main figures are given below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.030321 hold_slack_ns=0.005504 power_mw=43.716
            cell_area_um2=9779.1 wire_length_um=4.5771e+05
   SIGNOFF PASS shire_tf: 28 passed; not applicable: frozen, antenna, rebuilt,
            levels, faults, record

==================================  ==========================
Figure                               Value
==================================  ==========================
Setup slack, func SS                +30.3 ps
Hold slack, func and shift FF       +5.5 ps (an SI path)
Port register skew, SS              16.7 ps (at most 50)
Clock slew at registers, TT         26.0 ps (at most 60)
Largest drop, VDD and VSS           1.44% and 1.05% (at most 3)
Power of the workload, TT           43.7 mW (SRAMs 22.7 mW)
Placed cells, utilization           54,914, 57.0%
Router violations, DRC rules        0, 0
Overflow at global routing          12 tracks over the reserve
==================================  ==========================

4 Not checked
=============

The DRC deck ran on 59 of the die's 294 windows, as sign-off draws
them, so the other windows stand unchecked. The power and drop rest on
the SRAM's typical-only view and are estimates. The scan shift
simulation, the gated-flop count and the idle power are the project's
own scripts and were not run in this record.

.. image:: layout.png
