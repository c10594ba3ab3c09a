.. ====================================================================
.. own_checks.rst
.. Project checks of the targets outside sign-off
.. ====================================================================

==========================
Shire-TF project checks
==========================

1 Checks
========

Sign-off judges function, equivalence, timing, layout, drop and the
rule decks. The Shire-TF statement of work sets four more targets, and
the project checks them with its own scripts in ``checks/``. Each script
reads the files that it is given, prints what it measured and ends with
one line that starts with ``PASS`` or ``FAIL``. A script that cannot
read its inputs or run its tools fails.

The checks are listed below with their limits.

=====================  ==================================  ===================  ==============================
Check                  Target                              Limit                Make target
=====================  ==================================  ===================  ==============================
Gated flops            flops clocked through a clock gate  at least 90%         ``own-gating``
Idle power             standard-cell power, idle over      at most 15%          ``own-power``
                       full load, TT, testbench activity
Scan shift             every chain shifts its full length  exact length and     ``own-scan``
                                                           polarity
Starting utilization   cells and SRAMs over the core at    52.5% to 53.5%       ``own-utilization-start``
                       the floorplan
Final utilization      cells and SRAMs over the core in    reported only        ``own-utilization-final``
                       the final layout
=====================  ==================================  ===================  ==============================

``make own-checks`` runs all five and prints one verdict line for each,
and exits with an error if any line is ``FAIL``. Each check keeps its
full report in ``build/checks/<target>.log``. The skew and insertion
delay of the port registers are judged by sign-off's clock check and
are not repeated here.

2 Inputs
========

By default the checks read the latest layout. That is the final set in
``build/shire_tf/final/`` once ``make final`` has written it, and the
placed set (``place.v``, ``place.def``) before that. Any input can be
given on the make command line, as listed below.

=====================  ===============================================  ================================
Variable               Default                                          Used by
=====================  ===============================================  ================================
``CHECK_STAGE``        ``final`` when the final DEF exists, else        all
                       ``place``
``CHECK_NETLIST``      netlist of that stage                            gating, power, scan
``CHECK_DEF``          DEF of that stage                                power, final utilization
``CHECK_SPEF``         SPEF beside the DEF, if there is one             power
``CHECK_SDC``          ``constraints/func.sdc``                         power
``CHECK_CHAINS``       ``build/shire_tf/scan_chains.txt``               scan
``CHECK_HIERARCHY``    ``build/shire_tf/synth/hierarchy.tsv``           gating (module names)
``CHECK_FLOORPLAN``    ``build/shire_tf/floorplan.odb``                 starting utilization
``CHECK_OUTLINE``      ``flow/outline.mk``                              starting utilization
``CHECK_THREADS``      3                                                power
=====================  ===============================================  ================================

``make own-checks`` first copies its inputs into ``build/checks/inputs``,
so that a layout run cannot change them between two checks, and takes
about two minutes with three threads. Note that a netlist and a DEF
given by hand must come from one run. The power check compares their
instances and stops if they differ.

3 Gated flops
=============

``checks/gated_flops.py`` reads a flat gate netlist and the TT Liberty
of the sequential and buffer libraries in every Vt, from which it takes
the flops, the integrated clock gates and their pins, and the buffers
and inverters. The clock pin of every flop is traced back through
buffers and inverters only. A flop is gated when the trace ends at the
gated clock output of a clock gate whose enable is not a constant. A
trace that ends at the clock port, at any other cell or at a gate held
open leaves the flop ungated. A flop behind two gates in series counts
once.

The report gives the number of gates and flops, lists the ungated flops
by module (from the synthesis hierarchy table when it is given) and the
source of each ungated clock.

4 Idle against full-load power
==============================

4.1 Method
----------

``checks/power_run.sh`` measures the power of two windows of the
testbench's sustained workload run (``+test=workload``) on the gate
netlist. The run prints the window edges as figures. The full-load
window runs from ``load_start_ns`` to ``load_end_ns``, from the
configuration packet to the last result. The idle window runs from
``idle_start_ns`` to ``idle_end_ns``, the 2,000 clocks after the queue
has drained, with the clock running.

The steps are the following:

1. The netlist, DEF, SDC and SPEF are copied into ``build/checks/power/in``,
   and ``checks/layout_match.py`` confirms that the netlist and the DEF
   hold the same instances of the same cells.
2. ``checks/cell_models.py`` writes the cell models under
   ``build/checks/power/models``. The logic cells are copies of the
   platform's Verilog models, renamed for the LVT and SLVT cells. The
   platform's flop models rest on primitives that it does not ship, so
   flops and latches are written from their Liberty function, and every
   clock gate takes the form of the project's clock gate model
   (``tb/models/tf_cells.v``). None of these copies is committed.
3. The testbench is built on the netlist, the cell models and the
   project's SRAM model (``tb/models/fakeram_256x64.v``) by
   ``$(VERILATE)`` with Verilator's options and the driver
   ``checks/power_harness.cpp``. Its ``idle_clocks`` run, the workload
   run followed by the idle clock check (section 7), must end with
   ``BENCH PASS`` at the 1 ns period, with no gate pulse in the idle
   window.
4. The ``workload`` run, the same stimulus without the gate check, is
   repeated once for each window edge, and each repeat writes
   a SAIF file from time 0 to its edge. ``checks/saif_window.py`` takes
   the difference of two such files as the activity of a window.
5. The layout tool's timing engine reads the TT Liberty of every Vt and
   the SRAM, the DEF, the SDC and the SPEF, or estimates the parasitics
   from the placement with the platform's layer resistance and
   capacitance when no SPEF exists. It reads each window's SAIF under the
   scope ``TOP/shire_tf_tb/dut`` and reports its power
   (``checks/power.tcl``).
6. ``checks/power_ratio.py`` takes the standard-cell power as the sum of
   the sequential, combinational and clock groups, which leaves out the
   SRAMs, and judges the idle share.

Every window edge has its own run because the SAIF writer counts state
durations from time 0 even when the file is opened later, in the
simulator's build as in Verilator 5.046, and two Verilator writers on one
model were seen to lose each other's changes. The difference of two
cumulative files is exact.

4.2 Conditions
--------------

The check fails when less than 95% of the pins of either window carry
activity from the SAIF, or when more than 1% of the nets have no
parasitics in the SPEF. The whole workload is simulated, so no shorter
window is taken. The SRAM has a typical view only, so the load that it
puts on its drivers is typical, and every figure of this check is an
estimate. Before the clock tree exists, the clock from the port to the
unit gates is ideal, so the idle figure of a placed layout is low.

5 Scan shift
============

``checks/scan_shift.py`` reads the stitched netlist and the chain order
that the stitching step writes. That file has one line for each chain,
with the chain number, its scan input port, its flops from the scan
input onward and its scan output port. The script checks the structure
first. There must be 16 chains, every flop must be on exactly one, and
each scan input must be driven, through buffers and inverters only, by
the flop or port before it. The number of inverting stages of a chain is
counted on the way. Every SDFH stage inverts, through its QN output.

The shift test (``tests/scan/scan_shift_tb.sv``) then runs in the
simulator in four states, with ``scan_en`` high and a 10 ns clock, and
with the platform's cell models as in section 4. It first shifts zeros
for the longest chain plus 96 clocks, so that no flop stays unknown, and
then shifts an independent pseudo-random sequence into every chain for
as many clocks. For each chain it tries every delay and both
polarities. A chain passes when its scan output carries no unknown bit
and exactly one delay matches, which must be the chain length with the
polarity of its inverting stage count. A chain is named as failed with
what it did instead.

6 Utilization
=============

``checks/utilization.py`` takes the core as the bounding box of the
placement rows and the cell areas from the LEF views. Standard cells and
SRAMs count, while taps, fill and decaps are reported apart. At the
start the floorplan database is first written out as DEF by the layout
tool (``checks/odb_to_def.tcl``). The floorplan figure must lie within
52.5% and 53.5%, and so must the figure planned at the first synthesis
in ``flow/outline.mk``. The final figure is read from the final DEF and
is reported without a limit.

7 Four-state reset simulation and idle clocks
=============================================

The four-state reset simulation is the testbench's own run
(``make reset-x``). It starts with every flop unknown and fails if a
control output stays unknown after the minimum reset. ``make
reset-x-bad`` shows it failing on a copy of the RTL whose ``req_ready``
misses its reset (test plan, section 5).

The idle clock check is the testbench's own run ``idle_clocks``: the
sustained workload, then 2,000 idle clocks in which no clock gate may
pass a pulse (specification, section 5). It observes the output of
every clock gate cell through the project's models of the two gate
cells (``tb/models/tf_cells.v``), which count themselves and report each
pulse while the bench marks the block idle, and it fails when no gate
reports. It runs on these builds:

* release 1.0's RTL (``make idle-clocks-rtl``, 29 gates) and the patched
  RTL of release 1.1 (``make eco-idle-clocks``, 29 gates); ``make
  idle-clocks`` runs both, in CI, and ``make signoff`` runs each among
  its configuration's own checks;
* the final netlist of each release (2,022 gates), inside the idle power
  check (section 4), whose first gate-level run is ``idle_clocks``.

Sign-off's builds take the kit's models of the gate cells, so they do
not run this check, and ``design.json`` does not list the run. ``make
idle-clocks-bad`` shows it failing twice: on a build whose gate models
have their reports stripped (``no clock gate cell reports its pulses``)
and on a copy of the RTL with sign-off's mutant 103 seeded, the lookup
gate's enable stuck at 1 (``clock pulses passed 29 gates in 2000 idle
clocks, the first at shire_tf_tb.dut.u_brick_tags.lookup_gate``).

8 Refusals
==========

Every check has been seen to fail on a bad input. ``make
own-checks-bad`` runs the cases below and passes only when each check
exits with an error and prints the expected line.

=======================  =========================================  ========================================
Make target              Bad input                                  Expected line
=======================  =========================================  ========================================
``own-gating-bad``       ``tests/cases/gating_bad``, seven flops,   ``FAIL  gated flops 28.6%``
                         two behind a gate, one behind a gate
                         held open, one on a logic gate
``own-utilization-bad``  ``tests/cases/utilization_bad``, a         ``FAIL  starting utilization 59.37%``
                         floorplan filled to 59%
``own-power-bad``        ``tests/cases/power_bad``, reports of a    ``FAIL  idle power 26.``
                         block whose clock tree stays on when idle
``own-scan-bad``         a copy of the netlist, made at run time,   ``simulation: FAIL  chain 5:``
                         with the scan input of the 300th flop of
                         chain 5 tied to ``scan_en``
=======================  =========================================  ========================================

The power case is made of the two power reports and the annotation
lines, so it tests the judgement and not the simulation behind it.

9 Results
=========

The results of ``make own-checks`` on the final layout of run r07
(54,914 placed cells, extracted SPEF) are given below. They equal those
of run r05.

=====================  ===========================================================  =========
Check                  Measured                                                     Verdict
=====================  ===========================================================  =========
Gated flops            12,633 of 12,651 flops (99.9%)                               PASS
Idle power             0.513 of 21.262 mW standard-cell power (2.4%), estimate      PASS
Scan shift             16 chains of 790 and 791 flops, 12,651 flops, each exact     PASS
Starting utilization   53.08% at the floorplan, 53.05% planned                      PASS
Final utilization      56.63%                                                       reported
=====================  ===========================================================  =========

The 18 ungated flops are the stall and reset copies of ``tf_stall`` and
the handshake registers ``req_ready``, ``res_valid``, ``miss_valid`` and
``fill_ready``, which run free by design. The power of each group and
unit in both windows is given by the power reports of the hand-off
views (integration notes, section 9). The idle clock power is the trunk
of the tree from the port to the unit gates, with the ungated flops and
the SRAM clock pins. In the gate-level run of the power check, none of
the 2,022 clock gates of the final netlist passed a pulse in the idle
window.

The same checks run on the release 1.1 ECO layout with ``make
eco-own-checks``, which points them at ``build/eco``: the ECO's final
netlist, DEF, SPEF and scan chain table, the patched RTL's hierarchy,
and release 1.0's floorplan, which the ECO keeps. The power check there
runs release 1.0's testbench, whose workload is in clamp mode. In run
r10 they gave the figures below.

=====================  ===========================================================  =========
Check                  Result, run r10 (ECO layout)                                 Verdict
=====================  ===========================================================  =========
Gated flops            12,636 of 12,654 flops (99.9%)                               PASS
Idle power             0.513 of 21.274 mW standard-cell power (2.4%), estimate      PASS
Scan shift             16 chains of 790 to 793 flops, 12,654 flops, each exact      PASS
Starting utilization   53.08% at the floorplan, 53.05% planned                      PASS
Final utilization      56.73%                                                       reported
=====================  ===========================================================  =========

10 Release 1.2
==============

The checks of section 9 run on the release 1.2 ECO layout with ``make
sram-gate-own-checks``, which points them at ``build/sram_gate`` as
section 9 does for release 1.1. Release 1.2 adds the checks below, all
run by ``make sram-gate-signoff`` and, where they need no layout, in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it judges
     - Bad input (target)
   * - Power targets (``checks/power_targets.py``)
     - from the idle power check's analysis at TT of the final netlist:
       idle power of the block at most 2.0 mW, full-load power at most
       39 mW, SRAM idle power within 5% of eight times the SRAM's
       leakage, read from its Liberty
     - release 1.1's group totals, which miss all three
       (``sram-gate-power-targets-bad``)
   * - SRAM power (``checks/sram_power.py --config``)
     - each SRAM's figure in sign-off's instance table plus the
       configuration's ``[power] macro_mw`` addition, at least 2 mW,
       both printed
     - a table of gated SRAMs under 2 mW judged without the addition,
       and release 1.1's configuration, which adds nothing
       (``sram-gate-sram-power-bad``)
   * - Proof of the placed netlist (``sram-gate-lec-placed``)
     - the netlist written after the gates are placed equals the
       release 1.2 RTL, before the routing session may start
     - the placed netlist with bank 0's gate enabled from the
       ``address_enable`` register's QN net (``sram-gate-lec-bad``)
   * - Proof of the final netlist (``sram-gate-lec-final``)
     - the final netlist equals the release 1.2 RTL
     - as above
   * - Idle clocks (``sram-gate-idle-clocks``)
     - the run of section 7 on the release 1.2 RTL, with eight gates
       more than on release 1.1's
     - bank 0's gate enable held at 1 (``sram-gate-idle-clocks-bad``)

The proofs hold ``scan_en`` at 0, as the flow's own does, so the gates'
test enable is not part of them. The placement script checks that each
gate's test enable net comes from the ``scan_en`` port through buffers
only, and sign-off's shift-mode timing times the gates with it.

In run r15 the checks gave the figures below, all at TT.

=====================  ===========================================================  =========
Check                  Result, run r15 (release 1.2 ECO layout)                     Verdict
=====================  ===========================================================  =========
Gated flops            12,636 of 12,654 flops (99.9%)                               PASS
Idle power             0.404 of 21.250 mW standard-cell power (1.9%), estimate      PASS
Scan shift             16 chains of 790 to 793 flops, 12,654 flops, each exact      PASS
Starting utilization   53.08% at the floorplan, 53.05% planned                      PASS
Final utilization      56.73%                                                       reported
Block idle power       1.435 mW (at most 2.0 mW), estimate                          PASS
Block full-load power  37.132 mW (at most 39 mW), estimate                          PASS
SRAM idle power        1.031 mW (at most 1.083 mW), estimate                        PASS
=====================  ===========================================================  =========

The gate-level idle run of the power check counted 2,030 clock gates,
eight more than on release 1.1's netlist, and none passed a pulse.

11 Release 1.3
==============

The checks of section 9 run on the release 1.3 layout with ``make
clock-power-own-checks``, which points them at ``build/clock_power``,
where the respin's floorplan, scan chains and hierarchy are its own.
Release 1.3 adds the checks below, run by ``make clock-power-signoff``
and, where they need no layout or only the placement, in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it judges
     - Bad input (target)
   * - Power targets (``checks/power_targets.py`` with the release
       1.3 limits)
     - from the idle power check's analysis at TT of the final netlist:
       clock tree at full load at most 7.0 mW, standard cells at full
       load at most 19.0 mW, the block at most 35.0 mW at full load and
       1.5 mW idle, SRAM idle power as in release 1.2
     - release 1.1's group totals, which miss all five
       (``clock-power-power-targets-bad``)
   * - Mean arrival (``checks/mean_arrival.py``)
     - the mean register arrival at SS and FF of the flow's final
       report within 5 ps of release 1.2's final layout
     - the final report of the first release 1.3 layout, 21.9 ps late
       at SS (``clock-power-arrival-bad``)
   * - Clock tree by part (power reports)
     - the parts add up to the clock group; every gate has activity in
       the window and opens on no more clock edges than it receives
     - a gate without activity and a gate opening on more edges than
       it receives (``power-reports-bad``)
   * - Proofs of the placed and final netlists
       (``clock-power-lec-placed``, ``clock-power-lec-final``)
     - each netlist equals the release 1.2 RTL, ``scan_en`` held at 0
     - (the checker's own verdict)
   * - Floorplan and Vt (``check-floorplan``, ``check_vt.py``)
     - as for release 1.0, on the respin's placed and final DEF
     - as for release 1.0

In run r20 the checks gave the figures below, all at TT.

=====================  ===========================================================  =========
Check                  Result, run r20 (release 1.3 layout)                         Verdict
=====================  ===========================================================  =========
Gated flops            12,636 of 12,654 flops (99.9%)                               PASS
Idle power             0.375 of 18.486 mW standard-cell power (2.0%), estimate      PASS
Scan shift             16 chains of 790 to 791 flops, 12,654 flops, each exact      PASS
Starting utilization   53.11% at the floorplan, 53.05% planned                      PASS
Final utilization      55.34%                                                       reported
Clock tree power       6.700 mW (at most 7.0 mW), full load                         PASS
Standard cells         18.486 mW (at most 19.0 mW), full load                       PASS
Block full-load power  34.374 mW (at most 35.0 mW), estimate                        PASS
Block idle power       1.407 mW (at most 1.5 mW), estimate                          PASS
SRAM idle power        1.031 mW (at most 1.083 mW), estimate                        PASS
Mean arrival           292.1 ps at SS (+0.6), 164.7 ps at FF (-2.0)                 PASS
SLVT share             6.6% of 54,368 cells                                         PASS
=====================  ===========================================================  =========

12 Release 1.4
==============

The checks of section 9 run on the release 1.4 layout with ``make
speed-own-checks``, which points them at ``build/speed`` and runs the
power check's workload at the 909 ps clock with the 909 ps constraints
(``CHECK_PERIOD_NS``, ``CHECK_SDC``). Release 1.4 adds or changes the
checks below, run by ``make speed-signoff`` and, where they need no
layout or only the placement, in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it judges
     - Bad input (target)
   * - Power targets (``checks/power_targets.py`` with the release
       1.4 limits)
     - at TT and 1.1 GHz: clock tree at full load at most 7.7 mW,
       standard cells at most 22.0 mW, the block at most 40.0 mW at
       full load and 1.6 mW idle, SRAM idle power as in release 1.2
     - release 1.1's group totals, which must miss four of the five,
       the clock tree among them (``speed-power-targets-bad``)
   * - SRAM power (``checks/sram_power.py --min-mw 2.2``)
     - each SRAM carries at least 2.2 mW in the drop run, the 2.2 mW
       that the configuration adds included
     - release 1.4's own drop-run table judged without the addition
       (``speed-sram-power-bad``)
   * - Mean arrival (``checks/mean_arrival.py``)
     - the mean register arrival at SS and FF within 5 ps of release
       1.3's final layout
     - as for release 1.3 (``clock-power-arrival-bad``)
   * - Proofs of the placed and final netlists (``speed-lec-placed``,
       ``speed-lec-final``)
     - each netlist equals the release 1.2 RTL, ``scan_en`` held at 0
     - (the checker's own verdict)
   * - Placement, floorplan, starting utilization and Vt of the placed
       layout (``speed-check-place``, ``speed-check-floorplan``,
       ``speed-check-vt``), in CI
     - as for release 1.0, with ``constraints/func_speed.sdc`` and the
       settings of ``flow/speed.mk`` and the files that it includes
     - as for release 1.0
   * - Endpoint slack by class (``scripts/path_classes.py``)
     - a measure, not a verdict: failing endpoints by class and unit
     - a slack row that cannot be read stops it

In run r25 the checks gave the figures below, all at TT.

=====================  ===========================================================  =========
Check                  Result, run r25 (release 1.4 layout)                         Verdict
=====================  ===========================================================  =========
Gated flops            12,636 of 12,654 flops (99.9%)                               PASS
Idle power             0.379 of 21.286 mW standard-cell power (1.8%), estimate      PASS
Scan shift             16 chains, 12,654 flops, each exact after its length         PASS
Starting utilization   53.40% at the floorplan, 53.05% planned                      PASS
Final utilization      56.26%                                                       reported
Clock tree power       7.860 mW (at most 7.7 mW), full load                         FAIL
Standard cells         21.286 mW (at most 22.0 mW), full load                       PASS
Block full-load power  38.657 mW (at most 40.0 mW), estimate                        PASS
Block idle power       1.411 mW (at most 1.6 mW), estimate                          PASS
SRAM idle power        1.031 mW (at most 1.083 mW), estimate                        PASS
Mean arrival           291.5 ps at SS (-0.6), 168.8 ps at FF (+4.1)                 PASS
SLVT share             1.7% of 56,056 cells (955)                                   PASS
=====================  ===========================================================  =========

The clock tree's miss stands in the pending list (``tb/pending``,
``speed-power-targets``) with its figure, and in the README (section 2)
with its cause; the change document, section 6, gives the attempts.
