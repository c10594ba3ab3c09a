.. ====================================================================
.. record.rst
.. Run r15, release 1.2 ECO layout and its sign-off
.. ====================================================================

=================================================
Run r15: release 1.2 ECO layout, commit 2c1172a
=================================================

1 Purpose
=========

Run r15 is the release 1.2 ECO layout made by the scripts of commit
d34c4e5 (unchanged up to 2c1172a), in which each added cell takes the
nearest free site that no other net's M1 or M2 wire crosses (run r14,
section 5), and the whole sign-off of the release 1.2 configuration on
it with ``--record``. Its final DEF equals, byte for byte, a second
build of the same scripts in another build folder (sha256 3ae9a47f...).

2 Layout
========

The placement session reports the slack rule and the placed cells:

.. code-block:: text

   sram_gate: channel[0].u_sram.macro: FF hold 13.69 ps before the gate, 20.00 ps needed, short
   sram_gate: channel[4].u_sram.macro: FF hold 20.51 ps before the gate, 20.00 ps needed, kept
   sram_gate: sram_clock_channel0 moved from clknet_leaf_0_tex_clk to sram_clock_root_out, beside clkbuf_0_tex_clk
   sram_gate: channel[1].u_sram.clock_gate.gate placed at (132.60, 93.02), 6.51 um from its target
   sram_gate: cells added: 9, nets touched: 29
   sram_gate: nets rerouted: 29

The placed netlist was proved equal to the release 1.2 RTL before the
routing session (``EQUIVALENT``), and the same proof refused the placed
netlist with bank 0's gate enabled from the ``address_enable``
register's QN net (``NOT-EQUIVALENT``). The router finished with no
violation. Comparing the routed nets with release 1.1's DEF, 20 nets
changed, 9 are new, and one other net (``_047130_``) had a via moved
by 0.1 um on M5 beside macro 4's pins.

3 Sign-off
==========

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1497 s
           note: survivor 103 (control): ...tf_brick_tags.v:224: 'rst | recent_valid' stuck at 1, in the logic of u_brick_tags.lookup_enable
           note: survivor 113 (control): ...tf_bank.v:63: channel[4].u_bank.stall inverted in '~stall', in the logic of channel[6].u_bank.held_clear
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shire_tf_sram_gate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cells_added`` 9 (at most 9), ``nets_rerouted`` 30 (at
most 37), ``cells_moved`` and ``cells_removed`` 0. The figures against
release 1.1 (run r13) are given below.

=============================  ==============  ==============
Figure                         Release 1.1     Release 1.2
=============================  ==============  ==============
Setup at SS, func              +27.9 ps        +27.8 ps
Hold at FF                     +5.5 ps         +4.5 ps
Hold at FF, SRAM inputs        +12.9 ps        +10.0 ps
Gate enables, setup at SS      (none)          +400 ps
Gate enables, hold at FF       (none)          +146 ps
Drop, VDD and VSS              1.44%           1.80% and 1.19%
Sign-off power                 43.7 mW         52.9 mW (16 mW added)
Cells                          55,169          55,178
=============================  ==============  ==============

Hold at FF still ends on the scan input path of release 1.1; the
clock port's added load makes the root buffer's input 1.2 ps later.

4 Own checks and power
======================

.. code-block:: text

   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 1.9% of full load (0.404 of 21.250 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  idle power of the block 1.435 mW (at most 2.000 mW)
   PASS  full-load power of the block 37.132 mW (at most 39.000 mW)
   PASS  SRAM idle power 1.031 mW (within 5% of 8 x leakage, 1.031 mW, so at most 1.083 mW)
   PASSED: every SRAM carries at least 2.0 mW in the drop run, 2.0 mW of it added by signoff/shire_tf_sram_gate.toml
   PASSED: SLVT 6.4% of 55178 cells (at most 32%)

The SRAM power check printed 1.932 to 2.032 mW from the workload for
each SRAM, and 3.932 to 4.032 mW with the addition. The gate-level idle
run counted 2,030 clock gates, none pulsing. ``make sram-gate-views``
wrote and read back every view of the layout and both power reports,
which give the same figures as the own check. All power figures rest
on the SRAM's typical view and are estimates.

5 Slack read
============

``make sram-gate-slack`` read the SRAM pins of the ECO layout as run r14
read release 1.1's; ``slack.tsv`` beside this record holds every input's
FF hold and every read-data pin's SS setup in both modes, and
``runs/r14/slack_start.tsv`` those of release 1.1.

.. code-block:: text

   func   FF     inputs  hold     592      9.45  channel[4].u_sram.macro/wd_in[31]
   func   SS     inputs  setup    592    406.94  channel[4].u_sram.macro/addr_in[0]
   func   FF     rd_out  hold     512     94.33  channel[1].u_sram.macro/rd_out[0]
   func   SS     rd_out  hold     512     24.26  channel[1].u_sram.macro/rd_out[0]
   func   SS     rd_out  setup    512    736.27  channel[5].u_sram.macro/rd_out[35]

6 Not checked here
==================

Sign-off's DRC runs its deck on 59 of the die's 294 windows. The
default draw covered one of the five windows that hold the nine added
cells. Two more draws on this layout, ``signoff run
signoff/shire_tf_sram_gate.toml --only drc --seed 6`` and ``--seed 11``
(each with its own ``--out``, 12 minutes each), both passed, and with
the default draw they cover 128 windows, all five of the added cells
(``scripts/drc_windows.py``). The seeds were chosen because they drew
those windows on release 1.0's layout. The rerouted wires outside those
windows, such as the clock port net's branch to the tap buffer, were
not in any draw.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 743 s      (seed 6)
   PASS  drc          3 of 3 items passed, 721 s      (seed 11)
   windows covered: 128 of 294
   added logic cells in a covered window: 9 of 9

This run used the working build folder, not a fresh clone; the release
run is r16.
