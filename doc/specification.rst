.. ====================================================================
.. specification.rst
.. Shire-TF block specification
.. ====================================================================

=========================
Shire-TF specification
=========================

1 Design
========

Shire-TF is the texture unit of one shader cluster. It takes sample
requests at three 12.8 fixed-point coordinates, filters the resident
volume with a tricubic B-spline and returns a UNORM16 value with the
request's 8-bit tag. The tricubic filter is computed as eight trilinear
lookups on a 4x4x4 voxel footprint. Each lookup is a 2x2x2 sub-fetch,
and a separable weighted tree combines the eight results.

Voxels are held in 16 resident 8x8x8 bricks in eight 256x64 SRAMs
(``fakeram_256x64`` of the ASAP7 platform). A brick that is not resident
is requested over the miss port and returned over the fill port.

The block is one hardened level, ``shire_tf``, implemented flat with its
eight SRAMs. There is one clock, ``tex_clk``, at 1.0 GHz in functional
mode and 100 MHz in scan shift. The sizing parameter is ``ENGINES``, the
number of trilinear engines, 2 or 4. A count of 3 is not supported,
because the x level of the tree pairs engine outputs. Four engines are
built: trial synthesis gave 38,988 cells at 2 engines (42,334 placed)
and 47,163 at 4 (52,044 placed), and 4 come nearest the planned 50,000
placed cells.

The requirements are those of the Shire-TF statement of work. The port
behaviour that verification needs is given in the interface
specification (``doc/interface.rst``). Sign-off limits are the
specification's, as kept in ``signoff/shire_tf.limits.toml``.

2 Filter arithmetic
===================

The reference model (``model/``) implements this section bit for bit.
All quantities are unsigned integers unless stated.

2.1 Footprint and clamping
--------------------------

A coordinate ``u`` is 20 bits, 12.8 fixed point, in voxel units with
voxel ``n`` centred at ``u = n``. Per axis, with ``i = u[19:8]`` and the
fraction ``F = u[7:0]``, the footprint is the four voxels

.. code-block:: text

   v0 = clamp(i - 1)   v1 = clamp(i)   v2 = clamp(i + 1)   v3 = clamp(i + 2)
   clamp(n) = min(max(n, 0), dim_minus_one)

Clamping is per voxel (clamp to edge). Pair 0 is ``(v1, v0)`` and pair 1
is ``(v2, v3)``, each written as (inner, outer). A pair either holds two
neighbouring voxels of opposite parity, or one voxel twice (the pair is
degenerate at a face of the volume).

Release 1.1 adds a border mode, set by configuration packets (interface
specification, section 2.2). In border mode a sample that lies beyond
the last voxel centre on any axis (``u > dim_minus_one * 256``, that is
``i > dim_minus_one``, or ``i = dim_minus_one`` with ``F`` other than
zero) returns 0. Its footprint is still clamped as above, so its lookup,
misses and fills are those of clamp mode. Every other sample, and every
sample in clamp mode, gets the value of sections 2.2 to 2.4. Release
1.0 has clamp to edge only. The change and its layout are described in
the Shire-TF release 1.1 change document.

2.2 Weights and offsets
-----------------------

The cubic B-spline weights are taken in integer form, scaled by
``6 * 2^24``. With ``A = 256 - F``:

.. code-block:: text

   W0 = A^3
   W3 = F^3
   S  = -2*F^3 + 768*F^2 + 196608*F + 16777216     (W2 + W3)
   D  = 100663296 - S                               (W0 + W1)

The tree weight and the two lerp offsets of an axis are

.. code-block:: text

   g1 = (S * 43691 + 2^29) >> 30                   12 bits, 683 ... 3405
   h0 = floor((512 * W0 + D) / (2 * D))           8 bits, 0 ... 51
   h1 = floor((512 * W3 + S) / (2 * S))           8 bits, 0 ... 51

``h1`` rises and ``h0`` falls with the fraction, in steps of one, and
``h0`` of ``F`` equals ``h1`` of ``256 - F``. The weight generator therefore
counts the fractions at which ``h1`` steps (51 of them) in place of
dividing, which gives the same values exactly.

``h0`` is the offset from the inner voxel of pair 0 toward its outer
voxel, ``w0 / (w0 + w1)`` rounded half up to 1/256. ``h1`` is the same
for pair 1, ``w3 / (w2 + w3)``. Both are at most 0.2, so an offset never
reaches 1.0 and never wraps (review finding R6). ``g1`` is ``w2 + w3``
in units of 1/4096; ``g0`` is implied as ``4096 - g1``.

2.3 Lerps and weighted sums
---------------------------

Voxels are UNORM16. Intermediate values are 18 bits, the voxel value
times 4. A lerp with 8-bit offset ``t`` and a weighted sum with 12-bit
weight ``g`` both round half up:

.. code-block:: text

   lerp(a, b, t) = (a * (256 - t) + b * t + 128) >> 8         a, b, result 18 bits
   wsum(a, b, g) = (a * (4096 - g) + b * g + 2048) >> 12      a, b, result 18 bits

A voxel enters the first lerp as ``v << 2``. Both forms equal
``a + floor(((b - a) * t + 128) / 256)`` (or the 4096 form) with signed
``b - a``, which is how the engines compute them.

2.4 Trilinear lookups and the tree
----------------------------------

Sub-fetch ``(ax, ay, az)``, each index 0 or 1, takes pair ``ax`` in x,
``ay`` in y and ``az`` in z. Its eight corners ``c[cx][cy][cz]`` are the
voxels (inner when the index is 0, outer when 1). With the offsets
``tx = h<ax>x``, ``ty = h<ay>y`` and ``tz = h<az>z``:

.. code-block:: text

   p[cy][cz] = lerp(c[0][cy][cz], c[1][cy][cz], tx)     4 lerps
   q[cz]     = lerp(p[0][cz], p[1][cz], ty)             2 lerps
   T(ax,ay,az) = lerp(q[0], q[1], tz)                   1 lerp

The tree combines the eight lookups in x, then y, then z:

.. code-block:: text

   X(ay,az) = wsum(T(0,ay,az), T(1,ay,az), g1x)
   Y(az)    = wsum(X(0,az), X(1,az), g1y)
   R        = wsum(Y(0), Y(1), g1z)
   result   = min((R + 2) >> 2, 65535)

3 Memory organisation
=====================

3.1 Bricks, banks and words
---------------------------

A voxel ``(x, y, z)`` lies in brick ``(x >> 3, y >> 3, z >> 3)`` at the
local position ``(lx, ly, lz)``, the low three bits. It is held in bank
``(px, py, pz) = (lx & 1, ly & 1, lz & 1)``; the bank number is
``pz * 4 + py * 2 + px``. Each SRAM word holds a same-parity 2x2 group
in x and y at one z:

.. code-block:: text

   word address = slot * 16 + (lz >> 1) * 4 + (ly >> 2) * 2 + (lx >> 2)
   lane         = ((ly >> 1) & 1) * 2 + ((lx >> 1) & 1)
   voxel bits   = word[16 * lane + 15 : 16 * lane]

Each resident brick takes 16 words of every bank, and the 16 slots fill
all 256 words.

3.2 Sub-fetches and bank words
------------------------------

Because the voxels of a non-degenerate pair have opposite parities, each
sub-fetch takes at most one voxel from each bank: bank ``(px, py, pz)``
serves the voxel of parity ``px`` of pair ``ax`` in x, of parity ``py``
of pair ``ay`` in y and of parity ``pz`` of pair ``az`` in z, when all
three exist. A degenerate pair has no voxel of the other parity, so a
bank can serve nothing for a sub-fetch; its slot mask bit is then 0, and
the select network takes both corners of that pair from the one bank
that holds the voxel.

Per bank and sample, the distinct words are the product of the distinct
x groups ``(brick, lx >> 2)``, y groups ``(brick, ly >> 2)`` and z words
``(brick, lz >> 1)``. A bank reads 2, 4, 4 or 8 words a sample when no
pair is degenerate (4.5 on average for random positions), and one word
when every pair is degenerate.

3.3 Bank schedule
-----------------

Every bank has its own sequencer, so banks do not wait for one another.
For each sample the sequencer takes its list of distinct words in the
order z word, then y group, then x group, each by pair index (pair 0
first). It handles one word each clock and moves to the next sample in
the following clock without a bubble.

The held word is the last word read by the bank, with a valid bit. If
the held word is valid and is in the sample's list, it is handled first
and without a read. Every other word is read once. Reset, a
configuration packet leaving the lookup and the start of every fill
clear the held word's valid bit (review finding R3).

A word read at the bank's address register is sampled by the SRAM one
edge later, and the read-return register (the held word) captures
``rd_out`` one edge after that. The next edge writes the voxels that the
word serves, by lane, into the sample's slots of the bank's voxel
buffer. This path from the address register to the voxel buffer is
never frozen by the stall: reads already issued always complete into the
slots that were reserved for them. The stall stops only new words from
being issued (review finding R1, second review case 1).

3.4 Voxel buffer
----------------

Each bank keeps a voxel buffer of 4 sample entries with 8 sub-fetch
slots of 16 bits each, and a written flag for each slot. The buffer
entry (the sample number, 0 to 3) is given to a sample as it leaves the
lookup, in order, and freed when the engines take its last sub-fetch
pair. With 4 entries the queue model of the reference model gives the
throughput of section 8.

3.5 Fill beats
--------------

A fill returns one brick as 32 beats of 256 bits. Beat ``k`` holds the
4x4 voxel tile ``x = 4a .. 4a+3``, ``y = 4b .. 4b+3`` of slice ``z``,
with ``z = k / 4``, ``b = (k / 2) % 2`` and ``a = k % 2``. The voxel at
``(4a + dx, 4b + dy)`` is in bits ``[16 * (4 * dy + dx) + 15 : ...]``.
One beat is exactly one word in each of the four banks of parity
``pz = z & 1``, at word address ``slot * 16 + (z >> 1) * 4 + b * 2 + a``.

4 Units and pipeline
====================

4.1 Units
---------

The units of the statement of work map onto modules as listed below.
Each module is one file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Request queue and brick tag lookup
     - ``tf_request``, ``tf_brick_tags``, ``tf_miss_fill``
     - request register and 4-entry queue, configuration registers,
       clamp, brick set, 16-entry tag lookup, pins, LRU victim,
       miss and fill sequencing
   * - Weight generator
     - ``tf_weights`` (one per axis)
     - ``g1``, ``h0`` and ``h1`` of section 2.2, in three stages that
       move with the request pipeline
   * - Sub-fetch issue
     - ``tf_issue``, ``tf_bank`` (x8)
     - per-bank word lists and slot masks, per-sample side table, bank
       sequencer, held word, voxel buffer
   * - Voxel select network
     - ``tf_select``
     - pair sequencing into the engines, 8:1 bank choice per corner
   * - Trilinear engines
     - ``tf_engine`` (x ``ENGINES``)
     - seven lerps in three levels of two stages
   * - Reduction tree
     - ``tf_tree``, ``tf_result``
     - x, y and z weighted sums, UNORM16 rounding, 4-entry result queue
   * - Support
     - ``tf_stall``, ``tf_sram``, ``tf_clock_gate``, ``shire_tf``
     - registered stall and its copies, SRAM wrapper, clock gate
       wrapper, top level

4.2 Latency
-----------

The latency of an aligned, resident sample without a stall is counted
from the edge of the request handshake (edge 0) to the edge at which
the result can be taken. The limit is 26 clocks. The pipeline below
gives 25 at 2 engines and 23 at 4, where the last pair enters the
engines at edge 9. A bank that holds the sample's second word handles
it first, which costs one more clock.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - request register (the queue is bypassed when empty)
   * - 1
     - lookup register: clamped footprint, brick set, weight stage 1
   * - 2
     - issue register: slot of each brick, weight stage 2
   * - 3
     - per-bank word lists, side table entry, weight stage 3
   * - 4
     - bank address register, first word
   * - 5
     - SRAM samples the address
   * - 6
     - read-return register (held word)
   * - 7
     - voxel buffer slots
   * - 8
     - engine register, first sub-fetch pair (corner select)
   * - 11
     - engine register, last pair (at 2 engines)
   * - 12 to 17
     - engine lerp levels, two stages each
   * - 18 to 23
     - tree levels x, y and z, two stages each
   * - 24
     - result register with UNORM16 rounding; ``res_valid`` rises
   * - 25
     - first edge at which the result handshake can complete

The engines take the pairs ``(ay, az) = (0,0), (1,0), (0,1), (1,1)``
with ``ax = 0`` on engine 0 and ``ax = 1`` on engine 1. At 4 engines,
engines 2 and 3 take the next pair in the same clock, so a sample takes
two clocks. A pair is taken once every slot that it needs, in every
bank whose mask bit is set, has been written.

4.3 Lookup and brick cache
--------------------------

A sample needs 1, 2, 4 or 8 bricks, numbered ``k = xs + 2 * ys + 4 * zs``
where ``xs`` is 1 for the higher brick of x (when the footprint spans
two). Each is compared with the 16 tags in the clock after the lookup
register is loaded. The sample leaves the lookup when:

* every brick it needs hits;
* a voxel buffer entry is free;
* the pinned set together with its own slots holds 8 slots or fewer;
* the stall is low.

The pinned set is the union of the slots of every sample that holds a
voxel buffer entry. A sample's pins are released when its entry is
freed. This is later than its last bank read, which keeps the rule
simple and costs only throughput. As no sample leaves with more than 8
pinned slots, and a missing sample hits at most 7 bricks, an unpinned
slot that the sample does not hit always exists, so a miss cannot
deadlock.

On a miss the lowest-numbered missing brick is requested. The victim is
the least recently used slot that is neither pinned nor hit by the
missing sample. Recency is an ordering of the 16 slots; every slot that
a sample uses becomes more recent than every slot it does not use, the
used slots keep their order among themselves, and reset sets slot 15
most recent and slot 0 least. The victim's tag is
invalidated when the miss is sent and written valid, with the new brick,
when the 32nd beat has been written. The lookup is then repeated.

A configuration packet loads the clamp stage's dimensions and, in
release 1.1, the edge mode as it enters the lookup register, and the base, brick counts and a clear of every
tag and held-word valid bit as it leaves the lookup. It gives no result
and takes no buffer entry. Samples behind it see only the new volume,
and samples ahead keep reading their pinned slots (review finding R4).

4.4 Protocol decisions
----------------------

The brick cache protocol was model-checked before its RTL, at the
smallest size at which requests collide (the protocol model document).
Writing the models fixed the points below, which the RTL follows.

* The held word is compared with the address of the last read issued,
  not with the word in the read-return register. A held-word hit then
  moves down the read path like a read, without an SRAM access.
* The victim is chosen, and its tag invalidated, at the miss handshake.
  Recency changes only as a sample leaves the lookup, so excluding the
  missing sample's own hits is what prevents a livelock.
* With S slots and at most B bricks a sample, the pin limit is S - B.
  The block (16 - 8) sits exactly on the bound S = 2B.
* The two clocks between the stall register and ``miss_valid`` are
  margin; the model shows no fill write meeting a read without them.

4.5 Stall
---------

The stall is the OR of a miss in progress (from the lookup's miss until
the fill's last beat is written) and a result queue with one free entry
or fewer. ``tf_stall`` registers it once, in one copy for each unit
region, each placed next to its loads. The copies freeze every pipeline
register from the request queue's read side to the tree, and every bank
sequencer's issue of new words. They do not freeze the bank read path of
section 3.3, the fill path, the miss sequencer or the result queue's
read side. The queue's spare entry absorbs the one result that moves in
the stall's registered clock.

During a miss stall the fill writes the four SRAMs of one z parity for
each beat. The bank address register is shared by reads and fill
writes. ``miss_valid`` rises two clocks after the stall register, so
every read issued before the stall has left the address register before
the first fill write can reach it.

5 Clocking and clock gating
===========================

All flops capture on the rising edge of ``tex_clk``. Resets are
synchronous, because no ASAP7 scan flop has an asynchronous reset.
``rst_n`` is registered once, in several copies, and the copies reset
the block. The four handshake registers (``req_ready``, ``res_valid``,
``miss_valid``, ``fill_ready``) take ``rst_n`` from the pin and are
clocked from the ungated tree, so they fall at the first edge that
samples ``rst_n`` low (review finding R9, second review case 2).

Clock gates are in two levels. Each unit has a gate near the root of the
tree, instanced through ``tf_clock_gate``, whose enable is

.. code-block:: text

   registered reset OR (no stall AND (a valid sample in the unit OR one arriving))

Stage gates sit with their registers below the unit gates and are
inferred by synthesis from register enables of the same form. The
request register and the queue's write side have a leaf gate enabled by
the handshake. The fill path, the miss sequencer and the result queue's
read side run during a stall, so they have gates of their own, enabled
by an outstanding miss or fill and by a valid result. The bank read path
is enabled by a read in flight. Only the stall copies, the reset copies
and the handshake registers run free (review findings R2 and R10).

The test enable of every clock gate is ``scan_en``. While the block is
idle, with reset released, no request offered, no sample or result in
flight and no miss or fill outstanding, every enable is low and no
gated clock pulses.

An SRAM samples ``ce_in`` high only at an edge at which it reads the
next word of its bank's schedule (section 3.3) or writes a fill beat
(section 4.5), and low at every other edge. The bank address registers
clear at the edge after one that samples ``rst_n`` low, so in reset
``ce_in`` is low from the second edge on.

In releases 1.0 and 1.1 the SRAM clock pins are fed from the register
tree, ungated. In release 1.2 each SRAM wrapper gates its macro's clock
with a ``tf_clock_gate`` whose enable is ``ce_in`` and whose test enable
is ``scan_en``. The SRAM clocks in each case are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - SRAM clock, release 1.2
   * - functional mode, read or fill write
     - the edge at which ``ce_in`` is high
   * - functional mode, no access, and idle
     - no edge
   * - reset
     - at most the second edge that samples ``rst_n`` low, for an
       access set up at the first; none after it until an access
   * - scan shift
     - every edge

The macro's read data then holds its last word between accesses. The
read-return register loads only in the clock after a read, so no named
register and no port sees a difference. The change and its layout are
described in the Shire-TF release 1.2 change document.

6 Modes and scan
================

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Constraints
   * - ``func``
     - 1.0 ns
     - 0
     - ``constraints/func.sdc``
   * - ``shift``
     - 10 ns
     - 1
     - ``constraints/shift.sdc``

The scan ports are declared in the RTL, with ``scan_out`` tied low until
the chains are stitched. Every flop becomes an ASAP7 ``SDFH`` scan flop,
whose QN output makes the chains invert, in 16 chains stitched by
location after the first global placement.

7 Floorplan
===========

The outline is a 3:2 rectangle, wider than tall, sized at the first
synthesis so that standard cells (with scan flops) and the SRAMs fill
53% of the core. The SRAMs form an array of 2 rows by 4 columns in the
north-east corner, flush with the north and east core edges. Their pins
are on one side edge on M4, so the columns are placed as facing pairs
(MY, then R0) around two pin channels. Channel A holds the banks of z
parity 0 and channel B those of parity 1, so one fill beat writes one
channel.

Request and result pins are on the west edge (request in the north half,
result in the south half). Miss pins are on the north edge west of the
array, fill pins on the north edge over it. The regions follow the data
flow: request, lookup and miss control in the north-west, weights and
issue in the centre, bank registers in the channels, voxel buffers and
select just south of the array, engines in the south centre and the tree
and result queue in the south-west. Scan pins are on the south edge.

Signals use M1 to M7. The supply straps and pins are on M8 and M9.

8 Performance
=============

Peak rate, the best case for resident samples, is one sample per
``8 / ENGINES`` clocks. The sustained
ray-marching workload must average no more than six clocks per sample.
It casts packets of 4x4 adjacent rays, one voxel apart, in random
directions, with a step of one voxel, through a region of 16 bricks.
Requests are issued one ray step for each ray of the packet in turn.
At least 2,000 samples are taken, cold misses are included, and the L1
returns the first fill beat 20 clocks after the miss and one beat each
clock after that.

9 RTL freeze
============

The RTL was frozen at commit 958b9e6 with ``ENGINES = 4``. The outline
was fixed at the same time from the first synthesis at 4 engines, as
given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 207.36 x 138.24 um
   * - Core
     - 203.04 x 133.92 um, 2.16 um inside the die
   * - Starting utilization
     - 53.0% (standard cells with scan flops and the SRAMs)

After the freeze an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its commit names that reason.
