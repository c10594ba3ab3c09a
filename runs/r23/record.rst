.. ====================================================================
.. record.rst
.. Run r23, release 1.3's flow at 909 ps through placement
.. ====================================================================

==========================================================
Run r23: release 1.3's flow at 909 ps through placement
==========================================================

1 Purpose
=========

Run r23 is the second measurement of release 1.4. Release 1.2's RTL is
synthesized with the 909 ps constraints (``constraints/func_speed.sdc``)
and laid out by release 1.3's flow through placement, with release
1.3's settings unchanged apart from the constraints, and the placed
database is counted by class as run r22 counts the final layout. The
flow then went on through the clock tree and global routing, which
this record also reads, because the arrival spread and the hold cells
that the fixes aim at appear only there.

2 What was run
==============

``make speed-place`` with ``flow/speed.mk`` holding only the include
of ``flow/clock_power.mk`` and the new constraints, then
``make speed-slack`` (``flow/endpoint_slack.tcl``, one session for
each mode and corner on the placed database with placement-estimated
wires and the ideal clock, and ``scripts/path_classes.py``; output in
``runs/r23/classes.txt``), the own starting utilization check on the
floorplan, and ``make speed-grt`` with the same settings. Eight
threads.

3 Result
========

Synthesis at 909 ps kept release 1.3's area settings and built 48,275
cells with an area of 13,503.1 um2, against 47,211 cells and
13,396.5 um2 at 1.0 ns: 106.6 um2 more, 1,556 more SLVT cells and 1,081
fewer RVT ones. By its own estimate of the layout it missed the clock
by 17 ps, on the path from ``u_miss_fill.fill_ready`` to its port,
whose budget it counts from the ideal clock.

.. code-block:: text

   Figure                            1.3 flow at 909 ps     Release 1.3 (1.0 ns)
   starting utilization              53.51% (FAIL)          53.11%
   floorplan repair                  175 buffers added      90 buffers added
   setup at SS, placed               +21.9 ps               +14.1 ps
   failing endpoints, placed         0                      0
   SLVT cells, placed                4,080 (7.0%)           3,890 (7.6%)
   setup at SS, global routes        +22.8 ps               +23.2 ps
   register arrival, global routes   299.0 to 409.4 ps      294.5 to 396.1 ps
   delay cells, global routes        2,738                  2,252
   overflow, global routes           62 tracks              11 tracks

The own check's words on the floorplan::

   utilization            53.51% (53.90% with taps, fill and decaps)
   FAIL  starting utilization 53.51% at the floorplan, 53.05% planned (52.5 to 53.5%)

The floorplan's own setup repair, which runs before any wire or clock
tree exists, buffered 175 nets at 909 ps where it buffered 90 at 1.0 ns.

At placement no endpoint fails at SS with the ideal clock. The closest
classes are the tree lerps (+21.9 ps), the miss address (+24.3 ps,
``miss_brick`` to ``row_offset``), the weight generator's own path
(+27.5 ps, ``fraction_s1`` to ``s_s2``) and the engine lerps
(+28.2 ps). Bank sequencing and the tag lookup keep +67.9 and
+52.9 ps, and the port paths +99.5 ps. At FF only the SRAM inputs miss
hold (460 pins, -12.3 ps), as in every release before the tree, which
clocks the SRAMs early. With no failing path there is no census of
failing cells; the placed netlist is 47.1% LVT, 45.9% RVT and 7.0%
SLVT.

On the global routes the far clusters of 32 inferred gates, which
release 1.3's flow gives a buffer of their own behind the gate, were
the latest registers, 50 to 87 ps after the median; gates whose flops
spread 40 to 60 um (44 gates) came up to 34 ps late. Without the 69
registers behind those buffers the arrival spread was 59.6 ps.

4 Reading
=========

No class misses 909 ps at placement by more than the flow recovers, so
release 1.4 needs no RTL change so far; the weight generator's path
(review case U3) keeps +27.5 ps at placement, and an RTL split is held
back unless the routed layout shows it failing. What release 1.3's
flow does not meet at 909 ps is the starting utilization (by 0.01
point, from the floorplan's repair), the register skew and the hold
cells, which the change document takes up with the figures above.
