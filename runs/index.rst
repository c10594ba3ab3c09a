.. ====================================================================
.. index.rst
.. Table of the layout runs
.. ====================================================================

==================
Shire-TF runs
==================

1 Runs
======

Each run that decided something is listed below with its figures. WNS,
TNS and hold are at the slow (setup) and fast (hold) corners with the
derates and uncertainties of the constraints; before the clock tree the
clock is ideal, so hold is not yet repaired. Overflow and DRC count
once global and detailed routing are reached. Area is the standard cell
area after the stage, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - model
     - 4f33da6
     - reference model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r01
     - 7e5f2fc
     - placement, 2 engines
     - 42,334
     - +8.3
     - 0
     - not read
     - not reached
     - not reached
     - not read
   * - r02
     - c4f0802
     - placement, 4 engines
     - 52,044
     - +13.3
     - 0
     - -15.9 (ideal clock)
     - not reached
     - not reached
     - 9,857
   * - r03
     - b3ae417
     - routed and extracted, timing sign-off
     - 55,469
     - +36.7
     - 0
     - +7.9
     - 54 (reserve only)
     - 0 (router), DRC not run
     - 9,840 (global route)
   * - r04
     - b3ae417
     - whole sign-off, 3 checks failed
     - 56,736
     - +38.4
     - 0
     - +7.4
     - 34 (reserve only)
     - 258 (2 rules)
     - 9,901
   * - r05
     - b3ae417
     - whole sign-off passed
     - 54,914
     - +30.3
     - 0
     - +5.5
     - 12 (reserve only)
     - 0
     - 9,779
   * - r06
     - 083ff2d
     - make signoff from a clean checkout, passed
     - 54,914
     - +30.3
     - 0
     - +5.5
     - 12 (reserve only)
     - 0
     - 9,779
   * - r07
     - e42c93d
     - whole sign-off with the new testbench checks, failed gatesim
     - 54,914
     - +30.3
     - 0
     - +5.5
     - 12 (reserve only)
     - 0
     - 9,779
   * - r08
     - 4e4192c
     - whole sign-off, recorded
     - 54,914
     - +30.3
     - 0
     - +5.5
     - 12 (reserve only)
     - 0
     - 9,779
   * - r09
     - f6071f3
     - release 1.0: whole sign-off with the release bars, views
     - 54,914
     - +30.3
     - 0
     - +5.5
     - 12 (reserve only)
     - 0
     - 9,779
   * - r10
     - 29e12c8
     - border-mode ECO on r09's layout: whole ECO sign-off, recorded
     - 55,169
     - +27.9
     - 0
     - +5.5
     - not read (incremental)
     - 0
     - 9,806
   * - r11
     - c58fa2b
     - releases 1.0 and 1.1: both whole sign-offs with the release bars,
       views
     - 55,169
     - +27.9
     - 0
     - +5.5
     - not read (incremental)
     - 0
     - 9,806
   * - r12
     - f7009f8
     - releases 1.0 and 1.1: both whole sign-offs with the release bars,
       views; mutant 103 caught in sign-off's draw
     - 55,169
     - +27.9
     - 0
     - +5.5
     - not read (incremental)
     - 0
     - 9,806
   * - r13
     - db24f8e
     - release 1.1.1: both whole sign-offs with the release bars on
       sign-off's own gate models, views; idle clock check as an own run
     - 55,169
     - +27.9
     - 0
     - +5.5
     - not read (incremental)
     - 0
     - 9,806
   * - r14
     - 1615c5f
     - release 1.2: slack read of release 1.1, three taps for the SRAM
       gates, whole sign-off of the kept one (FAIL: 31 nets rerouted
       over a bound of 29, no record row)
     - 55,178
     - +27.9
     - 0
     - +4.1
     - not read (incremental)
     - 0
     - 9,809
   * - r15
     - 2c1172a
     - release 1.2 ECO layout, gates on sites clear of other nets' M1
       and M2 wires; whole sign-off recorded (SIGNOFF PASS)
     - 55,178
     - +27.8
     - 0
     - +4.5
     - not read (incremental)
     - 0
     - 9,809
   * - r16
     - 0e8317a
     - release 1.2: all three whole sign-offs with the release bars,
       every own check, views of the three releases; layouts byte-equal
       to r13 and r15
     - 55,178
     - +27.8
     - 0
     - +4.5
     - not read (incremental)
     - 0
     - 9,809
   * - r17
     - 0e8317a
     - release 1.2 power reports on the final layout of r16, clock tree
       by part, gate open fractions and register clocking (no layout)
     - 55,178
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - 1f3e11b
     - release 1.3 trial clock trees on the respin's first placed
       database (leaf gates, gate moves, sizing; no repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19
     - 50e8b80
     - release 1.3 full layouts L1 to L14 and two trials; sign-off of
       L14 failed only ``frozen`` (pins placed anew)
     - 54,000 to 55,000
     - +32.5 to -1.6 (flow)
     - 0
     - +9.1 to -3.2 (flow)
     - 11 to 50 tracks
     - 0
     - n/a
   * - r20
     - 7adffb8
     - release 1.3 final layout, pins from release 1.0; whole sign-off
       recorded (SIGNOFF PASS)
     - 54,368
     - +32.5
     - 0
     - +8.4
     - 11 tracks
     - 0
     - 9,429
   * - r21
     - 7adffb8
     - release 1.3 release run: fresh clone, all four whole sign-offs
       with the release bars (SIGNOFF PASS), own checks and views; final
       files equal r13, r15, r16 and r20
     - 54,368
     - +32.5
     - 0
     - +8.4
     - 11 tracks
     - 0
     - 9,429
   * - r22
     - 4b0aa59
     - release 1.4 measurement: release 1.3's final layout timed by
       sign-off at 909 ps (timing only); 372 endpoints fail, by class
     - 54,368
     - -58.5
     - -9,439
     - +8.4
     - -
     - -
     - 9,429
   * - r23
     - 4b0aa59
     - release 1.4 measurement: release 1.3's flow at 909 ps through
       placement (no class fails, starting utilization 53.51%), then
       global routing
     - 58,585
     - +21.9
     - 0
     - -
     - 62 tracks
     - -
     - -
   * - r24
     - ac3e142
     - release 1.4 layout trials L0 to L23: delay cells, clones, tree
       root and delay cell, leaf slew aim, gate sizing (record)
     - 55,600 to 56,100
     - +5.0 to +30.6
     - 0
     - +4.1 to +8.6
     - 2 to 62 tracks
     - 0
     - -
   * - r25
     - ac3e142
     - release 1.4 final layout (L23); whole sign-off at 909 ps, all
       checks pass but the unrecorded row, then recorded; own checks
       pass but the clock tree power (7.860 mW against 7.7)
     - 56,056
     - +34.3
     - 0
     - +3.4
     - 17 tracks
     - 0
     - 9,679
   * - r26
     - 5a7b99f
     - release 1.4 release run: fresh clone, all five whole sign-offs
       with the release bars (SIGNOFF PASS), own checks (clock tree
       power missed) and views; final files equal r13, r15, r16, r20
       and r25
     - 56,056
     - +34.3
     - 0
     - +3.4
     - 17 tracks
     - 0
     - 9,679
   * - r27
     - 5a7b99f
     - release 1.4 final layout: ten more sign-off DRC draws (seeds 2
       to 11), all pass; 207 of 294 windows with the default draw
     - 56,056
     - +34.3
     - 0
     - +3.4
     - 17 tracks
     - 0
     - 9,679

From r03 on, WNS and hold are the sign-off figures on the extracted
layout, with the propagated tree. Overflow counts the tracks over the
capacity that global routing keeps free for detailed routing, and no
edge lacks tracks. The reference model's run is recorded in ``model.rst``,
run r02, which also covers r01, in ``r02/record.rst``, and each later
run in ``rNN/record.rst``.
