.. ====================================================================
.. record.rst
.. Run r20, release 1.3 final layout and its sign-off
.. ====================================================================

===================================================
Run r20: release 1.3 final layout and its sign-off
===================================================

1 Purpose
=========

Run r20 is the final layout of release 1.3 and its recorded sign-off.
It is layout L14 of run r19 with every signal pin copied from release
1.0's placed DEF (``flow/pins_from_def.tcl``), built by
``make clock-power-final`` at commit 50e8b80 (the flow files are those
of the release commit 7adffb8). Its final DEF and netlist have sha256
``9a14888052b7608b...`` and ``196778f6d8ef532b...``; a scratch build of
the same flow in another folder gave the same files.

2 Sign-off
==========

``signoff run signoff/shire_tf_clock_power.toml -j 8 --record`` passed
in 25 minutes and wrote the configuration's rows into
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 190 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  clocks       10 of 10 items passed, 768 s
   PASS  power        3 of 3 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1518 s
   SIGNOFF PASS shire_tf_clock_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against release 1.2's (run r16) are given below.

.. code-block:: text

   Figure                                   Release 1.3   Release 1.2
   Setup at SS, func                          +32.5 ps      +27.8 ps
   Hold at FF, both modes                      +8.4 ps       +4.5 ps
   Setup in shift at SS                       +5.55 ns      +5.55 ns
   Mean clock arrival, SS / TT / FF   292.2 / 210.2 / 165.3 ps   292.0 / 212.0 / 167.4 ps
   Skew between registers, SS                  96.4 ps       35.7 ps
   Farthest port register from the mean        33.9 ps       15.8 ps   (at most 50)
   Register clock pin edge, TT                 41.6 ps       26.0 ps   (at most 60)
   Clock tree power, sign-off's run            6.55 mW       9.40 mW
   Static drop (2 mW added to each SRAM)       1.78 %        1.80 %
   Placed cells                                54,368        55,178
   Mutants, all / control                   100 % / 90 %  100 % / 90 %

An earlier sign-off of layout L14, with the pin placer's own pins,
failed only its ``frozen`` check (run r19, section 4) and the record
check, for want of a recorded row.

3 Own checks, proofs and targets
================================

``make clock-power-own-checks``, ``make clock-power-lec-placed`` and
``make clock-power-lec-final``, the target checks and ``make
clock-power-views`` all passed:

.. code-block:: text

   PASS  gated flops 99.9% (12636 of 12654, at least 90%)
   PASS  idle power 2.0% of full load (0.375 of 18.486 mW standard cells at TT, at most 15%)
   PASS  scan shift: 16 chains, 12654 flops, every pattern at scan_out after exactly its chain length
   PASS  starting utilization 53.11% at the floorplan, 53.05% planned (52.5 to 53.5%)
   proof of the placed netlist: equivalent (exit 0)
   proof of the final netlist: equivalent (exit 0)
   PASS  idle power of the block 1.407 mW (at most 1.500 mW)
   PASS  full-load power of the block 34.374 mW (at most 35.000 mW)
   PASS  SRAM idle power 1.031 mW (within 5% of 8 x leakage, 1.031 mW, so at most 1.083 mW)
   PASS  clock tree at full load 6.700 mW (at most 7.000 mW)
   PASS  standard cells at full load 18.486 mW (at most 19.000 mW)
   PASS  mean arrival slow 292.1 ps over 12654 registers, reference 291.5 ps, +0.6 ps (within 5 ps)
   PASS  mean arrival fast 164.7 ps over 12654 registers, reference 166.7 ps, -2.0 ps (within 5 ps)
   PASSED: SLVT 6.6% of 54368 cells (at most 32%)
   PASSED: every SRAM carries at least 2.0 mW in the drop run, 2.0 mW of it added by signoff/shire_tf_clock_power.toml

The views' read-back printed 88 PASS lines and no FAIL. The power
reports split the clock tree as below (full load, mW), against 9.388 mW
in release 1.2 (run r17).

.. code-block:: text

   Part                          Cells   Internal  Switching    Leakage      Total    Share
   Trunk and leaf buffers          403     1.1346     2.6869     0.0008     3.8223    57.1%
   Root buffers behind gates        67     0.1978     0.3563     0.0002     0.5542     8.3%
   Inferred gates                 1993     1.3270     0.9005     0.0007     2.2283    33.3%
   RTL gates                        29     0.0363     0.0450     0.0001     0.0814     1.2%
   SRAM gates                        8     0.0105     0.0029     0.0000     0.0134     0.2%
   Clock tree                     2500     2.7062     3.9916     0.0017     6.6995   100.0%

4 Trial read by arrival group
=============================

``make clock-power-trial`` read the final layout (extracted wires) and
its clock tree step's database (placement wires, after the tree's own
hold repair). The registers fall into four groups by the cells between
them and the nearest gate. On the final layout:

.. code-block:: text

   Group                  Registers   Mean SS   Mean FF   Worst hold FF (both modes)
   Inferred gate alone       11,987     292.2     164.6      9.1 ps
   RTL gate subtree             601     287.7     164.8     10.7 ps
   Inferred gate, buffer         48     330.8     189.4     14.9 ps
   No gate (u_stall)             18     285.9     160.3     12.7 ps

   SRAM inputs (592)       worst hold at FF 19.1 ps (channel[3] wd_in[6]), at SS 102.9 ps
   held_word bits (512)    worst setup at SS 747.0 ps, worst hold at SS 43.4 ps and at FF 103.9 ps

On the tree step's database the worst SRAM input held 8.1 ps at FF and
every group at least 8.0 ps, the repair's margin.

5 Not checked here
==================

The release run of all four releases (run r21) is a separate run. The
DRC deck ran on sign-off's default draw of windows only.
