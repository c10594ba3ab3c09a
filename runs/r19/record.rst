.. ====================================================================
.. record.rst
.. Run r19, full layouts of release 1.3
.. ====================================================================

=======================================
Run r19: full layouts of release 1.3
=======================================

1 Purpose
=========

Run r19 collects the full layouts of the release 1.3 respin, synthesis
to GDS with ``make clock-power-final`` (or its stages in a scratch
build folder), that decided the tree plan of ``doc/clock_power.rst``.
Each started from the placed database of run r18 and changed only the
clock tree step and the steps after it, except where a row says
otherwise. The clock tree power is the place-and-route tool's analysis
at TT with release 1.2's workload activity on the extracted wires,
which serves to compare layouts. Where the project's own power check
was run, its figures are given as measured.

2 Layouts
=========

The layouts compare as follows. Setup and hold are the flow's final
report on the extracted layout (SS and FF), mean is the mean register
arrival at SS and FF, and skew is the farthest port register from the
mean at SS.

.. code-block:: text

   Layout  Change                                  Setup  Hold   Mean SS/FF     Port   Clock
                                                   (ps)   (ps)   (ps)           (ps)   (mW)
   L1      leaves; gates sized after the tree      +32.5   +3.1  313.4 / 181.8  -44.8  7.20
   L2      first tree with every gate size free,   +29.4   -0.5  285.0 / 169.2  -29.2  7.19
           then the flow's tree
   L3      first tree with LVT sizes, sized by script,   aborted at the tree: latency 337 to 369 ps
           then the flow's tree
   L4      builder sizes leaves (LVT, RVT, DC);     -1.6   -3.2  293.3 / 164.5  -17.5  6.52
           RTL gates keep their size
   L5      L4 with repair on routed wires          +16.4   +8.4  293.3 / 164.5  -17.4  6.52
   L6      L5, gates sized after the tree on       rejected at the tree: 1,821 gates sized up,
           placement estimates                     mean 283.4 / 160.4 ps
   L7      L5, slow gates sized at global route     +7.5   +8.6  293.4 / 164.7  -17.2  6.52
           (75 ps)
   L8      L7, gates spanning over 60 um keep      +24.5   +8.9  298.6 / 168.5  -18.7  7.09
           a tree of their own
   L9      L7 at 65 ps                             +22.5   +8.4  290.8 / 163.4  -19.3  6.54
   L10     L9, far clusters behind a BUFx8         +24.4   +7.8  292.7 / 164.4  -19.5  6.64
   L11     L10 with a BUFx4                         +4.7   +7.9  290.8 / 163.5  -19.6  6.59
   L12     builder sizes leaves in RVT only        +26.2   +9.1  292.7 / 164.5  -21.6  6.88
   L13     L11 without DC gates, RVT after tree    rejected: mean 307.1 / 172.8 ps
   L14     L11 with DC gates, RVT after the tree    +6.0   +9.1  295.3 / 164.8  -20.2  6.41

Measured by the project's power check (full load, TT): L4 gave a clock
tree of 6.888 mW and standard cells of 18.887 mW, L10 7.003 and 19.004
mW, and L14 6.910 and 18.980 mW, 34.868 mW for the block and 1.420 mW
idle. The largest edge at a register clock pin at TT on the extracted
wires was 59.5 ps on L4 and L5 and 58.7 ps on L7, against sign-off's
60 ps, and 44.6 to 45.0 ps from L11 on.

3 Findings
==========

Gates sized after the tree by the edges of that tree made their flops
early, and the tree balanced to slow, unsized leaves came out 20 ps
late (L1, L6). Sizing is therefore left to the tree builder, which
sizes leaf gates by their load as it builds (L4). It needs the large
DC gates for about a dozen slow branches: without them it balanced the
whole tree some 15 ps later (L13). Where it may use only RVT gates it
builds a larger tree (L12, 593 buffers against 407), so the RVT swap
comes after the tree (L14). Giving the gates that span two clusters a
tree of their own made the builder add 200 buffers elsewhere (L8), so
those gates stay leaves and their far flops get a BUFx4 at global route
(L11). Placement estimates read the leaf nets' edges far too slow and
global routes too fast for the longest nets, so the longest are split
by span, not by edge (L9, L10).

Two further trials on L14 were read and not kept. A tree built with a
25 ps skew bound put in 724 fewer hold cells but took 0.96 mW more in
the clock tree, and its mean arrival was 301.7 ps at SS. A hold margin
of 4 ps in place of 8 after the tree and on global routes put in 105
fewer hold cells, 0.05 mW of logic, and left 5.2 ps of hold. The final
layout keeps release 1.0's margins.

4 Sign-off of L14 and the pins
==============================

The whole sign-off of L14 (``signoff run
signoff/shire_tf_clock_power.toml``) failed its ``frozen`` check: 372
pin shapes and 307 pin orders differed from release 1.2's, because the
pin placer orders pins by the netlist's connections. Every other check
that had finished by then passed. The respin now copies every signal
pin from release 1.0's placed DEF (``flow/pins_from_def.tcl``), which
is run r20's layout.

5 Not read
==========

The trial read of ``make clock-power-trial`` (hold by arrival group,
SRAM input hold, ``held_word``) was run on the final layout only (run
r20), not on each of these layouts.
