.. ====================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ====================================================================

=========================
Shire-TF design review
=========================

1 Findings
==========

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding below states the failing case, its
severity, the fix now in the specification, and the test or run that
covers it. Rows R1 to R10 come from the first review of the plan; rows
S1 and S2 from a second one. Rows E1 to E7 come from the review of the
release 1.1 border-mode change (the change plan, before its RTL patch).
Row H1 is a finding against release 1.1's sign-off method, from a
clean clone tried before hand-off; release 1.1.1 fixes it. Rows P1 to
P3 come from the review of the release 1.2 plan (SRAM clock gating),
and rows P4 to P11 from a review of its change document by a reviewer
who had no part in it and was given only the statement of work and the
change document. Rows T1 to T5 come from the review of the release 1.3
plan (clock power recovery), and rows T6 to T21 from a review of its
change document (``doc/clock_power.rst``) by a reviewer who had no part
in it and was given only the statement of work and the change
document. Rows U1 to U5 come from the review of the release 1.4 plan
(the 1.1 GHz speed grade), and rows V1 to V12 from a review of its
change document (``doc/speed.rst``) by a reviewer who had no part in it
and was given only the statement of work and the change document.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall that starts in the clock after a bank read froze the
       read-return register, so the macro's X (or fill data) was taken
       as the word read.
     - high
     - The read path from the address register to the voxel buffer is
       never frozen (specification, section 3.3).
     - testbench run ``stalls``: result and miss stalls starting in
       each clock of a bank read (passes)
   * - R2
     - From a random start state a unit gate stayed off through reset,
       and after idle the first request was lost behind a closed gate.
     - high
     - Every gate enable includes the registered reset and the sample
       arriving; the request register has a leaf gate on the handshake
       (specification, section 5).
     - four-state reset simulation and testbench run ``reset``
       (both pass)
   * - R3
     - A bank's held word survived a refill of its slot, a configuration
       packet or reset, and was served as current data.
     - high
     - The held word has a valid bit, cleared by reset, by a
       configuration packet leaving the lookup and by the start of every
       fill (specification, section 3.3).
     - testbench run ``misses`` (passes); pipeline protocol model
   * - R4
     - The sample right behind a configuration packet was clamped with
       the old dimensions.
     - high
     - The packet loads the clamp dimensions as it enters the lookup
       register, the base, brick counts and clears as it leaves
       (specification, section 4.3).
     - testbench run ``config`` (passes); message protocol model
   * - R5
     - A clamped footprint left voxel buffer slots unwritten and the
       engines waited forever.
     - high
     - Per-bank slot masks; a pair waits only on masked slots
       (specification, sections 3.2 and 4.2).
     - testbench run ``edges`` (passes)
   * - R6
     - An offset of w1/(w0+w1) rounded to 256/256 and wrapped to 0.
     - high
     - Offsets are measured from the inner voxel and are at most 51/256
       (specification, section 2.2).
     - reference model sweep of all 256 fractions and unit test of the
       weight generator (both pass)
   * - R7
     - Request to result was 27 clocks against the limit of 26.
     - high
     - Queue bypass and rounding in the result register; 25 clocks
       counted edge by edge (specification, section 4.2).
     - reference model latency count (25 at 2 engines, 23 at 4);
       testbench latency assertion (24 worst seen, passes)
   * - R8
     - SRAM power was counted twice and one feed point per bump was too
       weak for a 3% drop.
     - high
     - Nothing added to the SRAM's Liberty power; feed points stand for
       16 um bump pads.
     - sign-off drop run (1.44% in r05, passes) and the SRAM power check of
       that run (2.83 mW each, passes)
   * - R9
     - The request port stayed open for one edge after reset took
       effect.
     - medium
     - The four handshake registers take ``rst_n`` at the pin
       (interface specification, section 5).
     - testbench run ``reset`` (passes)
   * - R10
     - Ungated fill and miss logic put the idle power and the 90% gating
       target at risk.
     - medium
     - Own gates for the fill path and the miss sequencer
       (specification, section 5).
     - gated-flop count (99.9%) and idle power run (2.4% of full
       load), both pass
   * - S1
     - A stall froze a bank's voxel buffer writes while the held word
       went on loading, so a word in flight was lost; the fill also
       needed the address register that the stall had frozen.
     - high
     - Reads in flight complete into their reserved slots and the stall
       stops only new reads; ``miss_valid`` rises two clocks after the
       stall register, so no fill write meets a read (specification,
       sections 3.3 and 4.5).
     - testbench run ``stalls`` (passes); pipeline protocol model
   * - S2
     - Gated handshake registers missed the first edge of reset, so a
       request was taken during reset; a ``req_ready`` that fell on a
       full queue could not rise again behind a handshake gate.
     - high
     - The four handshake registers are clocked from the ungated tree
       (specification, section 5).
     - testbench run ``reset`` and four-state reset simulation (both
       pass)
   * - E1
     - Border mode, ``dim_minus_one`` 63, a sample at x = 63.5: the plan
       took the fractions from the z weight generator alone, so the x
       and y outside tests saw no fraction and returned the filtered
       value.
     - high
     - Each axis takes its fraction from the D pins of its own weight
       generator's first-stage fraction registers (release 1.1 change,
       section 4).
     - patched testbench, per-axis cases one fraction step past the last
       centre; equivalence of the ECO layout with the patched RTL
   * - E2
     - The ECO had no timing step, so the new flop-to-flop path and the
       new scan links could miss hold at FF, and the rebuilt head record
       loaded the request queue's 1 GHz paths.
     - medium
     - The ECO repairs the new paths alone, puts a hold buffer before
       each new scan input and one buffer on every release 1.0 net that
       several added gates read; the layout is signed off in both
       modes at SS and FF.
     - ECO sign-off (slack, corners) and the flow's final report
   * - E3
     - If the marker were forced downstream of the side table, or on a
       tree stage that the z weight does not reach, an outside sample
       kept its value.
     - low
     - The weight is cleared at the third weight stage, which feeds
       every side table row, and the tree's z level clears its base
       from the stage that reads the z weight, with no new flop.
     - patched testbench, border runs
   * - E4
     - The plan gave no cell count.
     - low
     - Three flops and about 250 gates in the layout (section 4 of the
       change).
     - ECO sign-off, frozen check's cells added
   * - E5
     - The interface specification still said ``req_z[19:18]`` is
       ignored.
     - low
     - Interface specification, section 2.2, and specification, section
       2.1, give the edge mode.
     - (documents)
   * - E6
     - The test list left out ``dim_minus_one`` 0, where an outside
       test taken from the clamped footprint fails only at u = 0.0; nor
       did it stall the result port with outside samples in the tree,
       or queue a mode packet behind a sample that waits on a miss.
     - low
     - The cases were added to the test list (release 1.1 change,
       section 5).
     - patched testbench, border runs
   * - E7
     - The rebuilt head record must copy release 1.0's bypass select
       exactly (a lone sample after the queue drains reads the capture
       register), and each net's polarity must follow its pin.
     - low
     - The select and polarities are taken from register pins by name
       and the ECO layout is proved equal to the patched RTL.
     - equivalence of the ECO layout with the patched RTL (passes)
   * - H1
     - The kit's clock gate cells replaced in sign-off's builds: both
       sign-off configurations named the project's reporting models of
       ``ICGx1`` and ``ICGx2`` under ``[sim] models``, so sign-off's
       ``bench``, ``coverage``, ``mutants`` and ``gatesim`` runs
       simulated a model read from the kit, not proved equal to it, in
       place of sign-off's own, and its ``workload`` run failed on any
       correct model of the cells that does not report.
     - medium
     - Release 1.1.1: no cell model under ``[sim]``; the idle clock
       check is the project's own ``idle_clocks`` run, which sign-off's
       bench does not list, and mutant 103 is a listed survivor (test
       plan, sections 3 and 7.2).
     - release run r13: SIGNOFF PASS of both configurations on
       sign-off's own gate models; ``make idle-clocks`` and ``make
       idle-clocks-bad`` (both pass)
   * - P1
     - With gated SRAM clocks the workload charges each SRAM about
       1.98 mW on average, the less busy banks less. Sign-off's
       ``[power] macro_mw`` adds power in its own drop analysis but not
       to ``power/instances.tsv``, which the SRAM power check read
       against its 2 mW bar, so the check failed on a design that meets
       the assumption.
     - medium
     - The check reads the addition from the configuration, judges the
       table's figure plus the addition, prints both, and refuses a
       gated table judged without it (release 1.2 change, section 5.2).
     - ``make sram-gate-sram-power`` on the release 1.2 run and ``make
       sram-gate-sram-power-bad`` (both pass)
   * - P2
     - Every flop is an SDFH with only QN, and the ECO script of release
       1.1 takes register signals from their QN nets. A gate enabled
       from the ``address_enable`` register's own net gets the inverse:
       idle banks are clocked on every edge and every access edge is
       blocked.
     - high
     - The enable is the net on the macro's own ``ce_in`` pin, found
       from the macro's instance terminal, and the placed netlist is
       proved equal to the release 1.2 RTL before routing.
     - proof of the placed netlist (passes); ``make sram-gate-lec-bad``,
       bank 0's gate enabled from the QN net (refused, not equivalent);
       sign-off's ``gatesim`` and the idle clock check on the final
       netlist (2,030 gates)
   * - P3
     - The plan said shift-mode timing at the SRAM pins is unchanged,
       but the gate's delay is in the clock path whatever SE is. At FF
       the earliest SRAM input had about 8 ps of hold before wire delay
       and the gate takes 12 to 16 ps, so hold failed in both modes.
     - high
     - The FF hold of all 592 inputs was read in both modes on release
       1.1's layout; channel 0, whose macros keep under 20 ps, takes an
       early tap on the port net, and channel 1 keeps its tap (change,
       section 3.2). The cell and net bounds follow from it.
     - slack read of runs r14 and r15; sign-off's hold at FF in both
       modes on the ECO layout
   * - P4
     - The early tap brings channel 0's clock about 15 ps earlier, and
       the change gave no FF hold figure from ``rd_out`` to
       ``held_word``, which loses that much.
     - medium
     - The figure is given: 110.2 ps in release 1.1 and 94.3 ps in
       release 1.2 at FF, 24.3 ps at SS (change, section 4).
     - slack read of run r15; sign-off's hold at SS and FF
   * - P5
     - The change did not say whether its slacks hold the 8 ps
       uncertainty, and gave no figure for what the tap does to the
       other registers on the trunk leaf.
     - medium
     - Every slack holds the specification's uncertainty; the flow's
       8 ps is a repair margin on top of it. Every register endpoint's
       FF hold moves by 0.86 ps at most (change, section 3.2).
     - hold of every endpoint read on both layouts (run r15)
   * - P6
     - The change said both modes give the same figures at the macro,
       which cannot hold for setup at a 10 ns shift period.
     - low
     - Hold figures are the same in both modes; every setup figure is
       9,000 ps larger in shift mode (change, section 4).
     - slack read of both modes (run r15)
   * - P7
     - With 2 mW added, the SRAM power check passes any table figure,
       and reads the addition from the configuration, not from the drop
       run. The change called the workload's 1.97 mW a maximum, though
       it is the mean.
     - medium
     - The check's purpose is stated: it guards the configuration, and
       fails when it adds nothing or too little. That the drop run
       counts the addition is seen in sign-off's note and its drop
       figure. 1.97 mW is given as the mean (change, section 5.2).
     - ``make sram-gate-sram-power-bad``; sign-off's ``ir`` check of
       run r15 (drop figure against release 1.1's)
   * - P8
     - The gate delays and channel 0's hold figure could not be
       reproduced from the derates alone.
     - low
     - The early and late figures carry their own slews, and channel 0
       loses about 2.4 ps of common-path credit, since its clock leaves
       the registers' path ahead of the root buffer (change, sections
       3.2 and 4).
     - slack read of run r15
   * - P9
     - The reset row of the clock table was one edge off: the bank's
       reset copy is a register, so an access set up at the first edge
       with ``rst_n`` low still gets its edge at the second.
     - low
     - The row gives the second edge (change, section 2.1).
     - testbench runs ``reset`` on the release 1.2 RTL, four-state
       reset run (both pass)
   * - P10
     - The setup figure of the gate's enable could not be checked, as
       no SS arrival was given.
     - low
     - The SS arrivals and sign-off's slack are given: at least
       400 ps of setup at SS, against the plan's estimate of about
       700 ps, and 146 ps of hold at FF (change, section 4).
     - sign-off's setup at SS (run r15)
   * - P11
     - The corner of the SRAM's energy and leakage was not stated, and
       the figures that rest on them were not marked as estimates.
     - low
     - The view is the kit's only one, at the typical corner, and every
       SRAM power figure is marked as an estimate (change, section 1).
     - (documents)
   * - T1
     - The root buffer goes from some gated nets only, so the registers
       form two arrival groups about 22 ps apart at SS, skew passes the
       40 ps bound, FF hold on scan hops between the groups fails, and a
       builder that holds the bound adds delay above the gates.
     - high
     - Every inferred gate is a leaf of the tree, without a buffer; the
       tree builder balances through each leaf gate's own delay, and no
       delay cell goes above a gate (change, sections 2.1 and 2.2). The
       trial trees of run r18 were read before the first full layout.
       The 22 far-cluster buffers form a late tail of 48 flops.
     - run r18 (trial trees); sign-off's hold at SS and FF in both
       modes and its port-register check (run r20)
   * - T2
     - Fewer, larger gates were sought through ``-max_bits`` and larger
       gate cells, which cannot reduce the gate count or the clock pin
       load.
     - medium
     - No change of synthesis: every gate is kept (run r17 finds 45
       gates worth 0.04 mW in all), and the plain ICG sizes, which share
       a 2.27 fF clock pin, are used only to drive the flops (change,
       sections 2.1 and 2.3).
     - run r17; gated flops 99.9% and starting utilization 53.11% on
       the respin (own checks, run r20)
   * - T3
     - Without the root buffers the mean register arrival falls about
       18 ps at SS, and a chip balanced to release 1.2 loses port
       budget.
     - medium
     - The leaf gates sized to their load give the delay back: the mean
       is 292.1 ps at SS and 164.7 ps at FF against release 1.2's 291.5
       and 166.7 ps, within 5 ps, with no buffer at the clock pin
       (change, section 4). ``checks/mean_arrival.py`` judges it.
     - ``make clock-power-arrival`` and its bad input (run r20)
   * - T4
     - No earlier SRAM tap is left for channel 0, channel 1's FF hold is
       9.45 ps, and the plan had the sign of the ``rd_out`` to
       ``held_word`` change reversed.
     - medium
     - The SRAM gates hang on the trunk after the register tree, at the
       points of release 1.0's channel buffers; hold at the SRAM inputs
       is repaired where needed. The sign is corrected: an earlier
       ``held_word`` loses setup and gains hold (change, section 3).
     - run r20: SRAM input hold at FF in both modes and ``held_word``
       setup and hold by arrival group; sign-off's slack
   * - T5
     - CI took 19 minutes, and release 1.3's own function checks and
       flow would add 25 to 30 minutes.
     - low
     - Releases 1.2 and 1.3 share their RTL, so CI runs release 1.3's
       function checks, its flow through placement and the placed
       netlist's proof in place of release 1.2's function checks, which
       move to ``make signoff`` (README, section 3).
     - CI time recorded in the README
   * - T6
     - The change document said that the tree keeps one arrival within
       its 40 ps bound, while the registers' arrivals spread from 275
       to 366 ps at SS.
     - high
     - The document gives the spread and its cause (each leaf gate's
       delay follows its load and size, and the far-cluster flops come
       last) and says which bounds apply: 40 ps is the tree builder's
       own, sign-off judges the port registers (within 30 ps of the
       mean) and hold (change, section 2.2). Balancing the early gates
       further would cost clock power, as the trial with a 25 ps bound
       showed (0.96 mW more, run r19).
     - sign-off's clock and hold checks (run r20)
   * - T7
     - The document gave two counts of hold cells (1,562 and 3,132) and
       put their power in the clock tree's estimate.
     - high
     - One count, 3,116 against 1,592, split into scan hops and other
       paths, and the power in the standard-cell figure (change,
       sections 5 and 7).
     - the final DEF's cell count and the power check (run r20)
   * - T8
     - The final figures cited a run that the document also described as
       a layout with hold failures, and no sign-off verdict was given.
     - high
     - Run r19 holds the trial and failed layouts and run r20 the final
       layout with its sign-off (change, section 7).
     - run r20
   * - T9
     - The standard cells met their target by 0.02 mW, and the targets
       were not derived.
     - medium
     - The targets are the implementation plan's for release 1.3 and
       are not changed. The final layout, with release 1.0's pins, meets
       them by 0.30 mW (clock tree), 0.51 mW (standard cells), 0.63 mW
       (block) and 0.09 mW (idle); the doubled hold cells take about
       0.2 mW (rows T7, T10).
     - the power check on the final netlist (run r20)
   * - T10
     - Scan hops stitched before the tree cross between arrival groups,
       which doubles the hold cells on scan hops.
     - medium
     - Open: restitching the chains after the tree by arrival is not
       done in this release, and is listed in the README with the
       count of scan hold cells (1,380 against 760).
     - (open)
   * - T11
     - The integration notes give release 1.0's sign-off mean (287.8
       and 165.0 ps) for the chip, while the check compares with release
       1.2's own layout (291.5 and 166.7 ps).
     - medium
     - Release 1.2's tap on the port net moved its mean by 3.7 ps at SS
       without a change of the notes. The check compares with release
       1.2's final layout as it stands, and the integration notes give
       release 1.3's own figures for the chip (section 13).
     - ``make clock-power-arrival`` (run r20); integration notes
   * - T12
     - No arrival was given for the port registers, which set the port
       budgets.
     - medium
     - The farthest port register from the mean lies 34 ps late at SS,
       behind a far-cluster buffer, against sign-off's 50 ps (change,
       section 2.2), and sign-off judges the budgets with the tree as
       built.
     - sign-off's port budgets and port-register check (run r20)
   * - T13
     - A sized leaf gate's clock arrives at a different time, which moves
       its enable's setup and hold.
     - medium
     - Sign-off's timing checks every gate's enable (clock gating setup
       and hold) in both modes at SS and FF; the flow's report gives the
       worst enable slack at SS (40.8 ps against release 1.2's 69.1 ps).
     - sign-off's slack check (run r20)
   * - T14
     - The SRAM section said that the SRAM arrival follows the register
       arrival, and gave no slack figures.
     - medium
     - The tap depends on the trunk alone; the lead over the launching
       registers is what changes, and the SRAM figures are marked as
       estimates of the typical-only view (change, section 3).
     - run r20: SRAM input hold and ``held_word`` slack by group
   * - T15
     - The leaf gate option was not shown to exist, the order of the
       RVT swap and the sizing at global route was unclear, and no final
       edge at the register clock pins was given.
     - low
     - The option is the place-and-route tool's own and is set in its
       hook in ``tools/``; the swap comes after the tree and before the
       sizing at global route; the final layout's largest edge at a
       register clock pin is given at TT (change, section 2.1).
     - sign-off's clock slew check (run r20)
   * - T16
     - The spread of a gate's flops was used for a figure that moving
       the gate changes.
     - low
     - One metric, the half-perimeter of the gated net with the gate
       (change, section 2.1).
     - run r18
   * - T17
     - The root buffer counts and the rate behind the 2.32 mW did not
       reconcile.
     - low
     - The counts by gate kind and the rate (19.5% of the window's
       clocks) are given (change, section 1).
     - run r17
   * - T18
     - The RTL gates' sinks were overstated.
     - low
     - 89 sinks on average, up to a few hundred (change, section 2.2).
     - (documents)
   * - T19
     - Release 1.2's figures were cited to two runs.
     - low
     - The layout is run r16's and its power split run r17's.
     - (documents)
   * - T20
     - The Vt mix, utilization and drop of the respin were not given.
     - low
     - The targets table gives them (change, section 7).
     - own checks and sign-off (run r20)
   * - T21
     - The estimate's rows mixed placement and extracted wires.
     - low
     - Each row names its wires (change, section 6).
     - (documents)
   * - U1
     - A netlist synthesized at 909 ps could start over release 1.0's
       utilization band of 52.5 to 53.5% in the fixed outline.
     - high
     - Synthesis keeps release 1.3's area settings and adds 106.6 um2;
       with release 1.3's floorplan step the floorplan starts at 53.51%
       (run r23), so the floorplan removes synthesis's buffers instead
       of repairing before any wire exists, and starts at 53.40%
       (change, sections 3.1 and 6). Row V7 lists what that leaves
       open.
     - own utilization check (runs r23, r25)
   * - U2
     - The repair could take SLVT up to the 32% limit and miss the
       1.6 mW idle target.
     - high
     - Every repair takes LVT first, SLVT only where setup still
       misses, and the delay cells only for hold (change, section 3.2).
       The final layout holds 1.7% SLVT and idles at 1.411 mW.
     - own Vt and power checks (run r25)
   * - U3
     - The weight generator's own path from ``fraction_s1`` to ``s_s2``
       is not shortened by a register beside each engine.
     - medium
     - Measured first: -44.0 ps on release 1.3's layout at 909 ps (run
       r22), +27.5 ps at placement with synthesis at 909 ps (run r23),
       and met on the final layout with the other classes (run r25,
       classes by path). No RTL split is made.
     - runs r22, r23 and r25
   * - U4
     - At 1.1 GHz the workload alone charges every SRAM about 2.1 to
       2.2 mW, so a 2.0 mW bar passes a configuration that lost its
       addition.
     - medium
     - The SRAM power check of release 1.4 has a bar of 2.2 mW, the
       configuration adds 2.2 mW to each SRAM, and a bad input judges
       a release 1.4 table without the addition.
     - ``speed-sram-power``, ``speed-sram-power-bad`` (run r25)
   * - U5
     - Two added clocks of latency would reach the specification's 26.
     - medium
     - At most one clock may be added; with no RTL patch the latency
       stays 24, and sign-off's goal holds the bench to 25.
     - sign-off goals (run r25)
   * - V1
     - The change document gave no sign-off figure of the release 1.4
       layout.
     - high
     - The final layout's sign-off and own checks are run r25, and the
       README's target table gives each figure.
     - run r25
   * - V2
     - The clock gate enables (stall to the root gates, ``fill_valid``
       to the fill capture gates) failed on release 1.3's tree at
       909 ps and cannot be judged at placement with ideal clocks.
     - high
     - Sign-off times every gate enable on the propagated tree; the
       final layout meets them (gate enable slack in the flow's final
       report, sign-off's gating and setup checks).
     - sign-off slack (run r25)
   * - V3
     - The port register limit is 45.45 ps (5% of 909 ps), and the tree
       spreads 50 ps.
     - medium
     - Sign-off's clocks check judges every port register at every
       corner; the farthest lies within it (README).
     - sign-off clocks (run r25)
   * - V4
     - The 53 ps that the tree builder keeps back against its 40 ps
       bound does not follow from the 60 ps skew target.
     - medium
     - The figure is the builder's own report, not a derivation; the
       document now says so and gives the final skew from sign-off.
     - sign-off clocks (run r25)
   * - V5
     - The mean arrival at FF came from a trial, 0.9 ps inside its
       window.
     - medium
     - The final layout is that trial's (byte-equal DEF and netlist),
       and the mean arrival check reads its final report.
     - ``speed-arrival`` (run r25)
   * - V6
     - Sizing leaf gates only over 75 ps at SS rests on an underived
       ratio to the 60 ps limit at TT.
     - medium
     - Sign-off's slew check at TT judges every register clock pin;
       the largest is given in the README.
     - sign-off clocks (run r25)
   * - V7
     - 53.40% is read after synthesis's buffers are removed at the
       floorplan; the same netlist with release 1.3's floorplan step
       reads 53.51%, over the band.
     - medium
     - Listed as open in the README: the band is met as the own check
       reads the floorplan that the flow makes, not with release 1.3's
       floorplan step. The final utilization is given (56.26%).
     - own utilization check (runs r23, r25)
   * - V8
     - The SRAM power check's read rate and the drop result were not
       given, and SRAM figures were not marked as estimates.
     - medium
     - The check reads sign-off's drop-run table at the workload's
       rate plus the 2.2 mW added for a read every clock; the drop is
       sign-off's; SRAM figures rest on the typical view and are
       estimates (README).
     - sign-off ir, ``speed-sram-power`` (run r25)
   * - V9
     - The SLVT headroom of about 9,000 cells was overstated.
     - low
     - The measured idle power (1.411 mW at 1.1 GHz, 1.7% SLVT) stands
       in for the estimate.
     - own power check (run r25)
   * - V10
     - The SRAMs' lead over their registers on the new tree was not
       given.
     - low
     - Sign-off times the SRAM pins at every corner; the SRAM path
       class is counted in the sign-off record.
     - sign-off slack (run r25)
   * - V11
     - The scan chains are ordered by SS arrival, while hold is hardest
       at FF, and CI's placed checks do not see the new order.
     - low
     - The own scan check shifts every chain of the final netlist, and
       sign-off judges hold at FF in the shift mode; ordering by FF
       arrival is not done.
     - own scan check, sign-off slack (run r25)
   * - V12
     - Wording: the old slack of the failing classes, the tree parts,
       and the owner of the 26-clock limit.
     - low
     - Corrected in the change document.
     - (documents)

The reviewer also worked through back-to-back reads, a fill write after
a read, idle, the first access after reset, reset asserted mid-cycle,
scan shift and the boundary between the modes, the enable's hold at FF,
the hold rule and arrival shifts, the two rejected taps, the counts of
cells, nets and gate wrappers, and the power arithmetic of both
releases, and found no fault there.

The release 1.3 reviewer also worked through the clock tree table of
release 1.2 and the steps of the power estimate, the spread between the
place-and-route tool's estimate and the power check, the unchanged
remainder of the block's power outside the standard cells, the target
margins, the idle ratio, the mean arrival differences and the rejected
delay at the clock pin, the gate sizes and their clock pins, the flop
and SRAM pin counts, and the signs of the setup and hold changes at the
SRAMs, and found no fault there.

The release 1.4 reviewer also worked through the constraints kept in
picoseconds and the 329 ps left at the crossbar ports, the latency
count without an RTL change, the SLVT limit against the idle target
and the 2.2 mW SRAM bar, and found no further fault there.
