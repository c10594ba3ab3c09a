.. ====================================================================
.. protocol_model.rst
.. Model checks of the brick cache protocol
.. ====================================================================

===================================
Shire-TF brick cache protocol model
===================================

1 Models
========

The miss, fill and replacement rules of the brick cache are checked in
two Murphi models with the explicit-state checker Rumur, at the
smallest sizes at which requests collide. ``make model`` generates each
verifier, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on two
threads and fails when a model reports an error, runs out of time or
cannot be built. ``make model-controls`` runs each model once for every
seeded fault and fails when a fault is not reported. Neither target is
part of CI.

The message model (``model/murphi/cache_messages.m``) holds the
request register and clamp, the lookup register, the tags, the recency
order, the samples past the lookup with their pins, one bank with its
held word, the SRAM words of every slot, the miss and fill sequencer
and the L1 port. Each rule moves one message or one stage, in any
order. A message that its receiver does not expect in its present state
stops the run with an error. The messages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Message
     - From, to
     - Unexpected when
   * - miss request
     - lookup, sequencer
     - a miss is outstanding
   * - miss handshake
     - sequencer, L1 port
     - the L1 port is still returning a fill
   * - fill beat
     - L1 port, sequencer
     - its index is not the next beat (a beat with no miss outstanding
       is expected and discarded)
   * - fill done
     - sequencer, lookup
     - no sample waits at the lookup
   * - configuration packet
     - request port, lookup
     - never (clears the tags and the held word as it leaves)
   * - reset
     - any state
     - never (resets the block and the L1 port together)

The pipeline model (``model/murphi/cache_pipeline.m``) takes one step
for each edge of ``tex_clk``, and every register is loaded from the
values before the edge. It holds the request register, the lookup
register and its tag compare in the following clock, the tags, recency
order and pins, the voxel buffer entries with their written flags, and
for each bank the sequencer, the held word (address, valid bit and
data), the address register, the SRAM access and the read-return
register. It also holds the fill capture register, the miss sequencer
with ``miss_valid`` two clocks after the stall register, the L1 port,
the registered stall and a result queue. The inputs chosen in each
clock are the request (idle, one of the footprints, or a packet), the
engines' readiness, ``res_ready`` and ``miss_ready``. The stall freezes
the request, lookup and engine stages and the issue of new words, and
leaves the bank read path, the fill path and the result port running.

2 Sizes
=======

The sizes of both models are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Messages
     - Pipeline
     - Design
   * - Slots
     - 3
     - 4
     - 16
   * - Bricks per sample, at most
     - 1
     - 2
     - 8
   * - Pin limit
     - 2
     - 2
     - 8
   * - Samples past the lookup (voxel buffer entries)
     - 2
     - 2
     - 4
   * - Banks
     - 1
     - 2
     - 8
   * - Words of a slot in one bank
     - 2
     - 1
     - 16
   * - Fill beats
     - 2
     - 2
     - 32
   * - Bricks of the configured volume
     - 3
     - 2
     - up to 512
   * - Result queue entries
     - none
     - 2
     - 4
   * - Resets per run
     - 1
     - none
     - not limited

The pin limit scales as follows. With S slots and at most B bricks per
sample the limit is P = S - B. A missing sample hits at most B - 1
slots, so pins and own hits exclude at most S - 1 slots and a victim
always remains. A sample of B bricks can leave an empty pipeline only
when P >= B, that is S >= 2B. The design (S = 16, B = 8, P = 8) and the
pipeline model (S = 4, B = 2, P = 2) both sit on that boundary, so the
model exercises the same argument with no slot to spare. The message
model has one brick per sample, which gives P = S - 1.

A beat of the pipeline model writes one word in one bank, so beat 0
writes bank 0 (z parity 0) and beat 1 writes bank 1. Each data word
carries a version that names its volume and brick, and version 0
stands for SRAM contents of no brick.

3 Properties
============

The properties of each model are listed below. Both models also fail
on a state with no successor other than itself (Rumur's stuttering
deadlock check).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - One miss
     - No miss request reaches a sequencer with a miss
       outstanding, and no miss reaches an L1 port that still returns
       a fill.
   * - Fill order
     - A slot's tag is valid only when every word of the slot holds the
       version of the tag's brick in the present volume. Beats arrive in
       order.
   * - Ownership
     - The victim is never pinned and never a slot that the missing
       sample hits. A pinned slot keeps its tag until a packet passes.
       The pinned set stays within the limit.
   * - Data
     - Every word that a sample reads (messages) or that reaches a voxel
       buffer entry (pipeline), including through the held word, has the
       version of the brick that the sample looked up, in the volume in
       which it was issued.
   * - Configuration order
     - A sample leaves the lookup only in the volume in which it was
       issued, and no miss names a brick outside the volume.
   * - Entry and result order
     - Pipeline: entries are freed and results leave in request order (sequence
       numbers modulo 2), and the result queue never overflows.
   * - Bank address register
     - Pipeline: no read or held-word hit is issued in a clock in which a fill
       write loads the same bank's address register.
   * - No deadlock
     - From every reachable state a drained pipeline is reachable
       (Rumur liveness property ``pipeline drains``). Reset is excluded
       from this check in the message model by allowing one reset per
       run, so that every state after the reset is checked without it.

4 Results
=========

Both models pass. The runs below were made with ``make model`` on two
threads. The liveness proof runs on one thread after the search.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Model
     - States
     - Rules fired
     - Search (s)
     - Total (s)
     - Result
   * - Messages
     - 5,853,624
     - 28,725,096
     - 56
     - 114
     - no error
   * - Pipeline
     - 1,303,138
     - 6,839,751
     - 39
     - 166
     - no error

Each model carries seeded faults, selected by its constant ``FAULT``.
Every one of them is reported by ``make model-controls``, as listed
below. Because the search runs on two threads, a fault can be reported
by another of its symptoms in another run.

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 35

   * - Model
     - Fault
     - Seeded fault
     - Reported as
   * - Messages
     - 1
     - clamp dimensions loaded as the packet leaves the lookup
     - sample looked up in another volume, or miss outside the volume
   * - Messages
     - 2
     - L1 port not reset with the block
     - miss while the L1 still returns a fill
   * - Messages
     - 3
     - held word kept valid across a fill
     - sample reads data of another brick
   * - Messages
     - 4
     - packet leaves the tags valid
     - tag valid only with every beat written
   * - Messages
     - 5
     - victim chosen without regard to pins
     - pinned slot is never the victim
   * - Messages
     - 6
     - tag written valid with the first beat
     - tag valid only with every beat written
   * - Pipeline
     - 1
     - pin limit one slot higher
     - no slot can be the victim
   * - Pipeline
     - 2
     - victim may be a slot that the missing sample hits
     - pipeline drains (violated, a livelock of repeated misses)
   * - Pipeline
     - 3
     - held word compared with the word in the read-return register
     - voxel from another brick
   * - Pipeline
     - 4
     - stall freezes the voxel buffer write but not the held word
     - voxel from another brick, or deadlock
   * - Pipeline
     - 5
     - packet clears the tags one clock after it leaves the lookup
     - tag valid only with every bank written

Five further runs were made once, on edited copies of the pipeline
model, to test choices that the specification leaves open or to probe
what the model can reach. Their results are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Change
     - States
     - Result
   * - Pins released once every bank has issued the entry's last word
     - 1,338,918
     - no error
   * - ``miss_valid`` raised in the clock of the stall register
     - 1,175,730
     - no error
   * - Separate issue register and word-list stage (edges 2, 3 and 4
       of the specification, section 4.2), without liveness
     - 1,946,010
     - no error
   * - Held word kept valid across both a fill and a packet
     - 1,287,801
     - no error, the case is not reachable
   * - Engines take a ready entry ahead of an older one
     - 1,303,138
     - no error, the case is not reachable

5 Decisions
===========

The specification leaves the following points open. The models were
written with the choices below, which the RTL should follow.

* Pins are released when the engines take the last pair of the entry,
  as the specification states. An earlier release, once every bank has
  issued the last word of the entry, also passes.
* The held word is compared by word address (slot and word), not by
  brick. The comparison is made when the sequencer starts a sample, and
  it uses the address of the last read issued to the address register,
  not that of the word in the read-return register. The last read is
  still on its way to the read-return register when the next sample
  starts, so comparing with the register's own word serves the wrong
  data (pipeline fault 3).
* A held-word hit takes one clock of the sequencer like a read. It
  travels down the read path without a read and takes the read-return
  register at the voxel-buffer write, where the register holds the
  last word read before the hit.
* The held word's address and valid bit are set when a read is issued.
  A clear in the same clock (a packet leaving the lookup) takes
  priority. The valid bit is cleared at the edge that captures the
  first fill beat.
* The victim is chosen, and its tag invalidated, at the miss handshake.
  Pins and recency cannot change between the miss and the handshake,
  because the lookup holds the missing sample and the stall freezes the
  engines, so this is the victim that the miss itself would choose.
* Recency changes only when a sample leaves the lookup. A fill does not
  make its slot recent, and an invalid tag is not preferred as a
  victim. The exclusion of the missing sample's own hits is therefore
  what prevents a livelock (pipeline fault 2).
* The lookup starts a miss whenever its sample misses a brick and no
  miss is active, also during a result stall. The lowest-numbered
  missing brick is requested. For a sample that misses several bricks
  the stall stays high from one fill to the next, because the lookup
  keeps missing.
* A miss is outstanding from the edge after its handshake until the
  last beat. A beat on the handshake edge is discarded. The fill beat is
  captured in a boundary register and loads the bank address register
  one clock later, and the tag becomes valid at the edge at which the
  SRAM writes the last beat.
* The packet loads the clamp dimensions as it enters the lookup
  register. The sample right behind it enters the lookup register at
  the edge at which the packet leaves, and is clamped with the new
  dimensions. Its tag compare, in the following clock, sees the tags
  that the packet cleared at that edge.

Two further observations bear on the specification. The delay of two
clocks from the stall register to ``miss_valid`` is margin. The fill
beat reaches the address register no earlier than two clocks after the
handshake, and the stall stops new reads from the clock after the
stall register rises, so no fill write meets a read even without the
delay. The held-word clears by a packet and by a fill are both needed
only where a bank reads nothing for several samples, which the
pipeline model cannot reach (section 6). The message model shows the
fill case (messages fault 3), and the testbench covers it with fills
into a slot that a bank still holds.

6 Limits of the models
======================

The message model has no clock. Stages and messages move in any order,
and samples past the lookup read their words in any order and also
while a fill is in progress, which admits more behaviour than the
design has. It has one brick per sample and one bank, so it does not
check the exclusion of the missing sample's own hits or the read path.
Reset is one step, not 4 clocks, and is taken once per run.

The pipeline model was cut down to finish in under five minutes. It
leaves out the following.

* Reset. After reset every tag is invalid, so every slot that a sample
  reads is filled first, and the message model checks reset with the
  held word and the L1 port.
* The separate issue register. The issue register and the word-list
  stage are one stage, so a sample's first word is issued one clock
  after it leaves the lookup. The run with both stages passes the
  safety checks.
* Clamped footprints. Every sample reads every bank, so the banks stay
  in step, a bank's held word is always a word of the most recent
  sample, and a younger entry is never complete before an older one.
  The stale held word of review finding R3 and an out-of-order release
  are therefore not reachable, and the order checks hold by
  construction.
* Eviction within one volume. The configured volume has 2 bricks for 4
  slots, so a slot of the present volume is evicted only after a packet.
* Gaps between fill beats, stray beats and beats beyond the last. The
  L1 port may delay the handshake for any time and then returns both
  beats on consecutive clocks. The message model has the other cases.
* The request queue, the engine pair schedule and the tree. The engines
  may wait any number of clocks before they take a ready entry, which
  covers the four pairs at 2 engines and any later start.
* Packets to the same volume. Every packet moves to the other volume,
  so that every packet changes the data behind the brick numbers.
