.. ====================================================================
.. record.rst
.. Run r24, release 1.4 layout trials
.. ====================================================================

====================================
Run r24: release 1.4 layout trials
====================================

1 Purpose
=========

Run r24 is the set of full layouts that decided release 1.4's flow
settings, each from synthesis at 909 ps to the final database, read by
the flow's final report, a count of the delay cells, and for most of
them the project's power check at TT with the locked workload at the
909 ps clock. Each trial changed what the one before it showed to be
the cause of a miss. Failed trials are recorded with the rest.

2 What was run
==============

``make speed-final`` with ``flow/speed.mk`` at each stage of its
history, and for the tree trials a copy of it with one setting changed,
each in a build folder of its own, at 4 to 8 threads. Trials on the
same thread count repeat exactly: the layout of trial L10 at 8
threads in ``build/speed`` equalled the trial's own. The power figures come from
``make own-power`` with ``CHECK_SDC=constraints/func_speed.sdc`` and
``CHECK_PERIOD_NS=0.909``, and the clock tree parts from the power
reports. The delay cells are the HB cells in the final DEF, as release
1.3 counted its 3,116.

3 Trials
========

The trials compare as below. Setup and hold are the flow's final
report on the extracted wires (sign-off reads setup some 5 ps better),
the mean and spread are those of the register clock arrival at SS and
FF in that report, and the clock tree is the power check's figure at
TT and 1.1 GHz.

.. code-block:: text

   Trial  Change                                   Setup  Hold   SS mean  FF mean  SS spread  Delay   Clock
                                                   (ps)   (ps)   (ps)     (ps)     (ps)       cells   (mW)
   L0     release 1.3's flow (run r23), grt only   +22.8  +8.0   329.2*   186.7*   110.4*     2,738   -
   L1     first fixes, clones of 2 flops or more   +21.5  +8.0   326.6*   183.5*    88.8*     2,332*  -
   L2     clones down to one flop                  +7.0   +8.6   304.7    170.7     56.5      2,406   -
   L3     routed hold repair pads missing ends      +7.2   +5.0   304.7    170.7     56.5      1,277   7.976
   L4     leaf gates left in LVT                   +5.4   +4.2   302.9    170.6     55.8      1,186   -
   L5     tree skew bound 60 ps                    +7.2   +5.0   304.7    170.7     56.5      1,277   -
   L6     BUFx16f in the tree, BUFx24 root         +14.6  +4.3   280.4    164.2     50.8      1,578   -
   L7     BUFx16f in the tree                      +16.2  +4.6   294.8    170.0     57.8      1,397   -
   L8     BUFx24 root                              +16.6  +4.5   286.8    165.5     57.8      1,566   -
   L9     BUFx16f root                             +20.5  +4.5   284.3    160.7     40.0      -       8.099
   L10    L9, LVT BUFx12 on the port net           +25.9  +4.2   290.3    168.8     40.1      1,592   8.108
   L11    L10, tree built without the data paths   +7.7   +4.2   329.7    192.4     48.7      1,740   -
   L12    L10, clones over 60 um only              +26.6  +4.6   312.5    184.1     50.9      1,374   -
   L13    L10, tree leaves aimed at 50 ps          +14.1  +5.1   286.6    167.7     46.9      1,617   7.887
   L14    L10, tree leaves aimed at 56 ps          +22.9  +5.5   309.1    180.1     49.2      1,377   -
   L15    L13, RVT BUFx12 on the port net          +7.1   +4.1   294.9    170.2     47.4      -       -
   L16    L13, RVT BUFx4 on the port net           +17.2  +4.5   311.2    176.1     47.3      -       -
   L17    L13, clones over 60 um only              +20.4  +4.7   288.2    168.0     64.1      -       7.655
   L18    L17 without the port net cell            +12.9  +4.9   280.4    159.4     65.4      -       -
   L19    L13, clones over 50 um                   +14.6  +5.8   292.4    171.1     45.0      -       -
   L20    L13, tree buffers swapped to RVT         +30.6  +5.7   338.5    185.5     80.6      -       -
   L21    L20 without the port net cell            +10.3  +5.0   332.7    177.3     82.2      -       -
   L22    L13, RVT BUFx16f on the port net         +5.0   +4.2   290.2    168.4     47.1      1,553   7.886
   L23    L22, leaf gates sized over 75 ps only    +26.4  +5.1   291.5    168.8     50.1      1,484   7.860

Rows marked * are read on the global routes, before detailed routing.
L1 and L2 used release 1.3's floorplan repair and clones of at least
two flops; from L2 on the floorplan removes synthesis's buffers
(starting utilization 53.40%) and every repair takes LVT first.

4 Causes and decisions
======================

* Delay cells. In L1 the setup repairs took 607 delay cells as buffers,
  and from L2 they are barred from setup repair. In L2 the routed
  repair padded every end near its 4 ps margin and put in 1,130 delay
  cells after detailed routing, where one end missed; from L3 it pads
  only the ends that miss, as the repairs before routing do, and the
  layouts hold 1,186 to 1,740 delay cells.
* Skew. In L1 five gates with a single far flop still got release
  1.3's buffer on the global routes, 50 ps late; clones down to one flop
  (L2) took the spread to 56.5 ps. Cloning only over 60 um (L12, L17)
  left it at 51 to 64 ps.
* Mean arrival. With release 1.3's BUFx12 root the tree came 12.6 ps
  late at SS (L2, L3), because the builder pads early branches to the
  closer balance. Leaving the leaf gates in LVT (L4) gained 1.8 ps and a
  skew bound of 60 ps (L5) changed nothing, since the builder keeps
  53 ps back and balances as closely as it can. A BUFx16f root (L9)
  came 7.8 ps early at SS and 4.0 ps early at FF; a delay cell on the
  port net sets it. An LVT cell gives too little at SS for the window of
  L13, an RVT BUFx12 (L15) 0.5 ps too much at FF, and an RVT BUFx16f
  (L22) lands inside both windows. An RVT BUFx4 (L16) loaded with the
  SRAM taps came 20 ps late.
* Clock tree power. With clones over 40 um the tree holds 540 to 626
  buffers against release 1.3's 438, and draws 7.86 to 8.11 mW against
  the 7.7 mW target. Aiming the tree's leaves at 50 ps (L13) cut 86
  buffers and 0.22 mW; leaf gates sized only over 75 ps (L23) saved
  0.03 mW more. Clones over 60 um only (L17) met the power target at
  7.655 mW but missed the skew target at 64.1 ps. Building the tree
  without the data paths (L11) and swapping the tree buffers to RVT
  (L20, L21) made the tree later and, in L20, uneven.

L23's settings are release 1.4's flow (``flow/speed.mk``): every target
but the clock tree's power is met on it, and the clock tree misses by
0.16 mW after the three attempts above (leaf slew aim, gate sizing,
fewer clones). The final layout and its sign-off are run r25.
