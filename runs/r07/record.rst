.. ====================================================================
.. record.rst
.. Run r07, whole sign-off of the closure commit
.. ====================================================================

=================================================
Run r07: whole sign-off of the closure commit
=================================================

1 Purpose
=========

Run r07 was to record the sign-off of the frozen design after the limits
took the outline as a goal and the testbench gained its SRAM schedule,
SRAM reset and idle clock checks. A fresh clone of commit e42c93d, with
an empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``: the whole flow from
synthesis to GDS, the whole sign-off with ``--record`` and every own
check. It took 45 minutes.

2 Result
========

The run gave SIGNOFF FAIL, with every check passed but ``gatesim``, so
nothing was recorded. The clone did not sit beside the folder of locked
files, so sign-off did not judge ``lock`` in it. Every own check passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2326 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  gatesim      20 of 24 items passed, 2178 s
   SIGNOFF FAIL shire_tf (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.08% at the floorplan, 53.05% planned (52.5 to 53.5%)
   PASS  final utilization 56.63% (reported, no limit)
   PASSED: every SRAM carries at least 2.0 mW in the drop run

The four failed items were the ``reset`` runs (seeds 5 and 15) on the
synthesized and on the final netlist, from random start states:

.. code-block:: text

   final/test=reset,seed=5 fail fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in reset,
   after: ERROR 2.500 ns (clock 2): SRAM schedule: miss a5608400 while a fill has 0 of 128 writes

3 Cause and fix
===============

The ``reset`` run starts without a reset, from whatever state the flops
hold, and applies its first reset after 24 clocks. The new SRAM schedule
monitor took the misses and requests of that unknown state as real, and
a second miss from it looked like a miss during a fill. The RTL and
four-state runs never show it, because their outputs stay low or
unknown until reset. The monitor now judges nothing before the first
edge that samples ``rst_n`` low, as the scoreboard already did. The
design was not changed.

4 Figures
=========

The layout equals that of run r05, and so do its figures.

==========================  ============  ============
Figure                      r05           r07
==========================  ============  ============
Setup slack, SS (ps)        +30.3         +30.3
Hold slack, FF (ps)         +5.5          +5.5
Static drop                 1.44%         1.44%
Placed cells                54,914        54,914
Sign-off power, TT (mW)     43.7          43.7
DRC and router markers      0             0
Control mutants             70%           90%
==========================  ============  ============

The ten worst setup paths at SS and hold paths at FF, in functional
mode, are listed below by start and end point, with their slack in ps.
The hold list is the same in shift mode.

.. code-block:: text

   Setup, SS
     +30.3  u_brick_tags.miss_brick[9]/QN                   u_miss_fill.row_offset[18]/D
     +31.2  u_brick_tags.miss_brick[19]/QN                  u_miss_fill.plane_low[21]/D
     +32.1  trilinear[0].u_engine.x1_tx[2]/QN               trilinear[0].u_engine.x2_value[35]/D
     +32.5  channel[4].u_bank.sequence_entry[1]/QN          channel[4].u_bank.address_slots[7]/D
     +34.3  trilinear[3].u_engine.z1_tz[3]/QN               trilinear[3].u_engine.z2_value[10]/D
     +35.2  u_tree.y1_g1y[2]/QN                             u_tree.y2_value[10]/D
     +37.5  trilinear[3].u_engine.y1_ty[2]/QN               trilinear[3].u_engine.y2_value[10]/D
     +37.8  u_issue.weight[0].generator.fraction_s1[1]/QN   u_issue.weight[0].generator.s_s2[22]/D
     +38.1  u_brick_tags.miss_brick[10]/QN                  u_miss_fill.row_offset[17]/D
     +38.3  trilinear[3].u_engine.x1_tx[0]/QN               trilinear[3].u_engine.x2_value[35]/D

   Hold, FF
      +5.5  u_miss_fill.capture_data[49]/QN                 channel[2].u_bank.write_data[45]/SI
      +5.9  u_miss_fill.column_offset[9]/QN                 u_brick_tags.volume_base[3]/SI
      +5.9  scan_in[6]                                      trilinear[3].u_engine.x2_value[47]/SI
      +6.4  u_miss_fill.brick_address[0]/QN                 u_brick_tags.tag_brick[176]/SI
      +6.7  channel[1].u_bank.buffer[120]/QN                channel[6].u_bank.buffer[275]/SI
      +7.2  channel[1].u_bank.buffer[376]/QN                channel[1].u_bank.buffer[191]/SI
      +7.2  channel[6].u_bank.address[7]/QN                 channel[6].u_bank.remaining[0]/SI
      +7.4  u_select.meta[37]/QN                            trilinear[0].u_engine.x1_meta[37]/D
      +7.4  u_tree.x1_tag[6]/QN                             u_tree.y1_g1z[4]/SI
      +7.5  channel[2].u_bank.buffer[496]/QN                channel[2].u_bank.buffer[94]/SI

Register names are shortened by the suffix that synthesis adds
(``$_DFFE_PP_`` and the like).

.. image:: layout.png

5 Not checked
=============

``lock`` was not judged, since the clone had no folder of locked files
beside it. The DRC deck ran on 59 of 294 windows, as sign-off draws
them. Nine of the ten hold paths above end at scan inputs (SI), whose margin
is thin. Mutant 103 survives in sign-off's own count, because its bench
build uses sign-off's clock gate model (test plan, section 7.2).
