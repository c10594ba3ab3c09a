.. ====================================================================
.. record.rst
.. Run r03, first layout through routing and GDS
.. ====================================================================

==============================================
Run r03: first layout through routing and GDS
==============================================

1 Purpose
=========

Run r03 took the placed design of r02 on to a routed, extracted layout
and a GDS for the first time: scan stitching after global placement,
the clock tree with the SRAM clocks on its trunk, repair after the tree
and on the global routes, detailed routing with fill, and the final
views. The timing checks of sign-off were then run on the final DEF.
The RTL was that of commit b3ae417, at 4 engines,
on 8 threads.

2 Fixes on the way
==================

Three faults were found and mended before the run below completed.

The first tree gave 5,148 hold buffers. Most were on SI pins, because
the chains ran by location alone, so neighbouring flops of a chain sat
under different clock gates and differed in clock arrival by up to the
skew of the tree. Keeping the flops of one clock gate together in a
chain, and mending hold with the RVT delay cells, brought the count to
2,200.

The SRAM clocks were first hung on the net of the nearest unit gate,
through one buffer for the four SRAMs of a channel. That buffer drove
113 fF and left a slew of 142 ps at the SRAM clock pins, and the SRAM
inputs missed hold by up to 30 ps. A buffer beside each clock pin,
fed from a channel buffer on the trunk, cured both.

The first detailed route left four M4 spacing markers, one at each
place where an SRAM of the lower row met the SRAM above it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_012780_ inst:channel\[0\].u_sram.macro
       bbox = (127.0160, 94.0800) - (127.0400, 94.1280) on Layer M4

The lowest pin of the SRAM lies 48 nm above its bottom edge, so a wire
into it meets the corner of the SRAM below. The two rows were moved
0.288 um (six M4 tracks) apart, and the route then ended clean.

3 Results
=========

The figures of each stage are given below, at the slow corner for setup
and the fast corner for hold.

==========================  ========  ========  ========  ========
Figure                      CTS       GRT       Route     Final
==========================  ========  ========  ========  ========
Setup WNS (ps)              +26.7     +23.0     n/a       +28.9
Hold WNS (ps)               +5.4      +8.3      n/a       +7.8
Gate enable slack (ps)      +58.1     +63.0     n/a       +81.8
Port register skew (ps)     27.9      29.1      n/a       18.4
Overflow (tracks)           n/a       54        n/a       n/a
Router violations           n/a       n/a       0         n/a
==========================  ========  ========  ========  ========

The final layout had 55,469 standard cells, with 2,571 clock buffers
and 2,201 hold buffers, and 456 mm of signal wire. The overflow is
counted over the quarter of each layer that global routing keeps back
for detailed routing; every edge still had free tracks.

4 Sign-off
==========

The timing checks of sign-off (slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics) passed but for one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 280 s
           fail slew/func/SS: 175 pins over; worst channel[5].u_bank.read_gate.gate/SE
                0.3671 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 282 s
   PASS  clocks       10 of 10 items passed, 722 s
   figures: period_ns=1 setup_slack_ns=0.036692 hold_slack_ns=0.007874

The scan enable tree had clusters of 64 pins cut at the median alone,
and some spread over 135 um of half perimeter. Its nets are held by
case analysis in both modes, so the flow's repair never saw their
slews. Run r04 rebuilt the tree with smaller clusters.

5 Not checked
=============

Power, drop, DRC, LVS, the netlist simulations and equivalence were not
run on this layout.

.. image:: layout.png
