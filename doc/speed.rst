.. ====================================================================
.. speed.rst
.. Release 1.4 speed grade at 1.1 GHz and its layout
.. ====================================================================

===============================
Shire-TF release 1.4 change
===============================

1 Speed grade
=============

Release 1.4 is the texture unit of the GPU's faster bin, whose shader
clusters run at 1.1 GHz. It closes at a 909 ps period at SS (0.63 V,
100 C) and drops into the cluster in place of release 1.3: its ports,
pins, pin order, outline, macro places, power grid and clock structure
are release 1.3's, and so is its mean register arrival. Its RTL is
release 1.2's, as for release 1.3, since no path class needs an RTL
change (section 2), so function, engine count, throughput and latency
in clocks are release 1.2's. Releases 1.0 to 1.3 keep their RTL,
scripts and layouts.

The constraints of release 1.4 (``constraints/func_speed.sdc``) differ
from release 1.3's in the clock period alone. The figures below stay in
picoseconds, because the wires across the cluster do not get shorter
in the faster bin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Constraint
     - Release 1.4
     - Release 1.3
   * - Functional clock period
     - 909 ps
     - 1000 ps
   * - Setup and hold uncertainty
     - 30 and 8 ps
     - 30 and 8 ps
   * - Shader-cluster port budget, from the mean register arrival
     - 400 ps
     - 400 ps
   * - L1 crossbar port budget, from the mean register arrival
     - 550 ps
     - 550 ps
   * - Left inside the block at the crossbar ports
     - 329 ps
     - 420 ps
   * - Port registers from the mean arrival (sign-off, 5% of the period)
     - 45.45 ps
     - 50 ps
   * - Scan shift clock
     - 100 MHz
     - 100 MHz

2 What limits the clock
=======================

Release 1.3 meets 1.0 GHz with +32.5 ps at SS. Its final layout timed
by sign-off at 909 ps (run r22) misses setup at 372 of 27,921 endpoints
by up to 58.5 ps and 9.44 ns in all, in the functional mode at SS
only. Every path with less than 91 ps of slack at 1.0 GHz fails at
909 ps, so the classes below are those whose worst paths the repair
left between +32.5 and +89.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16

   * - Class (run r22)
     - Failing ends
     - Worst (ps)
     - Total (ps)
   * - Lerp stages, engines and tree
     - 184
     - -58.5
     - -5,033
   * - Bank sequencing
     - 104
     - -48.8
     - -2,465
   * - Weight generator (``fraction_s1`` to ``s_s2``)
     - 39
     - -44.0
     - -859
   * - Tag lookup and victim choice
     - 16
     - -49.2
     - -595
   * - Miss address
     - 9
     - -49.4
     - -331
   * - Port paths (``fill_valid`` to fill capture gate enables)
     - 9
     - -40.5
     - -143
   * - Stall and gate enables
     - 11
     - -1.7
     - -12

Request, select, issue and result logic, the SRAM paths, the scan hops
and the other port paths meet 909 ps on that layout, and hold is met
in both modes. The failing paths are 52.9% LVT, 12.1% RVT and 35.0%
SLVT by cell count.

The same measure on the second step (run r23), release 1.3's flow with
synthesis given the 909 ps clock, decides the plan. At placement no
endpoint misses at SS: the tree lerps keep +21.9 ps, the miss address
+24.3 ps, the weight generator's own path +27.5 ps and the engine lerps
+28.2 ps. No class therefore misses by more than the flow recovers, and
release 1.4 has no RTL patch (section 3.4). What release 1.3's flow
does not meet at 909 ps lies elsewhere:

* the starting utilization is 53.51%, over release 1.0's band of 52.5
  to 53.5%;
* the latest registers, behind the far-cluster buffers of release 1.3,
  come 50 to 87 ps after the median on the global routes, so the
  register skew stays near release 1.3's 96.4 ps;
* the hold repair puts in 2,738 delay cells by global routing, more
  than release 1.3's 2,252 there, and release 1.3 added 864 more after
  detailed routing.

3 Fixes
=======

3.1 Synthesis and repair at 909 ps
----------------------------------

Synthesis is given the 909 ps constraints and keeps release 1.3's area
settings (effort, goal, clock gating and register policy), and builds
106.6 um2 more cells than at 1.0 ns (13,503.1 against 13,396.5 um2).
The floorplan stage's own setup repair runs before any wire or clock
tree exists, and at 909 ps it buffered 175 nets where it buffered 90 at
1.0 ns. That repair is replaced by removing synthesis's buffers at the
floorplan (the flow's ``REMOVE_ABC_BUFFERS``), and placement buffers
with the wires that it sees. The starting utilization is then 53.40%
(section 6). The band is thus met on the floorplan that this flow
makes; read with release 1.3's floorplan step the same netlist starts
at 53.51% (review row V7).

The repair margins stay as derived for release 1.0 and 1.3, because
each is a share of what the extraction and the corners add, not of the
period: 10 ps of setup and 8 ps of hold on estimated wires, and 4 ps of
each on the routed, extracted design. The tree builder's skew bound
stays 40 ps. By its own report it keeps 53 ps of that back for what
legalizing and routing add (56 ps at 1.0 ns), so it balances as
closely as it can at both periods; the figure is the builder's, not a
derivation, and the skew that counts is sign-off's on the final
layout: 54.1 ps at SS (run r25).

3.2 Threshold voltage order
---------------------------

An SLVT cell leaks about ten times an LVT cell of the same size (a
BUFx2 13.6 against 1.34 nW at TT), so at 909 ps the idle target, not
the 32% limit, bounds SLVT. Release 1.3 idles at 1.407 mW with
0.064 mW of logic leakage from its 3,588 SLVT cells, and the idle
clock's switching grows by a tenth at 1.1 GHz, so the target leaves
room for some thousands of SLVT cells, not for the 17,000 that the 32%
limit would allow (review row V9 finds the first estimate of 9,000
high). Release 1.4's final layout idles at 1.411 mW with 955 SLVT
cells (run r25).

Every timing repair of release 1.4 (``flow/lvt_first.tcl`` and the
routed repair in ``tools/``) runs in three parts:

#. setup, with the SLVT cells and the delay cells barred;
#. setup again with the SLVT cells free, only if setup still misses its
   margin;
#. hold, with the delay cells and without SLVT.

In release 1.3 one call repaired setup and hold together, and its setup
part took delay cells as buffers: 607 of the 2,332 delay cells on the
global routes of the first release 1.4 trial (run r24). On the release
1.4 layouts the second part was never needed at placement, after the
tree or on the global routes; the placement repair turned 3,594 of
synthesis's SLVT cells to LVT, and the final layout holds 1.7% SLVT
(955 cells).

3.3 Tree balance
----------------

The leaf-gate tree of release 1.3 stays: every inferred gate drives its
flops directly, is moved to their median, sized by the tree builder and
swapped to RVT once the tree stands. What changes is below.

A gate whose flops are spread far apart is cloned before the tree
instead of getting a buffer behind it after the tree
(``flow/gate_split.tcl``). Release 1.3's buffer made its far flops the
latest of the block. The clone has the same clock, enable and test
enable, so both copies latch the same enable on the same edge, and
both are leaves that the tree builder balances. The bound comes from
the arrivals of run r23 on the global routes by the gate's spread
(half-perimeter of its flops):

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 22

   * - Spread
     - Gates
     - Latest, after the median
     - Mean, after the median
   * - Up to 40 um
     - 1,917
     - 25.3 ps
     - 0 to 3.5 ps
   * - 40 to 60 um
     - 44
     - 33.5 ps
     - 7.8 to 12.0 ps
   * - Over 60 um
     - 32
     - 87.5 ps
     - 52.4 to 56.8 ps

A gate is therefore cut at the widest gap along the longer side of its
flops until no part spans more than 40 um, down to single flops: 75
gates gain 80 clones. A single far flop left behind the gate had a
buffer of its own in the first trial and came 50 ps late (run r24).

The clones and the closer balance cost tree buffers, which switch on
every clock that their gate passes: with the builder's default slew aim
of 37.5 ps at its leaves the tree held 626 buffers against release
1.3's 438 (buffers in the final DEF), and the clock tree drew 8.11 mW
at 1.1 GHz (run r24). The tree's leaves drive the leaf gates' clock pins, not registers, so they
aim at 50 ps instead, within sign-off's 60 ps at TT; the tree then
holds 540 buffers. The leaf gates are sized up on the global routes
only where their edge at SS is over 75 ps, which sizes 71 gates where
release 1.3's 65 ps sized 729. The ratio of TT to SS edges is not
derived; sign-off reads the slowest register clock pin edge of the
final layout at 49.3 ps at TT, against its limit of 60 ps (run r25).

The tree is about 12 ps later at SS than release 1.3's with the same
root, because the builder pads the early branches to the closer
balance (31.9 against 42.1 ps by its own estimate). The root cell is a
BUFx16f in place of a BUFx12, which drives the trunk faster, and one
delay cell on the port net, the step that release 1.3 built for this
purpose, sets the mean register arrival back to release 1.3's (section
4). No register is given deliberate skew.

3.4 RTL
-------

No class misses at placement (run r23) or on the routed layouts (run
r24), so there is no release 1.4 RTL patch, and the latency of an
aligned resident sample stays 24 clocks, one clock below the limit of
25 and two below the specification's 26. The weight generator's path
from ``fraction_s1`` to ``s_s2`` (review case U3) is the one class whose
remedy would have been an RTL split: the final layout meets it with
+38.3 ps at SS, among its ten worst paths (run r25). Without a patch release 1.4 shares release 1.2's RTL and
function checks, run at the 909 ps clock by its own configuration.

3.5 Scan chains by arrival
--------------------------

Release 1.0 stitches sixteen chains by location after the first
placement, in sixteen areas of equal flop count, and every later
release keeps that rule. Once the tree stands, release 1.4 puts each
chain's flops in order of their clock arrival at SS
(``flow/scan_restitch.tcl``): bins of 10 ps, latest first, and within a
bin by gate and location as release 1.0 does. Each chain keeps its
flops, its area and its length. A hop between bins then runs from a
later to an earlier clock, and one within a bin sees at most 10 ps. On
the first trial 263 hops went to a flop clocked over 10 ps later before
and none after, for 6.1 mm more scan wire (35.4 against 29.3 mm, about
1.3% of the signal wire).

4 Insertion delay
=================

The integration notes tell the chip to balance its tree to the block's
mean register arrival, which for release 1.3 is 292.1 ps at SS and
164.7 ps at FF in the flow's final report (run r20). Release 1.4 must
come within 5 ps of both, so within 287.1 to 297.1 ps at SS and 159.7
to 169.7 ps at FF. A cell's delay grows more from FF to SS in RVT than
in LVT, which sets how much of the delay step lands at each corner.
The trials of run r24 give the mean arrival by the root of the tree:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 16

   * - Tree (run r24)
     - SS mean
     - FF mean
     - SS spread
   * - BUFx12 root, as release 1.3
     - 304.7 ps
     - 170.7 ps
     - 56.5 ps
   * - BUFx12 root, BUFx16f in the tree
     - 294.8 ps
     - 170.0 ps
     - 57.8 ps
   * - BUFx24 root
     - 286.8 ps
     - 165.5 ps
     - 57.8 ps
   * - BUFx16f root
     - 284.3 ps
     - 160.7 ps
     - 40.0 ps
   * - BUFx16f root, LVT BUFx12 on the port net
     - 290.3 ps
     - 168.8 ps
     - 40.1 ps
   * - the same, leaves aimed at 50 ps
     - 286.6 ps
     - 167.7 ps
     - 46.9 ps
   * - the same, RVT BUFx12 on the port net
     - 294.9 ps
     - 170.2 ps
     - 47.4 ps
   * - the same, RVT BUFx16f on the port net
     - 290.2 ps
     - 168.4 ps
     - 47.1 ps
   * - the same, leaf gates sized over 75 ps
     - 291.5 ps
     - 168.8 ps
     - 50.1 ps

The last row is release 1.4's tree. The SRAM taps hang on the trunk as
in release 1.3, so the SRAMs keep their lead over their registers.

5 Hold plan
===========

Hold is repaired with the RVT delay cells, with an 8 ps margin after
the tree and on the global routes and a 4 ps margin on the routed,
extracted design, in both modes at SS and FF. Three changes bring the
delay cells from release 1.3's 3,116 to under 2,000:

#. the setup repairs no longer take delay cells as buffers (section
   3.2);
#. the routed repair pads only the ends that miss their margin, as the
   repairs before routing always did. Release 1.3's routed repair
   padded every end near the margin and added 864 delay cells after
   detailed routing; release 1.4's added one on the first trial with
   this setting;
#. the scan chains run from later to earlier clocks (section 3.5).

The scan hops still take most delay cells, because a flop's fast
clock-to-output at FF and the short hop wire do not cover the scan
input's hold time, the 8 ps uncertainty, the margin and the derate on
the unshared clock path, whatever the order. Every hold check of both
modes must be met at SS and FF with the locked uncertainties, and
sign-off reads them.

6 Power and utilization
=======================

The starting utilization of the release 1.4 floorplan is 53.40% (own
check, release 1.0's band 52.5 to 53.5%), against 53.51% with the
floorplan's own repair and 53.11% for release 1.3. The cells added
later by placement, the tree, the clones and the repairs are not
limited by that band; the final utilization is reported.

At 1.1 GHz the switching power rises by a tenth at equal activity, so
release 1.3 scaled by 1.1 gives 7.37 mW in the clock tree, 20.33 mW in
the standard cells and 37.81 mW for the block at full load. The
project's power check of the trials at TT with the locked workload at
909 ps (run r24) gives the figures below in mW.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial (run r24)
     - Clock tree
     - Standard cells
     - Block
     - Idle
   * - BUFx12 root, clones over 40 um
     - 7.976
     - 21.431
     - 38.801
     - 1.467
   * - BUFx16f root with delay cell, clones over 40 um
     - 8.108
     - 21.533
     - 38.904
     - 1.464
   * - the same, leaves aimed at 50 ps
     - 7.887
     - 21.307
     - 38.677
     - 1.412
   * - the same, clones over 60 um only (skew 64 ps)
     - 7.655
     - 21.118
     - 38.489
     - 1.446
   * - release 1.4's tree
     - 7.860
     - 21.286
     - 38.657
     - 1.411

The power reports split release 1.4's tree as below, against release
1.3's scaled by 1.1 (mW at full load, TT). The inferred gates with
their 80 clones draw no more, but the trunk and leaf buffers draw
0.54 mW more, because the closer balance takes 508 of them against 403.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - Part
     - Cells
     - Release 1.4
     - Release 1.3 x 1.1
   * - Trunk and leaf buffers
     - 508
     - 4.743
     - 4.205
   * - Buffers behind RTL gates
     - 43
     - 0.596
     - 0.610
   * - Inferred gates and clones
     - 2,073
     - 2.404
     - 2.451
   * - RTL and SRAM gates
     - 37
     - 0.117
     - 0.104
   * - Clock tree
     - 2,661
     - 7.860
     - 7.369

Clones over 60 um only cut the tree to 7.66 mW but leave the register
skew at 64 ps, over its 60 ps target, and tree buffers in RVT slowed the tree
unevenly (skew 80 ps). The tree therefore misses its 7.7 mW target by
about 0.16 mW with every other target met, and that miss is listed
(section 7). The SLVT cut from 6.6% to 1.7% saves about 0.05 mW of
leakage at TT, and the 2.2 mW added to each SRAM in the drop run takes
the static drop to about 2.0%.

7 Sign-off and targets
======================

``signoff/shire_tf_speed.toml`` includes the locked limits, names
``eco/speed/design.json`` (release 1.2's RTL with the clock at
0.909 ns, so that sign-off's bench, coverage and mutants run at the
new period), and has goals on ``period_ns`` of at most 0.909 and on
``bench_latency_clocks`` of at most 25. Its ``[frozen]`` table keeps
release 1.3's ports, pins, pin order and outline, and its drop run adds
2.2 mW to each SRAM, since the specification's 2 mW for an SRAM reading
every clock is an energy of 2 pJ a read at 1.0 GHz. The project's SRAM
power check judges it with a bar of 2.2 mW.

The targets are those of the release 1.4 statement: setup at SS in the
functional mode and hold at SS and FF in both modes at 909 ps, the port
budgets as sign-off checks them, the mean register arrival within 5 ps
of release 1.3's, a register skew of at most 60 ps at SS, at most
2,000 delay cells, the starting utilization within 52.5 to 53.5%,
latency of at most 25 clocks, and at 1.1 GHz at most 7.7 mW in the
clock tree, 22.0 mW in the standard cells, 40.0 mW for the block at
full load and 1.6 mW idle. Every target of releases 1.0 to 1.3 holds
as well. The figures are in the README and the sign-off record. The
clock tree's miss stands in the pending list, ``tb/pending``, with its
figure; section 6 gives its cause.
