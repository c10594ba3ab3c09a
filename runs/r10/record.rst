.. ====================================================================
.. record.rst
.. Run r10, the border-mode ECO on release 1.0
.. ====================================================================

===================================
Run r10: border-mode ECO
===================================

1 Purpose
=========

Run r10 made the release 1.1 change (border mode) as an ECO on release
1.0's final routed database, the layout of run r09, and ran the ECO
configuration's whole sign-off (``signoff/shire_tf_eco.toml``) on the
result. The ECO took four trials of ``make eco``, each about 20 seconds
of layout work, before the sign-off. The sign-off ran on the working
tree of commit 29e12c8, whose ECO script and sources equal that commit's.

2 Trials
========

The first trial placed and routed the 211 gates of the added logic,
synthesised for area, and the flow's final report read -332 ps of setup.
The select of the rebuilt head record drove 37 gates from one inverter
(slew 331 ps), and ``head[0]`` of the request queue, a release 1.0
register on the lookup's critical path, took 38 more loads, which cost
its own paths 120 ps.

.. code-block:: text

   eco_border214/Y (INVx1_ASAP7_75t_R)   fanout 37   slew 331.5   575.8
   eco_border218/Y (NOR2x1_ASAP7_75t_R)  fanout 37   slew 325.5   848.8
   u_issue.outside_s1$_DFFE_PP_/D                                 1559.3
   -332.0   slack (VIOLATED)

The added gates are now synthesised against budgets of their own
(``eco/border_logic.sdc``, a fanout of 10 at most), and every release
1.0 net that several added gates read gets one buffer. The second trial
gave -13.5 ps at the new flag register, whose gated clock arrives 58 ps
before the request queue's, and a hold miss of 6.9 ps on a new scan
link between flops on different clock nets. The ECO script now puts each
new flop into a chain link whose flops share its clock net, behind a
hold buffer, and repairs the new paths with every start cell and net
held. The fourth trial's final report read +18.7 ps of setup and
+4.9 ps of hold, the figures of release 1.0.

The first sign-off attempt stopped at the netlist reader, because a new
hold buffer and its output net had one name. New nets now carry a
suffix of their own.

3 Result
========

The whole sign-off of the ECO configuration passed every check but
``record``, which failed because ``runs/signoff.csv`` held no row for
the configuration yet. A second whole run with ``--record`` then gave
SIGNOFF PASS (29 checks) and wrote the configuration's rows into
``runs/signoff.csv``, with the figures of the first run. Its testbench
sources were renewed under the build folder while it ran, as the
patched bench was being finished, so the release run repeats every
check on the committed bench.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  rtl          7 of 7 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 1794 s
   PASS  mutants      2 of 2 items passed, 1979 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shire_tf_eco: run once with --record, and commit it

   (second run, --record)
   PASS  mutants      2 of 2 items passed, 2216 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS shire_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO layout all passed (gated flops 99.9%, 12,636 of
12,654; idle power 2.4%, 0.513 of 21.274 mW; scan shift through all 16
chains; utilization 53.08% at the start and 56.73% final; SLVT 6.4% of
55,169 cells; every SRAM at 2.83 mW or more in the drop run), as did the
equivalence of the ECO netlist with the patched RTL (``make eco-lec``,
EQUIVALENT) and the ECO's views with their read-back (``make
eco-views``).

4 Before and after
==================

The table compares the ECO layout with release 1.0 (run r09). Sign-off
figures are those of sign-off's own report; power at TT comes from the
project's power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r09)
     - ECO (r10)
   * - Cells added, moved, removed, resized
     - n/a
     - 255, 0, 0, 0
   * - Nets rerouted
     - n/a
     - 575
   * - Placed cells
     - 54,914
     - 55,169
   * - Cell area
     - 9,779 um2
     - 9,806 um2
   * - Setup slack, SS func
     - +30.3 ps
     - +27.9 ps
   * - Setup slack, SS shift
     - +5.55 ns
     - +5.55 ns
   * - Hold slack, FF
     - +5.5 ps
     - +5.5 ps
   * - Clock skew, SS
     - 35.2 ps
     - 36.4 ps
   * - Power, sign-off
     - 43.7 mW
     - 43.7 mW
   * - Standard cells at TT, full load and idle
     - 21.262 and 0.513 mW
     - 21.274 and 0.513 mW
   * - Static drop
     - 1.44%
     - 1.44%
   * - DRC
     - 0 (59 of 294 windows)
     - 0 (59 of 294 windows)
   * - Scan chains 2 and 7
     - 790 and 791 flops
     - 791 and 793 flops

The 255 added cells are the added logic after repair (3 flops, 3 hold
buffers, the input buffers and about 230 gates). Sign-off counts 575 nets
rerouted, against the 359 nets whose pins the ECO script changed,
because the router also reroutes neighbours.

5 Not checked
=============

Sign-off's DRC samples 59 of the 294 windows, and nothing shows that
the added cells lie in one of them. Sign-off's builds of the bench do
not hold the clock gate watcher, so mutant 103 survives there as in
release 1.0. The power check runs release 1.0's clamp-mode workload on
the ECO netlist.
