.. ====================================================================
.. record.rst
.. Run r13, release 1.1.1
.. ====================================================================

======================================
Run r13: release 1.1.1, commit db24f8e
======================================

1 Purpose
=========

Run r13 is the release run of Shire-TF 1.1.1 at commit db24f8e. That
commit differs from f7009f8 (release 1.1, run r12) in the testbench, its
make targets, the idle power check's first run, the sign-off
configurations and the documents: neither configuration names a cell
model under ``[sim]``, so sign-off's builds simulate the kit's clock
gate cells with sign-off's own models, and the idle clock check is the
project's own ``idle_clocks`` run (test plan, section 3; review row H1).
No file that synthesis or the layout reads changed.

A fresh clone of db24f8e, beside the folder of locked files, with an
empty build folder and an empty home folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then
``make views THREADS=8``, as runs r11 and r12 did, on a machine other
than that of run r12.

2 Result
========

Both configurations gave SIGNOFF PASS with the release bars, with
nothing listed in ``signoff/pending``, and every own check passed on
both layouts, the idle clock check of each configuration's RTL among
them. Neither ``gatesim`` check carries a note of project models: both
ran on sign-off's own models of the gate cells. Excerpt of the sign-off
target's output:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1160 s
   PASS  coverage     3 of 3 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  mutants      2 of 2 items passed, 2158 s
           note: survivor 103 (control): rtl/tf_brick_tags.v:218: 'rst | recent_valid' stuck at 1, in the logic of u_brick_tags.lookup_enable
           note: survivor 113 (control): rtl/tf_bank.v:63: channel[4].u_bank.stall inverted in '~stall', in the logic of channel[6].u_bank.held_clear
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12633 of 12651, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.262 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12651 flops, every pattern at scan_out after exactly its chain length
   PASSED: every SRAM carries at least 2.0 mW in the drop run
   PASS  idle clocks, release 1.0 RTL: 29 clock gates passed no pulse in 2000 idle clocks

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 176 s
   PASS  bench        15 of 15 items passed, 1552 s
   PASS  coverage     3 of 3 items passed, 1640 s
   PASS  gatesim      24 of 24 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2291 s
   PASS  mutants      2 of 2 items passed, 2493 s
           note: survivor 103 (control): .../build/eco/src/rtl/tf_brick_tags.v:224: 'rst | recent_valid' stuck at 1, in the logic of u_brick_tags.lookup_enable
           note: survivor 113 (control): .../build/eco/src/rtl/tf_bank.v:63: channel[4].u_bank.stall inverted in '~stall', in the logic of channel[6].u_bank.held_clear
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS shire_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 2.4% of full load (0.513 of 21.274 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  final utilization 56.73% (reported, no limit)
   PASS  idle clocks, release 1.1 patched RTL: 29 clock gates passed no pulse in 2000 idle clocks

Mutants, from each configuration's report: 30 of 30 over all modules
(100%) and 18 of 20 in control logic (90%, bar 70%), 103 and 113 the
survivors, 91, 96, 97 and 110 set aside by sign-off's rule; in run r12
control was 19 of 20 (95%), with 103 caught through the project's gate
models, which sign-off no longer takes (test plan, section 7.2).
Coverage: release 1.0 100% of lines (507) and 97.6% of branches (240 of
246); the patched RTL 100% (517) and 97.7% (251 of 257).

The idle power check's first gate-level run, ``idle_clocks``, found no
pulse at any of the 2,022 clock gates of either final netlist in the
2,000 idle clocks.

The other figures equal run r12's: release 1.0 setup +30.3 ps at SS,
hold +5.5 ps at FF, 54,914 placed cells, power 43.7 mW, drop 1.44%;
the ECO 255 cells added and none moved, 575 nets rerouted, setup
+27.9 ps, hold +5.5 ps, 55,169 placed cells, power 43.7 mW, drop 1.44%.
The sign-off target took 86.6 minutes for both configurations.

``make views`` then wrote and read back the views of both releases in
3.6 minutes (``check-views: every view read back`` for each), with
power reports at TT of 43.938 mW full load (21.262 mW standard cells)
for release 1.0 and 43.950 mW (21.274 mW) for the ECO, and 23.064 mW
idle (0.513 mW standard cells) for both.

CI of db24f8e, run in a clone with an empty home folder at a lower
priority beside this run, passed 25 of 25 steps in 22.6 minutes; the
two idle clock steps took 3 seconds of it.

3 Layouts against run r12
=========================

The final DEF and netlist of run r12 were not kept: layouts are never
committed, r12 recorded no digest of them, and it ran on another
machine. Their byte equality with this run can therefore not be shown
directly. What was compared:

* Every figure that ``runs/signoff.csv`` holds for either configuration
  (20 each: cells, areas, wire length, slacks, power, endpoints and the
  bench figures), read from each ``report.json`` of this run, equals the
  recorded value to the six significant digits that the file keeps.
  Release 1.0's were recorded in run r04 and the ECO's in run r10, and
  run r12 rebuilt run r10's layouts byte for byte (run r12 record);
  sign-off's ``record`` check, which allows 2%, passed for both.
* The ECO layout's picture, made by ``make picture`` from this run's
  ECO DEF, has the same pixels as ``runs/r12/layout.png``
  (ImageMagick's ``compare -metric AE`` gives 0 and both images have
  the same pixel signature); only the dates in the PNG text differ.
* The pin table and the scan chain table of the integration notes,
  which ``make doc-tables`` writes from release 1.0's final DEF, netlist
  and chain table, came out unchanged from the committed ones.
* A second build of the same flow inputs in the working tree on this
  machine gave the same four files as this run's clone, byte for byte.

The digests below let the next release compare byte for byte.

.. code-block:: text

   6087fadcdb2b49c2bec84d7da7a6de1f8ea0d6cd33db86602630d9c450496cf1  build/shire_tf/final/shire_tf.def
   8590e54ad48a6625ebca9217a811bf5f5d5fba9194c2d6b0242d64ca19ddeac7  build/shire_tf/final/shire_tf.v
   2f5f8b8f8cef468cea3491548a0021d121eab340c21c1fbc76914df053159221  build/eco/final/shire_tf.def
   064d5c56199e993327c8d6070d4d84eb04e494199b6cf767e8301918efa62d73  build/eco/final/shire_tf.v

4 More DRC draws on release 1.0's layout
=========================================

Sign-off's DRC deck runs on 59 of the die's 294 windows, drawn at
random. On release 1.0's final layout, equal byte for byte to this
run's, ``signoff run signoff/shire_tf.toml --only drc --seed N`` was run
for the seeds 2 to 11, each with its own ``--out``, two at a time; every
draw passed (``PASS drc 3 of 3 items passed``, 0 violations, 10.7 to
12.4 minutes each). ``scripts/drc_windows.py``, given release 1.0's
final DEF as both start and final, counts the windows: the eleven draws
together covered 202 of the 294 windows, the same windows as on the ECO
layout in run r12, since the draw depends on the seed alone, and 92
windows were in no draw.

5 Not checked
=============

The idle clock check runs on the project's models of the two gate
cells, whose function was read from the kit's Verilog model, not proved;
sign-off's builds do not run it. Mutants 103 and 113 survive sign-off's
draw (test plan, section 7.2). The weak points listed in the README,
section 2, hold here too.
