.. ====================================================================
.. record.rst
.. Run r14, release 1.2 slack read and first ECO layouts
.. ====================================================================

=====================================================
Run r14: release 1.2 slack read and first ECO layouts
=====================================================

1 Purpose
=========

Run r14 read the SRAM pin slack of release 1.1's final layout (the
layout of run r13, whose DEF digest it shares), then laid out the
release 1.2 gates with three clock taps, and ran the whole sign-off of
the release 1.2 configuration on the third. The slack read and the
layouts were made with ``eco/sram_gate/slack_read.tcl`` and the ECO
scripts of commit 1615c5f. The first two taps were made with edits of
``place.tcl`` that were not kept, described below.

2 Slack read of release 1.1
===========================

``make sram-gate-slack-start`` read every SRAM input and read-data path
in both modes at FF and SS, with the layout's own extraction. The two
modes give the same hold figures. The worst FF hold of each macro's
inputs is given below in ps.

=======  ======  ======  ======  ======  ======  ======  ======
Macro    0       1       2       3       4       5       6       7
=======  ======  ======  ======  ======  ======  ======  ======
FF hold  13.69   21.84   19.44   15.96   20.51   25.84   27.12   27.29
=======  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

   func   FF     inputs  hold     592     13.69  channel[0].u_sram.macro/wd_in[32]
   func   SS     inputs  setup    592    390.60  channel[4].u_sram.macro/addr_in[0]
   func   SS     rd_out  setup    512    749.80  channel[0].u_sram.macro/rd_out[18]
   func   SS     rd_out  hold     512     59.36  channel[7].u_sram.macro/rd_out[40]
   func   FF     rd_out  hold     512    110.16  channel[7].u_sram.macro/rd_out[40]
   func FF clock arrival   111.19 to 112.97 (early), 125.80 to 127.94 (late) ps, eight SRAM clock pins

Sign-off's own timing of run r13 gives 12.9 ps at the same input of
macro 0, 0.8 ps less than the layout tool's extraction.

3 Taps tried
============

The gate's CLK to GCLK delay at FF is 9.5 to 10.4 ps early and 11.1 to
12.0 ps late on the placed gates. Macros 0, 2 and 3 keep less than
12.0 + 8 ps, so their channel (channel 0) needs its clock no later than
in release 1.1. Three taps were laid out, each in about 40 s, and judged
by the flow's final report.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Tap
     - Setup (ps)
     - Hold (ps)
     - Cause
   * - release 1.1 (no gates)
     - 18.7
     - 4.9
     -
   * - both channel buffers moved onto the root buffer's output net
     - 20.4
     - -22.5 (TNS -2,042)
     - the net was routed again with the far loads, and the leaf
       ``clkbuf_leaf_2_tex_clk`` saw its input 22 ps later with a
       108 ps slew, so its registers captured late
   * - both channel buffers on a new ``BUFx12`` on the port net
     - 18.6
     - 0.6
     - the leaf ``clkbuf_leaf_0_tex_clk`` lost its longest branch, so
       the miss unit's registers under it launched 5 ps earlier into
       scan paths
   * - channel 0 alone on a new ``BUFx12`` on the port net (kept)
     - 18.6
     - 4.3
     - every register endpoint within 0.9 ps of release 1.1

A buffer on the root buffer's output net gave nothing: its own delay
equals the leaf's it replaces (channel input at 63.7 ps against 63.1).

4 Sign-off of the kept tap
==========================

``signoff run signoff/shire_tf_sram_gate.toml -j 8`` on that layout:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 227 s
   PASS  ir           2 of 2 items passed, 1040 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 31 (at most 29)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shire_tf_sram_gate: run once with --record, and commit it
   SIGNOFF FAIL shire_tf_sram_gate (not signed off): 28 passed; failed: goals, record

Setup at SS was +27.9 ps and hold at FF +4.1 ps (from ``scan_in[6]``,
against +5.5 ps in release 1.1). The two nets over the bound were not
connected by the change: the router moved short M2 and M3 pieces of
``_010905_`` and ``clknet_leaf_21__013183_`` to reach the pins of the
gates of macros 3 and 1, which the legaliser had placed 3.3 and 2.5 um
from their targets under those wires. Marking every other net
``dont_touch`` before detailed routing did not stop it.

5 What followed
===============

The placement script now gives each added cell the nearest free site
that no M1 or M2 wire or via of another net crosses, and the goal's
bound counts one neighbour for each gate (change document, section
3.3). The configuration is recorded with ``--record``. Run r15 is that
layout.
