.. ====================================================================
.. eco.rst
.. Release 1.1 border mode and its layout change
.. ====================================================================

=============================
Shire-TF release 1.1 change
=============================

1 Border mode
=============

Ray marching in CT and MR volumes steps past the exit face of the
volume, where clamp to edge repeats the last slice along the ray.
Release 1.1 adds a border mode in which such samples read zero (air).

The edge mode is set by configuration packets. Clamp to edge is the
mode of release 1.0 and the mode after reset. A sample is outside the
volume when, on any axis, its coordinate lies beyond the last voxel
centre, that is when the integer part ``i`` exceeds ``dim_minus_one``,
or equals it with a fraction ``F`` other than zero. Coordinates are
unsigned, so no sample lies before the first centre.

.. list-table::
   :header-rows: 1

   * - Mode
     - Sample inside the volume
     - Sample outside the volume
   * - clamp to edge (0)
     - value of the filter arithmetic
     - value of the filter arithmetic, clamped footprint
   * - border (1)
     - value of the filter arithmetic
     - 0

In border mode an outside sample is handled as in clamp mode in every
other respect. It is looked up with its clamped footprint, can miss and
is fetched, takes a voxel buffer entry and goes through the engines and
the tree. Miss and fill traffic, result order and latency are therefore
those of release 1.0 for every request stream, and only the value of
an outside sample changes.

The mode follows the configuration ordering of the interface
specification (section 2.2). It is loaded with the volume dimensions as
the packet enters the lookup register, so samples accepted after the
packet use the new mode, including a sample in the clock right behind
it, and samples accepted before it keep the old one.

2 Configuration bit
===================

``req_z[18]`` of a configuration packet selects the mode, 0 for clamp
to edge and 1 for border. ``req_z[19]`` and ``req_tag`` stay ignored.

The bit is taken from the volume fields because it describes the
volume, beside the base address bits in ``req_z[17:12]``, and because a
configuration packet's tag then keeps no meaning, as software treats
tags as sample identifiers. The capture register and the four queue
entries of release 1.0 already hold all 69 bits of every request,
including ``req_z[19:18]``, so the bit reaches the lookup with its
packet without new storage. The same holds for ``req_tag``, which was
the other choice.

3 Logic
=======

3.1 Mode register and outside test
----------------------------------

One register, ``border_mode``, is added to the lookup unit beside the
clamp dimensions. It is cleared by the lookup unit's reset copy and
loaded from ``req_z[18]`` of the head of the request queue when a
configuration packet is taken into the lookup register, on the same
gated clock and enable as the dimensions.

Each axis compares the head's 20-bit coordinate with the last centre:

.. code-block:: text

   beyond(axis) = u[19:0] > {dim_minus_one, 8'h00}
   outside      = border_mode & (beyond(x) | beyond(y) | beyond(z))

The comparison reads the dimensions and the mode that the sample is
clamped with, because both are loaded by the packet ahead of it in the
queue, and a sample is taken into the lookup at least one clock after
that packet.

3.2 Marker in the z tree weight
-------------------------------

The outside flag rides with the sample as a tree weight that release
1.0 never produces. ``g1`` lies between 683 and 3405 for every
fraction (specification, section 2.2), so ``g1z = 0`` is free to mark
an outside sample.

* Two registers, ``outside_s1`` and ``outside_s2``, follow the z weight
  generator's first two stages, loaded with the same enables as its
  stage registers (the lookup load and the leave).
* The z generator's third stage loads ``g1 = 0`` when ``outside_s2`` is
  set. The marker then travels unchanged through the side table, the
  select network's metadata, engine 0's metadata stages and the tree's
  weight stages, exactly as the weight does in release 1.0.
* The tree's z level loads its base ``Y(0)`` as 0 when the z weight
  in the stage before it is 0. With ``g1z = 0`` the weighted sum
  ``wsum(a, b, 0) = (a * 4096 + 2048) >> 12`` returns its base exactly,
  so ``R = 0``, and the result stage returns
  ``min((0 + 2) >> 2, 65535) = 0`` with the sample's tag. The base
  register is loaded from a register, with about 800 ps of slack at
  SS, where the weighted sum's own output has under 50 ps.

``g1z`` is read only by the z-level weighted sum of the tree, so the
marker changes nothing else, and an inside sample keeps its release 1.0
value bit for bit. Three registers are added in all.

4 Layout change
===============

Release 1.0's RTL, testbench, reference model, constraints and flow
scripts stay as they are. The change is applied as patches to copies
under the build folder, and to the layout as an engineering change
order (ECO) on release 1.0's final routed database.

* The patched RTL is synthesised as release 1.0's was. Its netlist is
  the reference of the equivalence checks.
* The ECO script adds the new logic to the routed database as cells
  found and connected by query. The head record's fields have no named
  nets in the routed netlist, so the script rebuilds the selected
  entry's integer coordinates, ``req_z[18]`` among them, from the
  capture and queue registers, with release 1.0's bypass select (the
  capture register while the queue is empty, else the head entry). The
  fractions are taken from the D pins of the three weight generators'
  first-stage fraction registers, which load the head's fractions
  unchanged.
* The added gates are written as a small module of their own,
  synthesised alone and connected to those nets. Every net is taken at
  a register pin by name, and the polarity of each is that of the pin
  (the flops have an inverted output only).
* New cells are placed in free space near their loads and legalised
  with every release 1.0 cell locked, so no start cell moves. Fill is
  removed before and added again after.
* The three new flops take the gated clock nets of their stages and are
  stitched into the nearest scan chain link. Each adds one inversion
  to its chain, which changes the chain's polarity in the scan chain
  table.
* The changed nets are routed incrementally, then extracted, merged to
  GDS and written as the final netlist, as in release 1.0.
* The patched layout is timed at SS and FF in both modes before it is
  released. A miss on a new path is mended on the new cells alone.
* The change has a sign-off configuration of its own, with the locked
  limits of release 1.0, the patched RTL and its netlist for the
  equivalence checks, and a frozen table that keeps release 1.0's
  ports, pins, pin order, outline and placement.

The added logic is 3 flops and about 210 gates (the head record's
integer fields, three 20-bit comparisons and the two marker gates),
under 0.5% of the placed cells.

5 Tests
=======

The patched testbench adds border-mode cases to its runs: each axis at
the last centre exactly and one fraction step past it, a far coordinate
(integer part 4095), the largest volume (``dim_minus_one`` 4095) and
the smallest (``dim_minus_one`` 0, the reset volume), a result stall
while outside samples are in the tree, a mode packet queued behind a
sample that waits on a miss, mode
changes in mid-traffic with a sample in the clock right behind each
packet, misses caused by outside samples, and reset back to clamp to
edge. The patched reference model gives every expected value.
