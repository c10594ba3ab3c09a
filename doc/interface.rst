.. ====================================================================
.. interface.rst
.. Shire-TF ports, packets and ordering
.. ====================================================================

============================
Shire-TF interface
============================

1 Ports
=======

Every port is synchronous to the rising edge of ``tex_clk``. Every input
is captured by a register at the boundary, or drives only register
enables through a few gates (the valid/ready handshakes), and every
output comes straight from a register. A transfer takes place at an edge
where both valid and ready are high. A source may withdraw or change an
offer before its transfer.

The ports are listed below by interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``tex_clk``
     - in
     - 1
     - west
     - texture clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - west
     - request offered
   * - ``req_ready``
     - out
     - 1
     - west
     - request accepted at this edge if valid
   * - ``req_config``
     - in
     - 1
     - west
     - 1: configuration packet, 0: sample
   * - ``req_x``, ``req_y``, ``req_z``
     - in
     - 20 each
     - west
     - coordinates, 12.8 fixed point, or configuration fields
   * - ``req_tag``
     - in
     - 8
     - west
     - returned with the result; ignored for a configuration packet
   * - ``res_valid``
     - out
     - 1
     - west
     - result offered
   * - ``res_ready``
     - in
     - 1
     - west
     - result taken at this edge if valid
   * - ``res_value``
     - out
     - 16
     - west
     - filtered value, UNORM16
   * - ``res_tag``
     - out
     - 8
     - west
     - tag of the request
   * - ``miss_valid``
     - out
     - 1
     - north
     - brick request offered
   * - ``miss_ready``
     - in
     - 1
     - north
     - brick request taken
   * - ``miss_addr``
     - out
     - 32
     - north
     - byte address of the brick
   * - ``fill_valid``
     - in
     - 1
     - north
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - north
     - high whenever the block is out of reset
   * - ``fill_data``
     - in
     - 256
     - north
     - fill beat
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs (0 until the chains are stitched)

2 Requests
==========

2.1 Samples
-----------

A request with ``req_config`` low is a sample at the voxel coordinates
``req_x``, ``req_y`` and ``req_z`` (12.8 fixed point, voxel ``n``
centred at ``n.0``). Each sample gives exactly one result unless a
reset comes first (section 5), with the value of the filter arithmetic
of the specification (section 2) and the sample's tag. Results leave in
request order.

2.2 Configuration packets
-------------------------

A request with ``req_config`` high sets the volume. Its fields are
packed as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - x dimension minus one
     - ``req_x[11:0]``
   * - y dimension minus one
     - ``req_y[11:0]``
   * - z dimension minus one
     - ``req_z[11:0]``
   * - base address bits 17:10
     - ``req_x[19:12]``
   * - base address bits 25:18
     - ``req_y[19:12]``
   * - base address bits 31:26
     - ``req_z[17:12]``
   * - edge mode (release 1.1): 0 clamp to edge, 1 border
     - ``req_z[18]``

``req_z[19]`` and ``req_tag`` are ignored, and release 1.0 ignores
``req_z[18]`` too. In border mode a sample beyond the last voxel centre
on any axis (integer part above ``dim_minus_one``, or equal to it with a
fraction other than zero) returns 0 with its own tag; it is otherwise
handled as in clamp mode, with the same misses, fills, order and
latency. The mode follows the same ordering as the volume. The base is the byte
address of brick (0, 0, 0) and is 1 KiB aligned. A configuration packet
gives no result. Samples accepted after it are filtered in the new
volume, and samples accepted before it in the old one. It invalidates
every resident brick. After reset the volume is 1x1x1 voxels at base 0,
the edge mode is clamp to edge, and no brick is resident.

3 Miss and fill
===============

A miss requests one brick of 8x8x8 voxels. The volume holds
``BX = (dim_x - 1) / 8 + 1`` bricks in x and ``BY`` likewise in y, and
brick ``(bx, by, bz)`` lies at

.. code-block:: text

   miss_addr = base + ((bz * BY + by) * BX + bx) * 1024      modulo 2^32

``miss_valid`` stays high, with ``miss_addr`` unchanged, until the edge
at which ``miss_ready`` is high. At most one miss is outstanding. Only
bricks inside the volume are requested. A brick is identified by
``(bx, by, bz)``, not by its address, so bricks whose addresses alias
are missed and held separately.

The fill answers the outstanding miss with 32 beats, in order, on any
edges after the miss handshake. Beat ``k`` carries the 4x4 tile
``x = 4a .. 4a+3``, ``y = 4b .. 4b+3`` of brick slice ``z`` with
``z = k / 4``, ``b = (k / 2) % 2`` and ``a = k % 2``. Voxel
``(4a + dx, 4b + dy)`` is in ``fill_data[16 * (4 * dy + dx) + 15 :
16 * (4 * dy + dx)]``. Beats that arrive with no miss outstanding are
discarded. The fill carries no identifier, so the L1 port must be reset
with the block.

4 Results
=========

``res_value`` and ``res_tag`` are valid while ``res_valid`` is high and
hold until the edge at which ``res_ready`` is high. The result queue
holds 4 results. ``res_ready`` may stay low for any time; the pipeline
stalls once the result queue is full, and the block then takes requests
only until its request queue is full.

Latency from the request handshake to the first edge at which the
result can be taken is at most 26 clocks for an aligned sample whose
bricks are resident, without a stall and with the pipeline empty. A
sample whose footprint straddles words takes up to 8 reads in one bank
and is bounded only by the bank schedule.

5 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at
least 4 clocks. Reset clears the request and result queues, the tags,
the pins, the held-word valid bits, the stall and any outstanding miss,
sets the recency order of the slots to its initial order and sets the
volume of section 2.2. SRAM contents are not cleared.

``req_ready``, ``res_valid``, ``miss_valid`` and ``fill_ready`` are low
from the first edge that samples ``rst_n`` low until the first edge that
samples it high. A transfer offered at the first edge that samples
``rst_n`` low is discarded: a request offered there is lost, and a
result or miss shown there is withdrawn. Samples taken before that edge
and not yet answered, and a request offered at it, get no result. The
first request can be taken at the second edge after ``rst_n`` is
sampled high.

6 Ordering and shared resources
===============================

Where requests can meet on one address or resource, the outcome is as
below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two samples on one brick
     - Both hit the same slot after at most one miss. Results in request
       order.
   * - Samples on bricks that are not resident
     - The sample waits at the lookup; one miss at a time, in the order
       of section 4.3 of the specification; the pipeline stalls until
       its fill is written. Results keep request order.
   * - Configuration behind samples
     - Samples ahead are filtered in the old volume, samples behind in
       the new one, including a sample in the clock right behind.
   * - Miss while samples read their slots
     - The victim is never a slot that a sample in flight still reads.
   * - Fill beats with no miss outstanding
     - Discarded; ``fill_ready`` stays high.
   * - Fill beats beyond the 32nd of a miss
     - Discarded.
   * - Full result queue
     - ``res_valid`` stays high; the block stops taking requests once
       the request queue is full. No result is lost or reordered.
   * - Configuration while a miss is outstanding
     - Cannot meet: the packet waits behind the missing sample.
