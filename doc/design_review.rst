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
change document.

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

The reviewer also worked through back-to-back reads, a fill write after
a read, idle, the first access after reset, reset asserted mid-cycle,
scan shift and the boundary between the modes, the enable's hold at FF,
the hold rule and arrival shifts, the two rejected taps, the counts of
cells, nets and gate wrappers, and the power arithmetic of both
releases, and found no fault there.
