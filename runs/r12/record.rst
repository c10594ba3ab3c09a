.. ====================================================================
.. record.rst
.. Run r12, releases 1.0 and 1.1
.. ====================================================================

====================================
Run r12: release 1.1, commit f7009f8
====================================

1 Purpose
=========

Run r12 is the release run of Shire-TF 1.1 at commit f7009f8. That
commit differs from c58fa2b (run r11) in the testbench and the sign-off
configurations only: the models of the two clock gate cells report
their pulses to the bench, and both configurations name them under
``[sim] models``, so that the idle clock check runs in sign-off's own
builds and its mutant draw catches mutant 103 (test plan, sections 3
and 7.2). No file that synthesis or the layout reads changed.

A fresh clone of f7009f8, beside the folder of locked files, with an
empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``, as run r11 did.

2 Result
========

Both configurations gave SIGNOFF PASS with the release bars, with
nothing listed in ``signoff/pending``, and every own check passed on
both layouts. Excerpt of the sign-off target's output:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2008 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_L, ICGx2_ASAP7_75t_L
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2329 s
           note: survivor 113 (control): rtl/tf_bank.v:63: channel[4].u_bank.stall inverted in '~stall', in the logic of channel[6].u_bank.held_clear
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASSED: every SRAM carries at least 2.0 mW in the drop run

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 2051 s
           note: simulated by the project's own models: ICGx2_ASAP7_75t_L, ICGx1_ASAP7_75t_L
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  mutants      2 of 2 items passed, 2313 s
           note: survivor 113 (control): .../build/eco/src/rtl/tf_bank.v:63: channel[4].u_bank.stall inverted in '~stall', in the logic of channel[6].u_bank.held_clear
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.274 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  final utilization 56.73% (reported, no limit)

Mutants, from each configuration's report: 30 of 30 over all modules
(100%) and 19 of 20 in control logic (95%), mutant 103 caught by the
``workload`` run, 113 the one survivor; in run r11 control was 18 of 20
(90%). Coverage: release 1.0 100% of lines (507) and 97.6% of branches
(240 of 246); the patched RTL 100% (517) and 97.7% (251 of 257).

The other figures equal run r11's: release 1.0 setup +30.3 ps at SS,
hold +5.5 ps at FF, 54,914 placed cells, power 43.7 mW, drop 1.44%;
the ECO 255 cells added and none moved, 575 nets rerouted, setup
+27.9 ps, hold +5.5 ps, 55,169 placed cells, power 43.7 mW, drop 1.44%.
Release 1.0's final DEF and netlist, and the ECO's, equal those of the
build from which runs r10 and r11 were recorded, byte for byte. The
sign-off target took 87.6 minutes for both configurations.

``make views`` then wrote and read back the views of both releases in
3.6 minutes (``check-views: every view read back`` for each), with the
ECO's power reports at 43.950 mW full load (21.274 mW standard cells)
and 23.064 mW idle (0.513 mW standard cells) at TT.

CI of f7009f8, run in a clone with an empty home folder, passed 23 of
23 steps in 25.8 minutes, at a lower priority beside this run.

3 More DRC draws on the ECO layout
==================================

Sign-off's DRC deck runs on 59 of the die's 294 windows, drawn at
random. On the ECO layout of this run, ``signoff run
signoff/shire_tf_eco.toml --only drc --seed N`` was run for the seeds 2
to 11, each with its own ``--out``; every draw passed (``PASS drc 3 of 3
items passed``, 0 violations). Reading the window clips in each draw's
folder with ``scripts/drc_windows.py``, which takes the windows as the
tiles of a 21 x 14 grid over the die (9.87 um square; in two draws two
clips fell in one tile, so the grid is an approximation), the eleven draws
together covered 202 of the 294 windows, and every one of the 245 logic
cells that the ECO added lies in a covered window (the default draw
alone held 92 of them). The wires of the 575 rerouted nets were not
mapped to windows, and 92 windows were in no draw.

4 Not checked
=============

The two clock gate cells are simulated by the project's models in
sign-off's gate-level runs (its note above), so its own model of them is
not exercised there; their function was read from the kit's Verilog
model, not proved. The weak points of run r11 other than mutant 103
hold here too (README, section 2).
