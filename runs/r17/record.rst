.. ====================================================================
.. record.rst
.. Run r17, clock tree power of release 1.2 by part
.. ====================================================================

================================================
Run r17: clock tree power of release 1.2 by part
================================================

1 Purpose
=========

Run r17 measures where the clock tree power of release 1.2 goes, before
any change of release 1.3. It replaces the estimate in section 14.1 of
the implementation plan, which split sign-off's power run of release
1.0, with the project's own power reports on release 1.2's final
layout. The layout is that of commit 0e8317a, and its final netlist,
DEF and SPEF are byte-equal to those of run r16 (sha256 befc5f0e...,
3ae9a47f... and 8bdb84df...). Every figure below is at TT with the
locked workload (``+test=idle_clocks``, seed 1, 1.000 ns period), in
the full-load window of 10,808 clocks and the idle window of 2,000
clocks.

2 What was run
==============

No layout, simulation or sign-off step was run. The work folder of
release 1.2's power reports, with its layout copies and the activity
of run r16 (``load.saif``, ``idle.saif`` and ``workload.log``), was
copied to a scratch folder. The power script then ran in the
place-and-route tool with the variables of ``mk/power.mk`` and
``POWER_THREADS=4`` (9 s), and ``checks/power_report.py`` wrote both
reports with the same arguments as the ``power-reports`` target. The
scripts are those changed together with this record. They add to each
report the tables below, a table of every clock gate beside it, and
the pin activity of the clock tree and registers, and they write the
cell kind into ``cells.tsv``.

The tool's group and instance power, the activity annotation and the
parasitic annotation came out byte-equal to those of the earlier
release 1.2 reports, and every table that the reports had before is
unchanged. Both reports passed with the totals of run r16:

.. code-block:: text

   PASS  power report full: 37.132 mW at TT (21.250 mW standard cells), 100.0% of pins annotated, groups, units and clock tree parts add up to the total, 2030 gates and 12654 flops with activity
   PASS  power report idle: 1.435 mW at TT (0.404 mW standard cells), 100.0% of pins annotated, groups, units and clock tree parts add up to the total, 2030 gates and 12654 flops with activity

``make power-reports-bad`` passed. The consistent small case now has a
root buffer behind its inferred gate, and two new bad inputs are
refused with their own lines:

.. code-block:: text

   FAIL  power report full: clockgate$_1/GCLK has no activity of the window (origin propagated)
   power_reports_gate_activity: refused as expected
   FAIL  power report full: u_request.queue_gate.gate opens on 120 clock toggles of the 80 that it receives
   power_reports_gate_opens: refused as expected
   power-reports-bad: every fault refused

3 Clock tree by part
====================

The clock tree of the full-load report is split by part below, in mW.
The parts add up to the 9.388 mW of the clock tree.

.. code-block:: text

   Part                          Cells   Internal  Switching    Leakage      Total    Share
   Trunk and leaf buffers          517     1.3937     2.8409     0.0010     4.2357    45.1%
   Root buffers behind gates      2002     2.2757     1.2493     0.0117     3.5367    37.7%
   Inferred gates                 1993     1.2747     0.2590     0.0057     1.5393    16.4%
   RTL gates                        29     0.0361     0.0259     0.0001     0.0621     0.7%
   SRAM gates                        8     0.0105     0.0036     0.0000     0.0141     0.2%
   Other clock cells                 0     0.0000     0.0000     0.0000     0.0000     0.0%
   Clock tree                     4549     4.9907     4.3788     0.0185     9.3879   100.0%

In the idle window every unit gate is closed, and the 0.284 mW of the
clock tree is nearly all trunk:

.. code-block:: text

   Part                          Cells   Internal  Switching    Leakage      Total    Share
   Trunk and leaf buffers          517     0.1107     0.1380     0.0018     0.2506    88.3%
   Root buffers behind gates      2002     0.0000     0.0000     0.0137     0.0137     4.8%
   Inferred gates                 1993     0.0000     0.0000     0.0055     0.0055     1.9%
   RTL gates                        29     0.0109     0.0000     0.0001     0.0110     3.9%
   SRAM gates                        8     0.0030     0.0000     0.0000     0.0030     1.1%
   Clock tree                     4549     0.1246     0.1380     0.0211     0.2838   100.0%

The plan's split of release 1.0 is compared with the measurement in
the following table (full load, mW).

=========================  ==========================  ==========================
Part                       Plan, release 1.0           Run r17, release 1.2
                           (cells, int., sw., total)   (cells, int., sw., total)
=========================  ==========================  ==========================
Trunk and leaf buffers     524, 1.41, 2.89, 4.30       517, 1.39, 2.84, 4.24
Root buffers behind gates  1,994, 2.24, 1.15, 3.40     2,002, 2.28, 1.25, 3.54
Inferred gates             1,993, 1.39, 0.25, 1.65     1,993, 1.27, 0.26, 1.54
RTL gates                  29, 0.04, 0.03, 0.06        29, 0.04, 0.03, 0.06
SRAM gates                 none                        8, 0.01, 0.00, 0.01
Clock tree                 9.41                        9.39
Inferred gates open        about 39% of clocks         19.5% of clocks
Root buffer saving         about 2.4                   2.32 (inferred gates only)
=========================  ==========================  ==========================

The root buffers are split below by the gate in front of them. The
saving estimate of each row is the buffers' internal power plus the
share of the gate's switching that their input pins take.

.. code-block:: text

   Gate                          Cells   Internal  Input pin        Sum
   Inferred gates                 1953     2.1011     0.2173     2.3185
   RTL gates                        41     0.1534     0.0168     0.1702
   SRAM gates                        8     0.0212     0.0024     0.0236
   Root buffers                   2002     2.2757     0.2366     2.5123

Of the 1,993 inferred gates, 1,929 drive one root buffer, 24 drive one
root buffer with leaf buffers below it and 40 drive their flops
directly. A root buffer takes 5.9 fJ of internal energy on each clock
that its gate passes, not the 2.9 fJ that the plan assumed, which is
why the plan's 39% open fraction was about twice the measured one.

4 Inferred gates
================

Every inferred gate clocks 4 to 8 flops through its buffers, and no
larger group was found.

.. code-block:: text

   Flops           Gates   Flops    Share
   4                  33     132     1.7%
   5                 538    2690    27.0%
   6                 742    4452    37.2%
   7                 679    4753    34.1%
   8                   1       8     0.1%
   Total            1993   12035   100.0%

The open fraction of a gate is the toggle count of its output over that
of its clock input in the full-load window. Its distribution is given
below. The per-gate rows of this window are kept in ``gates_full.tsv``
beside this record.

.. code-block:: text

   Open on passed      Gates   Flops    Share
   no clock passed         0       0     0.0%
   never open              4      24     0.2%
     0 to  10%          1232    7049    61.8%
    10 to  20%            12      68     0.6%
    20 to  30%            89     593     4.5%
    30 to  40%             0       0     0.0%
    40 to  50%           431    2936    21.6%
    50 to  60%            39     266     2.0%
    60 to  70%            60     384     3.0%
    70 to  80%            36     192     1.8%
    80 to  90%            80     464     4.0%
    90 to 100%            10      59     0.5%

   Open on passed clocks, flop-weighted mean    22.5% over 1993 gates that passed a clock
   Open on window clocks, flop-weighted mean    19.5% of 10808 clocks

The 19.5% matches one load per sample at 5.135 clocks per sample. The
bank gates are open on about 16% of the clocks that they receive, the
brick tag gates on 4.4% and the request gates on 5.3%. The gates of the
engines and the select network are open on about 43% of the clocks that
their unit gate passes, and those of the tree on 38%. Ten gates (59
flops in ``u_result``, ``u_select``, ``u_tree`` and the four engines)
open on every clock that they receive, so their enable adds nothing to
the unit gate above them. The four gates that never open hold 24 flops
of ``u_result``.

5 Register clocking
===================

The registers of each unit are counted by the gate above them in the
excerpt below, with the share of the window's clocks on which they get
an edge, the share of those edges on which their output does not
change, and their internal energy per edge.

.. code-block:: text

   Unit                     Flops  Inferred  RTL only  No gate   Clocked  Unchanged  fJ/edge
   channel[0].u_bank          872       826        46        0     18.9%      71.4%     2.24
   trilinear[0].u_engine      699       699         0        0     39.4%      68.9%     1.67
   trilinear[1].u_engine      429       429         0        0     39.7%      53.4%     1.92
   u_brick_tags               948       805       143        0     17.0%      96.8%     1.25
   u_issue                    861       859         2        0     11.2%      89.0%     1.38
   u_miss_fill                373       368         3        2      4.0%      58.1%     1.94
   u_request                  355       276        78        1     10.2%      86.7%     1.45
   u_result                   100        96         3        1     20.9%      73.9%     1.73
   u_select                   638       634         4        0     39.7%      57.9%     1.87
   u_stall                     14         0         0       14    100.0%      99.9%     1.26
   u_tree                     403       403         0        0     34.9%      67.1%     1.72
   Total                    12654     12035       601       18     22.7%      68.9%     1.97

The other seven banks read within 0.7 points of bank 0, and engines 2
and 3 within 0.1 point of engine 1. Of the 12,654 flops, 12,636 (99.9%)
are behind a gate. In the idle window only the 14 flops of ``u_stall``
and a few flops of ``u_miss_fill``, ``u_request`` and ``u_result`` are
clocked, every edge leaves the output unchanged, and a flop takes
1.28 fJ of internal energy per such edge.

6 What the figures mean for release 1.3
=======================================

Removing the root buffers behind the inferred gates saves at most
2.32 mW (2.10 mW internal and 0.22 mW of input pin switching), and
2.51 mW with those behind the RTL and SRAM gates. From 9.388 mW, the
first leaves a clock tree of 7.07 mW against the 7.0 mW target, so at
least 0.07 mW must still come from the trunk, the gates or the leaf
buffers. The standard cells would fall from 21.25 to 18.93 mW (target
19.0 mW) and the block from 37.13 to 34.81 mW (target 35.0 mW). These
estimates leave out the change in each gate's own power when it drives
its flops directly, and the 24 gates with a subtree keep at least part
of it.

The inferred gates cost 3.22 mW of their own (internal power, leakage
and the 1.93 mW of switching that their clock pins take on the nets
that drive them), 1.81 fJ on average on each clock that they receive. A
gate saves, on each clock that it closes, the energy of the tree behind
it on an open clock plus 1.28 fJ for each flop. Taken from
``gates_full.tsv`` on this basis, 45 inferred gates (204 flops, open on
71% to 100% of their passed clocks) save less than they cost, by 0.04
mW in all. With the root buffers gone, 84 gates (438 flops) do, by 0.07
mW. The multiplexers that would hold those flops without a gate are not
counted. Dropping gates is therefore worth less than 0.1 mW, and the
ten gates that open on every passed clock are the only clear case.

Of the 2.87 x 10^12 edges a second that the flops receive at full load,
68.9% leave the output unchanged. At 1.28 fJ an edge this is at most
2.53 mW of register internal power. It is an upper bound on edges that
load an unchanged value, because an edge that loads an equal new
sample counts too. The brick tags (96.8%), issue (89.0%) and request
(86.7%) units have the highest shares, and their gates are already
open on only 4% to 12% of the clocks that they receive.

7 Not checked here
==================

The reports of releases 1.0 and 1.1 were not written with the new
tables, because their power work folders are not in the build folder
and would need the workload run again. ``make views`` was not run. The
activity is that of run r16 and was not simulated again. The input pin
share of a root buffer uses the Liberty pin capacitance over the
extracted net capacitance, and the gate and flop energies per clock in
section 6 are derived from the gate table and the idle report, not
measured one by one. The SRAM figures are estimates, as in every
report.
