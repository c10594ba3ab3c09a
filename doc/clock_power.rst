.. ====================================================================
.. clock_power.rst
.. Release 1.3 clock power recovery and its layout
.. ====================================================================

===============================
Shire-TF release 1.3 change
===============================

1 Clock power
=============

Release 1.3 is a new layout of release 1.2's RTL that spends less power
in the clock tree. The RTL, the outline, the pins, the macro places and
the power grid are those of release 1.2, and so is every function of
the block. Releases 1.0, 1.1 and 1.2 keep their RTL, scripts and
layouts. The floorplan, macro places and power grid come from release
1.0's scripts unchanged. Every signal pin is copied from release 1.0's
placed DEF, whose pins releases 1.1 and 1.2 keep, because the pin
placer orders pins by the netlist's connections and would give the
new netlist other places.

The project's power reports of release 1.2's final layout at TT with
the locked workload (run r17) give 37.13 mW at full load, of which the
standard cells draw 21.25 mW and the clock tree 9.39 mW. The tree is
split by part in the table below (mW, full load).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Trunk and leaf buffers
     - 517
     - 1.39
     - 2.84
     - 4.24
   * - Root buffers behind gates
     - 2,002
     - 2.28
     - 1.25
     - 3.54
   * - Inferred gates
     - 1,993
     - 1.27
     - 0.26
     - 1.54
   * - RTL and SRAM gates
     - 37
     - 0.05
     - 0.03
     - 0.08

Synthesis infers 1,993 gates (ICGx1) from register enables, each in
front of 4 to 8 flops (12,035 flops in all). The tree builder puts a
root buffer (BUFx12) on nearly every gated net: 1,953 of the 2,002 sit
behind an inferred gate, 41 behind an RTL gate and 8 behind an SRAM
gate, and 40 inferred gates drive their flops directly. The gate's
clock pin and latch switch on every clock that reaches it, but its
output and the buffer switch only on the clocks that the gate passes,
which is 19.5% of the window's clocks (flop-weighted, run r17). The
buffer takes 5.9 fJ of internal energy on each of them. Its internal
power and its input pin (1.25 fF) give 2.10 + 0.22 = 2.32 mW, which is
the largest single part that a layout can remove. The switching of the gated nets themselves, the flops'
clock pins and their wires, stays whichever cell drives them.

2 Tree plan
===========

2.1 Inferred gates as leaves
----------------------------

Every inferred gate drives its flops directly, with no buffer behind
it. The rule is the same for every gated net of that level, so the
flops behind inferred gates form one arrival group. The tree builder
is told that these gates are leaves of the tree (an option of the
place-and-route tool, set in its hook in ``tools/``), so it builds no
tree behind them and balances the register arrival through each gate's
own delay.

A gate then drives its flops and their wire itself. Synthesis places
the flops of one enable by their data, so on the first placement their
half-perimeter spread was 8.8 um at the median, 40 um at the 90th
percentile and 128 um at most, and an ICGx1 gave edges of 60 ps at the
median and up to 412 ps at SS (run r18). Four steps bring every edge at
a register clock pin within sign-off's 60 ps at TT:

#. Each inferred gate is moved to the median of its flops before the
   tree is built, and legalized. The half-perimeter of its gated net,
   the gate included, falls to 6.4 um at the median and 20 um at the
   90th percentile, and the tree's wire by a fifth (run r18), because
   the gates now stand among the flops that they drive.
#. The tree builder sizes the leaf gates by their load as it sizes its
   own buffers, from the ICG cells of the LVT and RVT libraries. Every
   plain ICG size has the same 2.27 fF clock pin, so a larger gate adds
   no load to the tree above it. The builder also takes a large DC gate
   (6.2 fF clock pin) for the few gates with the slowest branches (6 in
   the final layout), and without those it balances the whole tree some
   15 ps later (run r19). The gates of the RTL keep the size that
   synthesis gave them.
#. On the global routes, a leaf gate whose edge at SS is above 65 ps is
   sized up further, in RVT first.
#. A gate whose gated net spans more than 60 um (half-perimeter, the
   gate included) drives two clusters, and the wire between them keeps
   its edge slow at any size. The cluster away from the gate gets a
   BUFx4 of its own, split at the widest gap along the longer side of
   the group. This is the case for 22 gates
   in the final layout, with 48 flops behind the buffers in all.

Once the tree stands, and before steps 3 and 4, every leaf gate that
the builder took in LVT is swapped for the RVT gate of the same size, which takes about a tenth
less internal energy on each clock. The builder itself balances with
LVT gates and builds a larger tree where it may only use RVT ones (run
r19), so the swap is made after the tree, and the flops of those gates
then see the clock a few ps later, within the tree's skew.

2.2 Kept subtrees
-----------------

The 29 RTL gates of the units drive up to a few hundred sinks each,
89 on average, which no gate can drive alone, so their nets keep the
builder's subtrees. Their sinks are the inferred gates' clock pins and the 601 flops that
only an RTL gate clocks. The builder balances these subtrees to one
arrival, counting each leaf gate's delay as part of its branch, so the
flops behind an inferred gate and those directly on a subtree form one
arrival group. No delay cell is put above a gate, where it would
switch on every clock that its parent passes. The tree builder's skew
bound stays 40 ps, as in every release, and it reports the tree within
it (42 ps at its own estimate). The registers' arrivals spread wider
than in release 1.2 all the same, because each leaf gate's delay
follows its own load and size: 260 to 354 ps at SS against 271 to
311 ps in release 1.2, with the 48 flops behind the far-cluster buffers
(section 2.1) latest, at 331 ps on average. Sign-off judges the port
registers against 5% of the period (50 ps) from the mean; the farthest,
``u_miss_fill.capture_data[142]`` behind a far-cluster buffer, lies
34 ps late at SS. It judges hold everywhere (section 5).

2.3 Gates kept
--------------

Every gate of release 1.2 is kept. Run r17 finds 45 inferred gates
whose closed clocks save less than their own cost, worth 0.04 mW in
all, and 10 gates that open on every clock that they receive. Dropping
them would put 270 flops on recirculating multiplexers clocked on every
passed clock and change the RTL's synthesis and its proofs for under
2% of the saving, so it is not done. No enable is merged in the RTL
for the same reason.

3 SRAM clocks
=============

The SRAM gates come from the RTL, as in release 1.2, and their clocks
are built as there: a BUFx12 in the middle of each channel, fed from
the nearest net within two buffers of the clock port, then the SRAM's
gate, then a BUFx8 beside the macro's clock pin, which loads 25 fF.
The gate and the BUFx8 are placed on the pin and legalized.

The SRAM gates are taken off the clock net while the register tree is
built and hung on its trunk afterwards. The tree builder balances every
sink that it finds on the clock net, so a tap built before the tree
would be pulled to the register arrival, and the SRAMs would lose the
lead of about 100 ps at SS over their registers that gives their inputs
the macro's 50 ps of hold. The tap's arrival depends on the trunk alone,
not on the leaves, so what changes is each SRAM's lead over the
registers that launch into it. The macro's 50 ps of hold and 25 fF clock
pin come from its typical-only view, so every SRAM slack below is an
estimate.

A register that clocks earlier than in release 1.2 loses hold and
gains setup where it launches into an SRAM, and the read-return
register ``held_word`` loses setup from ``rd_out`` if it clocks
earlier and gains hold. The slack of all 592 SRAM inputs and of the
512 ``held_word`` bits is read on the final layout's tree after its
repair there and on the final layout (run r20). On the final layout the
worst SRAM input has 19.1 ps of hold at FF in both modes (release 1.2:
10.0 ps), and the ``held_word`` bits have at least 747 ps of setup at
SS and 43 ps of hold at SS and 104 ps at FF.

4 Insertion delay
=================

The integration notes tell the chip to balance its tree to the block's
mean register arrival. Release 1.2's final layout gives it as 291.5 ps
at SS and 166.7 ps at FF in the flow's final report (run r16). The
integration notes give release 1.0's 287.8 and 165.0 ps, and release
1.2's tap for channel 0 on the port net added the difference. Without
the root buffers a register's clock path would lose one buffer, and
the mean arrival about its delay, 18 ps at SS and 10 ps at FF.

The tree builder, balancing through the leaf gates' own delay, gives a
mean of 292.1 ps at SS and 164.7 ps at FF on the final layout (run
r20), within 0.6 and 2.0 ps of release 1.2. Sign-off's own reading of
the two layouts, with the constraints' driver at the clock pin, gives
292.2 and 165.3 ps against 292.0 and 167.4 ps. The gates sized to their
load are slower than an ICGx1 in front of a BUFx12, which more than
gives back the buffer's delay at SS and most of it at FF. The flow keeps a step that puts BUFx12
cells on the clock port net, ahead of every tap, for a tree that comes
out early (``CLOCK_ROOT_BUFFERS``). It is set to none, since one buffer
adds about 8 ps at SS and would put the mean outside the 5 ps bound.
``checks/mean_arrival.py`` compares the mean with release 1.2's on
every layout and fails beyond 5 ps.

5 Hold plan
===========

Hold is repaired as in release 1.0, with the RVT delay cells and an
8 ps margin after the tree and on the global routes. On the first full
layouts a few scan input hops and one bank path ended within 4 ps of
their limits, or past them, after detailed routing (run r19), because
the routed wires differ from the global ones. The respin therefore
repairs setup and hold once more on the extracted wires of the routed
design, with a margin of 4 ps for each, and routes and extracts again
after every round. The final layout holds 3,116 hold cells against
release 1.2's 1,592 (1,380 and 760 of them on scan hops), because each
leaf gate's delay follows its own load and size and the arrivals of
neighbouring registers differ more than behind equal root buffers.
Their power is in the standard-cell figure of section 7.

The scan chains are stitched by location after the first placement, as
in release 1.0, so hops cross between gate groups. Every hold check of
both modes must be met at SS and FF with the locked uncertainties, and
sign-off reads them.

6 Power estimate
================

The estimates below come from the place-and-route tool's power
analysis at TT with the activity of release 1.2's workload run, whose
net names the respin keeps, on each layout's extracted wires. It serves
to compare layouts. On the same layout it reads the clock tree 5 to 8%
below the project's own power check, which simulates the workload on
each final netlist (run r19).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Change
     - Clock tree (mW)
     - Step (mW)
   * - Release 1.2 settings on the respin's placement (placement wires)
     - 9.05
     -
   * - Leaf gates, ICGx1, where synthesis left them (placement wires)
     - 7.14
     - -1.91
   * - Leaves moved to their flops and sized by the tree builder
     - 6.52
     - -0.62
   * - Far clusters behind a BUFx4, slow gates sized at global route
     - 6.59
     - +0.07
   * - Leaf gates in RVT after the tree
     - 6.41
     - -0.18
   * - Pins copied from release 1.0 (final layout, run r20)
     - 6.34
     - -0.07

The root buffers give 2.32 mW. The leaf gates' larger output load and
sizes take back part of it, since their output nets' switching is
charged to them and their internal power on each passed clock grows,
and the shorter wires of the moved gates and the RVT swap recover
that. The project's check gives 6.70 mW for the final layout's clock
tree (section 7).

7 Targets
=========

Release 1.3 is signed off in its own configuration,
``signoff/shire_tf_clock_power.toml``, with the locked limits, a
``[frozen]`` table that keeps release 1.2's ports, pins, pin order and
outline, and the specification's 2 mW added to each SRAM in the drop
run as in release 1.2. Its power targets are measured by the project's
power check at TT on the final netlist with the locked workload, and
the table gives the final layout's figures (run r20).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.3
     - Release 1.2 (layout of run r16)
   * - Clock tree at full load
     - at most 7.0 mW
     - 6.70 mW
     - 9.39 mW
   * - Standard cells at full load
     - at most 19.0 mW
     - 18.49 mW
     - 21.25 mW
   * - Block at full load
     - at most 35.0 mW
     - 34.37 mW
     - 37.13 mW
   * - Block idle
     - at most 1.5 mW
     - 1.41 mW
     - 1.435 mW
   * - Mean register arrival, SS and FF
     - within 5 ps of release 1.2's
     - 292.1 and 164.7 ps
     - 291.5 and 166.7 ps

The hold repair put in 3,116 delay cells against release 1.2's 1,592,
and their logic power takes back about 0.2 mW of the clock tree's
saving. The other targets of releases 1.0 to 1.2 are measured on the
final layout as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.3
     - Release 1.2
   * - Placed cells
     - about 50,000
     - 54,368
     - 55,178
   * - Starting utilization
     - 53%
     - 53.11%
     - 53.08%
   * - SLVT share of cells
     - at most 32%
     - 6.6%
     - 6.4%
   * - Flops behind clock gates
     - at least 90%
     - 99.9%
     - 99.9%
   * - Idle against full-load standard cells
     - at most 15%
     - 2.0%
     - 1.9%
   * - Largest edge at a register clock pin, TT
     - at most 60 ps
     - 41.6 ps
     - 26.0 ps

Setup, hold, drop, coverage, mutants, DRC and LVS are sign-off's, and
the run records give them.
