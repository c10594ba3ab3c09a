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
clean clone tried before hand-off; release 1.1.1 fixes it.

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
