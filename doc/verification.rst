.. ====================================================================
.. verification.rst
.. Shire-TF top-level testbench and test plan
.. ====================================================================

============================
Shire-TF verification
============================

1 Testbench
===========

The top-level testbench drives ``shire_tf`` at its ports only, with the
default ``ENGINES``, and judges every result against its own
SystemVerilog reference of the filter arithmetic (specification,
section 2). It was written from the specification and the interface
specification, not from the RTL. The same bench runs in Verilator, as
sign-off builds it, and in the simulator in four states.

The bench is made of the files below.

==========================  ====================  ==========================================
File                        Unit                  Function
==========================  ====================  ==========================================
``tb/shire_tf_tb.sv``       ``shire_tf_tb``       clock, reset, request driver, result ready,
                                                  the runs, watchdog and verdict
``tb/tf_reference.sv``      ``tf_reference``      filter arithmetic, footprint and brick set,
                                                  configuration packing, voxel memory
``tb/tf_scoreboard.sv``     ``tf_scoreboard``     port monitor, expected results, protocol
                                                  and latency checks
``tb/tf_l1_model.sv``       ``tf_l1_model``       L1 crossbar: takes misses, returns fill beats
``tb/tf_sram_monitor.sv``   ``tf_sram_monitor``   SRAM accesses against the bank schedule
                                                  and the fills
``tb/models/*.v``           (project models)      SRAM macro with whole-word writes, the
                                                  two clock gate cells, each reporting its
                                                  accesses or pulses
``tb/models/tf_probe.sv``   ``tf_probe``          SRAM accesses and gate pulses reported to
                                                  the bench
==========================  ====================  ==========================================

Every run starts with ``rst_n`` low for exactly 4 clocks, the minimum
length. The bench changes its inputs at the falling edge and samples the
ports at the rising edge, so a transfer is counted at an edge where
valid and ready were both high before it. Requests pass through a queue
in the driver, each with its own number of idle clocks before it is
offered, so a sample can follow a configuration packet in the very next
clock. The tag of a sample is a running count, which makes a result out
of order show as a wrong tag.

The period comes from the plusarg ``+period_ns`` (1 ns unless given),
the run from ``+test`` and the random stream from ``+seed``. The bench
draws its own random numbers from a 32-bit xorshift, so a run repeats
exactly in either simulator.

2 Voxel memory and L1 model
===========================

The L1 model answers a miss from a memory that is defined for every
byte address. Bricks that lie inside a loaded test volume hold the
reference model's voxel function of the global voxel coordinates
(reference model, section 7), edge voxels outside the volume included.
The golden and workload runs load their volumes. Every other halfword
at byte address 2w holds a 32-bit mixing hash of w, so the data of a
brick depends on its address and not on the configuration, and a brick
or held word kept across a configuration change shows as a wrong value.

The L1 takes a miss at any edge where ``miss_ready`` is high and returns
its 32 beats in order. Its timing is set by the run, as listed below.

==============  =================  ===========================  ==========================
Mode            ``miss_ready``     First beat                   Later beats
==============  =================  ===========================  ==========================
fixed           always high        20 clocks after the miss     one each clock
random          high 3 clocks of   1 to 40 clocks after the     a gap in 1 clock of 4
                4                  miss
==============  =================  ===========================  ==========================

With stray beats on, the model also offers beats while no miss is
outstanding, including while a miss is offered and not yet taken and in
the clocks just after a 32nd beat. It never offers a stray beat at an
edge where a miss can be taken. The L1 is reset with the block, so a
fill cut by reset is abandoned.

3 Checks
========

Every run applies every check below from the first edge that samples
``rst_n`` low. A run stops after 20 errors.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Result
     - Each result equals the reference value of the oldest sample
       outstanding, with its tag. A result with no sample outstanding
       is an error.
   * - Result hold
     - ``res_valid`` stays high, with ``res_value`` and ``res_tag``
       unchanged, until the edge at which ``res_ready`` is high.
   * - Miss address
     - Each miss names a brick of an outstanding sample, in that
       sample's volume.
   * - Miss hold
     - ``miss_valid`` stays high, with ``miss_addr`` unchanged, until
       the edge at which ``miss_ready`` is high.
   * - One miss
     - No miss is offered while a taken miss has fewer than 32 beats.
   * - Invalidation
     - Every brick that a sample reads was missed after the last
       configuration packet or reset that came before the sample.
   * - Repeated miss
     - Where the run enables it, no brick is missed twice while 16 or
       fewer bricks have been missed since the last configuration
       packet or reset.
   * - Request bound
     - At most 48 samples are outstanding, so the block stops taking
       requests while results are held.
   * - Idle block
     - ``req_ready`` is high when a request is offered, nothing is
       outstanding and no transfer took place in the last 8 clocks.
   * - Latency
     - An aligned sample (each axis at 4a + 1 inside one brick) taken
       when nothing has been outstanding for 30 clocks, with no miss
       offered and ``res_ready`` high through its life, reaches its
       result handshake within 26 clocks of its request handshake. A
       latency probe must also cause no miss.
   * - Reset outputs
     - ``req_ready``, ``res_valid``, ``miss_valid`` and ``fill_ready``
       are low after every edge that samples ``rst_n`` low, and
       ``fill_ready`` is high after every edge that samples it high.
   * - First request
     - A request offered at the second edge after the edge that samples
       ``rst_n`` high is taken there.
   * - Unknown values
     - No control output is unknown, nor ``res_value``, ``res_tag`` or
       ``miss_addr`` while valid (four-state runs only).
   * - Progress
     - A run fails when no transfer takes place for 5,000 clocks while
       work is outstanding and the bench is not holding the result
       port, and when it runs past its clock budget, about three times
       the clocks that it takes to pass.

   * - SRAM schedule
     - Every SRAM edge with ``ce_in`` high is either a fill write or a
       read of the next word of its bank's schedule (specification,
       sections 3.2 and 3.3): the words of each sample in list order,
       the held word taken first and without a read, at the slot that
       the fills put the brick in. Every word of a sample is read
       before its result leaves, and no bank reads during a fill.
   * - Fill writes
     - A write comes only during a fill, and each fill writes words 0
       to 15 of one slot exactly once in every bank.
   * - SRAM reset
     - No SRAM samples ``ce_in`` high at the second edge after an edge
       that samples ``rst_n`` low, nor with ``ce_in``, ``we_in`` or
       ``addr_in`` unknown after reset has acted.
   * - Idle clocks
     - In the ``idle_clocks`` run, the project's own, no clock gate
       passes a pulse in the 2,000 idle clocks after the last result
       (specification, section 5). The run fails when no gate cell
       reports. Sign-off's builds do not run it (below).

A transfer at an edge that samples ``rst_n`` low is discarded by the
bench, as the interface specification (section 5) states.

The SRAM model reports its accesses to the bench through the package
``tf_probe``. It finds its bank from its instance path, which names the
channel alike in the RTL and in the netlists.

The clock gates are observed by the project's cell models in
``tb/models/tf_cells.v``: ``ICGx2_ASAP7_75t_L`` (the cell of
``tf_clock_gate``) and ``ICGx1_ASAP7_75t_L`` (the cell that synthesis
infers, and the only other gate cell in either netlist). Both have the
kit's function: an enable latch open while ``CLK`` is low takes ``ENA``
or ``SE``, and ``GCLK`` is ``CLK`` and the latch. This was read from the
kit's Verilog model of the cells, not proved. Each gate counts itself in
``tf_probe`` at time 0 and, while the bench marks the block idle, reports
the rising edges of ``GCLK`` with its instance name. The RTL holds 29
gates, and each netlist 2,022.

The project's builds take these models: the runs of section 5, the
seeded faults, and the gate-level runs of the idle power check.
Sign-off's builds take the kit's models of the two cells, since its
configurations name no cell model under ``[sim]``, so its ``bench``,
``coverage``, ``mutants`` and ``gatesim`` checks simulate the kit's
clock gates. No run that ``design.json`` lists depends on the gates
reporting: the ``workload`` run holds the same 2,000 idle clocks but
makes no gate check, and sign-off's ``bench`` check passes every run on
the kit's models.

The idle clock check is therefore a run of the project's own, which
sign-off's builds do not run: ``idle_clocks``, the ``workload`` run
followed by the check. ``make idle-clocks`` runs it on release 1.0's
RTL and on the patched RTL of release 1.1, ``make signoff`` runs it for
each configuration among its own checks, and the idle power check runs
it on each release's final netlist (project checks, sections 4 and 7).
``make idle-clocks-bad`` shows it failing on a build whose gate models
have their reports stripped (``no_report``, which fails with ``no clock
gate cell reports its pulses``) and on a copy of the RTL with sign-off's
mutant 103 seeded (section 7.2).

Between release 1.1 and release 1.1.1, both sign-off configurations
named the reporting models under ``[sim] models``, so that the check ran
in sign-off's own builds and its draw caught mutant 103. That key is
given for delay lines, oscillators and the project's own cells, and it
replaced sign-off's model of two kit cells with a model read from the
kit, not proved equal to it, in every one of sign-off's builds (review
finding H1). Release 1.1.1 takes the key out again.

The ports do not show when a list starts with its held word, because
that start takes no read. The sequencer may have started such a list
just before a fill cleared the held word, or just after. A configuration
packet also clears the held word at a clock that the ports do not show.
The monitor therefore keeps, for each bank, every reading of the
schedule that agrees with the accesses so far, and an access is a fault
only when it agrees with none. No run needed more than three readings
of one bank at a time.

4 Runs
======

The runs are listed in ``design.json``, and each ends with the line
``BENCH PASS`` or ``BENCH FAIL``. The ``stalls``, ``misses``, ``config``
and ``reset`` runs are listed twice, with the seeds given beside their
names, since their traffic is random. The review findings that
each covers are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 58 12 16

   * - Run (seeds)
     - Content
     - Findings
     - Result
   * - ``workload``
     - The sustained workload of the specification (section 8), with the
       request stream of the reference model (section 6.1) regenerated
       in the bench, the fixed L1 and ``res_ready`` always high.
       Prints ``clocks_per_sample``, then holds 2,000 idle clocks. The
       load and idle windows are printed in ns for the power runs.
     - R7
     - pass
   * - ``edges`` (1)
     - Six volumes (32x16x16, 21x13x9, 1x9x5, 1x1x1, 8x8x8, 2x3x17) with
       343 samples each: the product over the axes of seven positions
       (0, 1, inside, last - 1, last, beyond the volume, a brick
       boundary) with the fractions 0, 128, 255 or random. Then the
       corners, edges and faces of a 4096-cubed volume whose addresses
       wrap, and latency probes on aligned resident samples, the last
       after 3,000 idle clocks. The repeated-miss check is on.
     - R2, R5, R6, R7
     - pass
   * - ``stalls`` (2, 12)
     - Random ``res_ready`` at 50%, 10% and 90%, 400 samples each, over
       a resident region. 320 samples in which one bank pair reads 8
       words and the others 2 or 4, so that those run ahead by the whole
       voxel buffer. A result stall swept over 32 offsets behind a
       sample that reads 2 or 8 words a bank, and a miss stall swept
       over 14 offsets behind a resident sample, so that each starts in
       each clock of a bank read. Then misses under back-pressure, and
       ``res_ready`` held low for 1,500 clocks with 80 requests offered.
       Last, the late and idle bank cases of section 7, in every bank
       and voxel buffer entry.
     - R1, S1
     - pass
   * - ``misses`` (3, 13)
     - A held word of slot 0 kept by the x-parity 1 banks while 16
       samples beyond the odd x face of a 63x64x64 volume read only the
       x-parity 0 banks. The 16th refills slot 0 and a last sample
       reads that word again. Then 20 bricks in rotation five times, 12
       samples over 8 bricks back to back, and 400 random positions, with
       the random L1 and stray beats.
     - R3
     - pass
   * - ``config`` (4, 14)
     - 42 configuration packets in traffic, each followed in the next
       clock by a sample that lies inside the previous volume and
       outside or at the edge of the new one. The volumes shrink from
       256 to 64 on the same base, change base, turn one voxel deep,
       repeat unchanged and grow to 4096 cubed. Twelve random samples
       follow each packet, with ``res_ready`` high 80% of the time.
     - R4
     - pass
   * - ``reset`` (5, 15)
     - 24 clocks of random inputs before the first 4-clock reset. Then
       24 resets in traffic with requests, results, misses and fill
       beats offered through them, most at 4 clocks, each followed by
       requests taken in the first clocks after reset with the reset
       volume. A latency probe after 2,500 idle clocks, and a reset
       with nothing in flight.
     - R2, R9, S2
     - pass
   * - ``golden``
     - The 313 filter vectors of ``tests/cases/filter_golden.txt``:
       the bench's reference must equal each, and the block runs them.
       The bench's workload stream is compared with
       ``tests/cases/workload_requests.txt`` sample by sample.
     - R5, R6
     - pass
   * - ``protocol``
     - The cases behind the seeded faults of the protocol models, in a
       full cache: 8 slots and 1 in flight with a sample that hits the
       other 7 and misses one (pin limit); a missing sample whose 7 hits
       are the least recent slots (victim choice); a packet that repeats
       the volume with a resident sample right behind; a packet behind a
       missing sample; reset in the middle of a fill, then another miss.
     - R3, R4
     - pass

The four-state reset run (``reset_x``) is not a sign-off run. It takes
one sample with the reset volume and eight more after a configuration
packet, and serves ``make reset-x``. Nor is ``idle_clocks``, the
``workload`` run followed by the idle clock check (section 3), which
needs the project's clock gate models and serves ``make idle-clocks``.

5 Running
=========

The targets below run from the repository root. ``TB_THREADS`` (2 unless
given) caps the threads of the simulator and of the Verilator build.

====================================  =====================================================
Target                                Runs
====================================  =====================================================
``make sim TEST=edges``               one run in the simulator, four states (``SEED`` too)
``make bench``                        every run of ``design.json`` in the simulator
``make bench-verilator``              every run, built with Verilator as sign-off builds it
``make reset-x``                      the four-state reset run, every flop unknown at start
``make reset-x-bad``                  the same run on a copy of the RTL without the reset
                                      of ``req_ready``, which must fail
``make bench-faults``                 one run on each of three copies of the RTL with a
                                      seeded fault (section 7.2), each of which must fail
``make idle-clocks``                  the ``idle_clocks`` run on release 1.0's RTL and on
                                      the patched RTL (``idle-clocks-rtl``,
                                      ``eco-idle-clocks``)
``make idle-clocks-bad``              the same run on a build whose gate models do not
                                      report and on a copy of the RTL with mutant 103,
                                      each of which must fail
``make sram-gate-bench``              every run on the release 1.2 RTL (section 9)
``make sram-gate-idle-clocks``        the idle clock check on the release 1.2 RTL,
                                      counting eight gates more than on release 1.1's
``make sram-gate-idle-clocks-bad``    the same on a copy with bank 0's SRAM gate
                                      enable held at 1, which must fail
====================================  =====================================================

``make reset-x-bad`` copies the RTL to ``build/tb/reset_x_bad/``, removes
``rst_n`` from the ``req_ready`` register of the copy and runs
``reset_x`` on it. It passes only when that run ends in ``BENCH FAIL``
with the line ``control output unknown after reset: req_ready x``, and
fails when the reset term is no longer found in ``rtl/tf_request.v``.

Logs are written to ``build/tb/``. A run passes when it exits cleanly
and its last line is ``BENCH PASS``.

6 Results
=========

Every run passes on the RTL in Verilator and in the simulator, and
``make reset-x``, ``make reset-x-bad``, ``make bench-faults``, ``make
idle-clocks`` and ``make idle-clocks-bad`` pass.
In the whole sign-off of run r08, the ``design``, ``bench``,
``gatesim``, ``coverage`` and ``mutants`` checks pass, ``gatesim`` on the
synthesized and on the final netlist. The figures of those runs, at the
default of 4 engines, are given below.

=============================  ========  =========  ==========================
Figure                         Measured  Limit      Note
=============================  ========  =========  ==========================
Workload clocks per sample     5.135     6.0        model estimate 5.142
Worst checked latency          24        26         model 23, 24 with a held word
Workload misses                16        (none)     the cold misses only
Processor time of all runs     4.0 s     40 s       Verilator, sign-off build, r08
=============================  ========  =========  ==========================

The bench was also tried against faults seeded by hand in a copy of the
RTL, which is not kept. Each fault below was caught by the runs listed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Seeded fault
     - Caught by
   * - Fill does not clear the held-word valid bit
     - ``misses`` (wrong result)
   * - Read-return register frozen by the stall
     - every run but ``reset`` (wrong result)
   * - Clamp dimensions loaded two clocks late
     - ``config``, ``edges``
   * - ``req_ready`` reset from the registered copy, not the pin
     - every run (reset outputs)
   * - Lookup gate enable without the arriving sample
     - every run (request bound or progress)

Two seeded faults were not caught, and neither changes what the ports
show. Loading the clamp dimensions one clock late is hidden because the
lookup takes the sample behind a packet only after the packet has left.
A victim chosen without regard to pins is the same victim, because the
slots of every sample in flight are more recent than any unpinned slot.

Sign-off's coverage check passes, with every line and 97.6% of the
branches reached. The branches left are the saturation of the UNORM16
rounding, which no filter value reaches, and the stalled arms of a few
stage enables. Sign-off's mutant check passes in run r08, with 30 of 30 mutants
caught over all modules and 18 of 20 in control logic, as section 7
gives. The ``protocol`` run is built from the seeded faults of the
protocol models, since their counterexample traces were not available
to the bench.

7 Mutants
=========

Sign-off's mutant check draws 30 mutants over all modules, of which 26
must be caught, and 20 in control logic, of which 14 must be caught.
With the runs of section 4 it catches 30 of 30 and 18 of 20 in run
r08.

7.1 Late and idle banks
-----------------------

A voxel buffer slot whose written flag is set too early lets the engines
take a sub-fetch pair before the bank's word has arrived, and they read
the voxel that the slot held for the sample four entries back. This
shows at the ports only when that bank writes that slot last of all the
slots of the pair, at least one clock after the pair could otherwise be
taken. Random traffic seldom does so for a given bank, slot and entry.
The ``stalls`` run therefore ends with the three parts below, each over
all 8 banks and all 4 buffer entries. A filler sample sets which entry
the target sample gets, and the fraction of each axis is 0 or 255 so
that the target slot carries a tree weight of 5/6 and a lerp weight of
at least 0.2 per axis.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Sequence
   * - Late slot
     - Two backlog samples give the bank 8 words and every other bank at
       most 4. The target sample that follows splits the bank's word
       groups in x and y, or sits on the y face so that the bank serves
       only ay = 0. Its last slot in list order is 3 or 7 (split) and 1 or
       5 (face). With the held word of the sample before it taken first,
       it is 6 (the same sample before it) or 2 and 0 (a sample two voxels
       lower in z before it). Slots 0 to 3 and 5 to 7, 224 cases.
   * - Late slot 4
     - Slot 4 is written in the clock after the bank's last word of
       az = 0, so it can be late only across a stall between those two
       reads. A miss behind the repeated face sample is swept over 11
       request offsets around that clock. 32 cases.
   * - Idle bank
     - A sample on the x and z faces leaves the bank's read-return
       registers on its last word, which serves slot 2. Three samples
       beyond the x face give the bank nothing to read. The fifth sample,
       in the same entry and one voxel lower in z, finds the bank one word
       behind on slot 2, because it takes its held word (an az = 1 word)
       first. 32 cases.

Each part was checked against its class of fault, seeded one at a time
in a scratch copy of the RTL, with the ``stalls`` run of the seed
listed. Every fault below was caught.

========================================================  ======  ====
Seeded fault                                              Faults  Seed
========================================================  ======  ====
Written flag held set (every bank, entry and slot)        256     2
Written flag not cleared by its list write (same)         256     12
Read-return valid taken as set for slot 2 of each entry   32      12
========================================================  ======  ====

The idle bank part aims at slot 2 alone. The same read-return fault on
the other seven slots of each entry (224 faults) is not caught by the
``stalls`` run with seed 2.

7.2 Survivors
-------------

The survivors of the check before these parts, and the outcome now, are
given below. Numbers are those of sign-off's draw, which depends on the
text of each expression.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Change
     - Outcome
   * - 0
     - Bank 1, written flag of entry 3, slot 6, stuck at 1
     - Caught by ``stalls`` (late slot, slot 6)
   * - 15
     - Bank 0, list write of entry 1 does not clear the flag of slot 2
     - Caught by ``stalls`` (late slot, slot 2)
   * - 115
     - Bank 5, read-return valid stuck at 1 for entry 2, slot 2
     - Caught by ``stalls`` (idle bank)
   * - 99, 111
     - Banks 2 and 1, ``address_enable`` set by reset
     - Caught by every run (SRAM reset). The SRAM samples ``ce_in`` high
       from the second edge of reset on.
   * - 107
     - Bank 7, ``address_enable`` stuck at 1
     - Caught by every run (SRAM schedule). The SRAM is read in clocks
       in which its bank has no word scheduled.
   * - 103
     - Lookup clock gate enable stuck at 1
     - Survives sign-off's draw. Equivalent at the ports and at every
       register; only the lookup unit's gated clock changes, which
       pulses in every clock, also while the block is idle. Caught by
       the project's ``idle_clocks`` run, which sign-off's builds do not
       run (below).
   * - 113
     - Bank 6, held-word clear taken during a stall instead of when a
       configuration packet leaves the lookup
     - Equivalent at the ports and at every register that the
       specification names. A held word stays valid only while its
       SRAM word is unchanged, because every fill clears it, and a
       packet invalidates every brick, so a fill comes before any
       sample of the new volume is read. The clear at the packet is
       therefore redundant. Only the order in which a lagging bank
       takes its words can change, and the SRAM schedule check allows
       either order there, since the ports do not show the clock of
       that clear (section 3).

Mutant 103 holds the term ``rst | recent_valid`` of ``lookup_enable``
in ``tf_brick_tags`` at 1, so the enable is 1 and the lookup gate passes
every clock. The original enable is low only in a
clock with no registered reset, no ``recent_valid`` and no
``config_applied``, and with either a stall or no head, no sample in
the lookup and no busy buffer entry. In such a clock every register
behind the gate already keeps its value through its own data enable:

* ``lookup_valid`` is set by ``take`` and cleared by ``leave`` or
  ``config_leave``. Each of the three needs no stall, ``take`` a head
  and the other two a sample in the lookup, so all three are low.
* The lookup register of the specification (section 3): ``lookup_config``,
  ``lookup_tag``, ``lookup_low``, ``lookup_high``, ``lookup_span`` and
  ``lookup_voxels`` load on ``take``; ``lookup_base``, ``lookup_last_x``,
  ``lookup_last_y`` and the clamp ``dimension`` on ``take`` with a
  packet, and so does ``border_mode`` in release 1.1.
* ``volume_base`` and ``bricks_x`` load on ``config_leave``,
  ``bricks_xy`` on ``config_applied``, ``recent_slots`` on ``leave`` and
  ``order`` on ``recent_valid``. ``config_applied`` and
  ``recent_valid`` load ``config_leave`` and ``leave``, which are low,
  as they already are.
* ``busy``, ``pins`` and ``alloc_entry`` change on ``leave`` and on
  ``free_valid``. The select unit raises ``free_valid`` only without a
  stall (its stall copy equals the lookup's), and without a stall the
  closed gate means that no entry is busy, so a free would clear an
  entry that is already clear, whose pins are zero.

So no port and no register that the specification names can show 103;
only the pulses of ``lookup_clk`` differ, which section 5 of the
specification forbids while the block is idle, a matter of power. The
project's ``idle_clocks`` run catches it: ``make idle-clocks-bad`` seeds
it in a copy of the RTL, where the lookup gate passes a pulse in every
one of the 2,000 idle clocks (``clock pulses passed 29 gates in 2000
idle clocks, the first at shire_tf_tb.dut.u_brick_tags.lookup_gate``).
Sign-off's draw cannot see it, since its builds take the kit's gate
models and its bench lists no run that depends on the gates reporting
(section 3). It is left a survivor: neither the design nor the draw is
changed for it.

``make bench-faults`` seeds 99, 111 and 107 in copies of the RTL under
``build/tb/faults/`` and passes only when each run ends in ``BENCH
FAIL`` with the line of its check. Bank numbers of the seeded copies
follow the draw: the reset fault in banks 2 and 1, the stuck enable in
bank 7.

In run r08, sign-off's draw catches 99, 107 and 111 through the SRAM
checks. It sets aside four control mutants (91, 96, 97 and 110) by its
rule for a RAM's idle pins, unused reads and word order, and leaves 103
and 113 as survivors, within the 6 that the control bar allows.

Between release 1.1 and release 1.1.1 the reporting clock gate models
stood in sign-off's builds too (section 3), and its draw caught 103
through the idle clock check, then part of the ``workload`` run: control
19 of 20 (95%) on commit 07fda35 and in run r12, 113 the one survivor.
Release 1.1.1 gives sign-off its own gate models again, and 103
survives as in run r08: sign-off's function checks of both
configurations on commit 05b4f4f gave the last column below, and the
whole runs of release 1.1.1 (run r13) repeat it. The draw is the same in
both configurations.

=====================  ===============  ===============  ===============
Draw                   Run r08          Run r12          Release 1.1.1,
                                        (release 1.1)    both
                                                         configurations
=====================  ===============  ===============  ===============
All modules            30 of 30 (100%)  30 of 30 (100%)  30 of 30 (100%)
Control logic          18 of 20 (90%)   19 of 20 (95%)   18 of 20 (90%)
Survivors              103, 113         113              103, 113
=====================  ===============  ===============  ===============

Before release 1.1, a watcher bound into the gate cells from the bench
caught 103 as well, but sign-off's design check failed its ``bind``
statements as ``bench/inside``, since a bench may not reach inside the
design.

8 Border mode
=============

The patched testbench and reference model of release 1.1 carry the edge
mode with the volume. The reference's volume holds ``req_z[18]`` of its
configuration packet, the scoreboard and the SRAM monitor take it with
the dimensions, and reset gives clamp to edge. In border mode a sample
whose integer part exceeds ``dim_minus_one`` on some axis, or equals it
with a fraction other than 0, is expected to return 0 with its own tag.
Every other sample keeps the value of section 2 of the specification.
The Python model does the same (``arithmetic.filter`` with its mode,
``memory.pack_config`` and ``memory.unpack_mode``), and so does its
pipeline model, which also gives the same edges and misses for a stream
in either mode. The golden vectors add two border volumes (12x7x4096
and 1x9x5, 100 vectors), which the ``golden`` run reads from the tree
that holds the bench.

The border cases are placed in the existing runs, so the bench keeps
its twelve runs and the ``workload`` run stays in clamp mode. Each case
is listed below with the runs that hold it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Runs
   * - Each axis at its last centre exactly (``F = 0``), one fraction
       step past it, the next voxel, integer part 4095, inside, and one
       step short of the last centre, as the product over the axes (216
       samples) in each of the six volumes of the clamp part
     - ``edges``
   * - Single-voxel axes (``dim_minus_one`` 0), where ``0.01`` is
       already outside
     - ``edges`` (1x1x1, 1x9x5), ``golden``
   * - ``dim_minus_one`` 4095 on one axis (4096x1x9) and on all three
       (4096 cubed, addresses wrap), where only ``4095.00`` is inside
     - ``edges``, ``golden`` (12x7x4096)
   * - Latency of an outside sample on resident bricks
     - ``edges``
   * - 36 packets in traffic whose modes run 0, 1, 1, 0, 0, 1, ... over
       three volumes (two of them equal), each with a sample outside
       the previous volume right ahead of it and one outside its own
       volume in the clock right behind, ``res_ready`` at 80%
     - ``config`` (4, 14)
   * - Outside samples whose clamped footprints miss, with the same 30
       samples run in clamp and then border mode: equal miss addresses,
       miss clocks and latencies. Then 300 random positions around a
       border volume with the random L1 and stray beats
     - ``misses`` (3, 13)
   * - Reset back to clamp to edge: twelve of the 24 resets in traffic
       come in border mode, and the requests taken after them read the
       reset volume, as does a sample after a reset with nothing in
       flight
     - ``reset`` (5, 15)
   * - Border vectors of the Python model, against the bench's
       reference and the block
     - ``golden``

The reset volume reads voxel 0 of the brick at address 0, where the hash
memory holds 0, the border value. The ``reset`` run therefore loads a
test volume at ``0xFFFFFC00`` whose second brick lies at address 0.

The border checks are the result check of section 3, named by its case,
and a comparison of traffic in the ``misses`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule and message
   * - Border value
     - An outside sample in border mode returns 0 with its tag.
       ``outside sample in border mode returned V, expected 0000``
   * - Inside value
     - A sample in border mode that is not outside keeps its value.
       ``inside sample in border mode returned 0000, expected V``
   * - Clamp value
     - A sample in clamp mode, also after reset, returns the filter
       value. ``sample in clamp mode returned 0000 as in border mode``
   * - Border traffic
     - The border pass of the ``misses`` run gives the misses, miss
       clocks and result latencies of the clamp pass.
       ``border pass miss N is A at clock C, clamp pass ...``,
       ``border pass result N took C clocks, clamp pass ...``
       and ``border pass gave M misses and R results ...``

Each run prints the count of its border results and of those outside
the volume. On release 1.0's RTL the patched bench fails ``edges``,
``misses``, ``config``, ``reset`` and ``golden`` with the border value
check, and passes ``workload``, ``stalls`` and ``protocol``.

``make eco-bench`` runs every run of the ECO's ``design.json`` on the
patched RTL in the simulator, and ``make eco-bench-verilator`` builds
them as sign-off does. ``make eco-bench-faults`` first runs each of its
runs on the patched RTL, where it must pass, and then seeds the faults
below in copies of the patched RTL under ``build/eco/tb/faults/``. Each
must end in ``BENCH FAIL`` with the line of its check.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Seeded fault
     - Run
     - Caught by
   * - Mode register never loaded
     - ``edges``
     - border value
   * - Mode loaded from ``req_z[17]`` (base bit 31)
     - ``edges``
     - clamp value
   * - Mode register not cleared by reset
     - ``reset`` (5)
     - clamp value
   * - Mode seen two clocks late at the outside test
     - ``config`` (4)
     - border value
   * - Outside test with ``>=`` in place of ``>``
     - ``edges``
     - inside value
   * - No outside test on the z axis
     - ``golden``
     - border value
   * - Tree ignores the marker ``g1z = 0``
     - ``config`` (4)
     - border value
   * - Outside samples taken into the lookup a clock late
     - ``misses`` (3)
     - border traffic

A mode seen one clock late is not caught, and cannot be told apart at
the ports: the lookup takes the sample behind a packet only after the
packet has left it, so the mode register is loaded at least one clock
before any sample reads it. The same holds for the clamp dimensions.

The ECO configuration's ``bench``, ``coverage`` and ``mutants`` checks
run sign-off's draw on the patched RTL with this bench (``make
eco-signoff-bench``, in CI), with the same survivors 103 and 113 as
release 1.0 (section 7.2). ``make eco-idle-clocks`` runs the idle clock
check on the patched RTL.

9 SRAM clock gating
===================

Release 1.2 changes no run and no file of the testbench. Its design
description (``eco/sram_gate/design.json``) lists the twelve runs of
release 1.1's, on the release 1.2 RTL under ``build/sram_gate/src``
with release 1.1's patched testbench. ``make sram-gate-bench`` runs them
in the simulator, and the configuration's ``bench``, ``coverage`` and
``mutants`` checks run sign-off's draw on them (``make
sram-gate-signoff-bench``, in CI).

The SRAM model passes every clock edge that it sees to the schedule
monitor, which drops those with ``ce_in`` low, so the monitor sees the
same accesses with gated and free clocks. The gated clock therefore
shows itself in three places: a gate that closes
on an access edge loses the read or the fill write, which the result
and schedule checks catch; a gate that passes an idle edge is seen only
by the idle clock check; and the macro's read data, which now holds its
last word, is read only in the clock after a read.

The runs below were made on the release 1.2 RTL of commit 1615c5f,
which later commits leave unchanged.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - every run of the design description, simulator
     - all 12 pass
   * - sign-off's ``bench``, ``coverage`` and ``mutants``
     - pass; lines 517 of 517, branches 251 of 257 (97.7%); all
       modules 30 of 30, control 18 of 20 (90%), survivors 103 and 113
   * - ``make sram-gate-idle-clocks``
     - 37 gates pass no pulse in 2,000 idle clocks, 29 on release 1.1's
       RTL, so the eight SRAM gates are seen
   * - ``make sram-gate-idle-clocks-bad``, bank 0's gate enable held at 1
     - fails: ``clock pulses passed 37 gates in 2000 idle clocks, the
       first at ...channel[0].u_sram.clock_gate``
   * - ``make sram-gate-reset-x``
     - passes: no control output unknown after reset

Sign-off's draw is the same as release 1.1's, and no drawn mutant lies
in the new gate, so 103 and 113 are answered in section 7.2 and no test
was added for them. A mutant that held an SRAM gate's enable at 1 would
change no port and no named register, as 103 does, and is caught by the
idle clock check only (the bad input above). One that held it at 0
would lose every read and fill, which every run catches.

10 Clock power recovery
=======================

Release 1.3 changes no RTL and no file of the testbench: it is a new
layout of release 1.2's RTL. Its configuration
(``signoff/shire_tf_clock_power.toml``) names release 1.2's design
description, so its ``bench``, ``coverage`` and ``mutants`` checks run
sign-off's draw on the same runs and RTL as release 1.2's, and CI runs
them for release 1.3 in place of release 1.2 (``make
clock-power-signoff-bench``). Their figures are release 1.2's: every
run passes, coverage is 100% of lines and 97.7% of branches, and the
mutants are caught at 100% overall and 90% in control, with 103 and 113
the survivors answered in section 7.2. The four-state reset run and the
idle clock check on that RTL (section 9) stand for both releases.

What release 1.3 changes is checked on its layout: the placed and final
netlists are proved equal to the release 1.2 RTL, sign-off's gate-level
runs replay the testbench on the final netlist, the project's power
check simulates the workload on it, and the scan shift run flushes
every chain of the new stitching (run r20).

11 Speed grade
==============

Release 1.4 changes no RTL and no file of the testbench: it is a new
layout of release 1.2's RTL at a 909 ps clock. Its design description
(``eco/speed/design.json``) names release 1.2's files with the clock at
0.909 ns, so sign-off's ``bench``, ``coverage``, ``mutants`` and
gate-level runs apply that period, and its ``goals`` hold the latency
of an aligned resident sample (the testbench's ``FIGURE
latency_clocks``) to 25 clocks. CI runs its function checks in place
of release 1.3's (``make speed-signoff-bench``). In run r25 every run
passed at 909 ps, the latency was 24 clocks, the throughput 5.135
clocks a sample, and the mutants were caught at 100% overall and 90% in
control, as for release 1.2; coverage passed sign-off's bars on the
same RTL. The four-state reset run and the idle clock check on that RTL
(section 9) stand for releases 1.2, 1.3 and 1.4.

On the layout, the placed and final netlists are proved equal to the
release 1.2 RTL, sign-off's gate-level runs replay the testbench on the
final netlist, the project's power check simulates the workload on it
at 909 ps, and the scan shift run flushes every chain in its new order
of clock arrival (run r25).
