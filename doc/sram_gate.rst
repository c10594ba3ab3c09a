.. ====================================================================
.. sram_gate.rst
.. Release 1.2 SRAM clock gating and its layout change
.. ====================================================================

===============================
Shire-TF release 1.2 change
===============================

1 SRAM clock gating
===================

Release 1.2 clocks each of the eight SRAMs only on the edges at which it
reads or writes. The SRAM's Liberty, its only view, at the typical
corner, charges 1.345 pJ on every rising and every falling edge of
``clk``, whatever ``ce_in`` is, plus 128.9 uW of leakage. Every SRAM
power figure below rests on that view and is an estimate. With free-running clocks each macro therefore
draws 2.69 + 0.13 = 2.82 mW at 1 GHz whether it is accessed or not, and
release 1.1 draws 22.55 mW in its SRAMs while idle, against 0.51 mW in
its standard cells. Over the GPU's 48 texture units that is about
1.1 W while the units idle between frames.

Release 1.2 is an ECO on release 1.1's final routed database. Its RTL
is a patch on release 1.1's patched RTL. Releases 1.0 and 1.1 keep
their RTL, scripts and layouts.

2 Logic
=======

2.1 SRAM wrapper
----------------

``tf_sram`` gains a ``test_enable`` input, tied to ``scan_en`` at the
top, and an instance ``clock_gate`` of the design's clock gate wrapper
``tf_clock_gate`` (the kit's ICGx2). The gate's enable is the wrapper's
``ce``, which is the bank's ``address_enable`` register, and its output
is the macro's ``clk``. Every other pin of the macro is connected as in
release 1.1.

The gate's latch is open while the clock is low, so an edge reaches the
macro exactly when ``ce`` was high after the previous edge, which is
exactly when the macro reads or writes. The table below gives the
macro's clock in each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Macro clock
   * - functional mode, read or fill write
     - one edge, the edge at which ``ce_in`` is high
   * - functional mode, no access
     - none
   * - reset
     - ``address_enable`` is cleared by the bank's registered reset
       copy, which is set by the first edge that samples ``rst_n``
       low. An access set up at that edge still gets its edge at the
       second one, and the macro gets no edge after that until an
       access after reset
   * - scan shift (``scan_en`` high)
     - every edge, as in release 1.1

2.2 Effect on registers and ports
---------------------------------

The macro's ``rd_out`` now holds its last word between accesses, where
the kit's model made it unknown after an edge without ``ce_in``. The
read-return register ``held_word`` loads only in the clock after a read
(review row R1), so no register that the specification names and no
port sees a difference. The testbench's SRAM model reports only edges
with ``ce_in`` high to the schedule monitor, so the monitor sees the
same accesses. Synthesis of the patched RTL gives 37 clock gate
wrappers, eight more than release 1.1.

3 Layout change
===============

3.1 Gates
---------

The ECO starts from release 1.1's final database. In release 1.1 each
SRAM clock runs from the trunk net ``clknet_leaf_0_tex_clk`` to a
``BUFx12`` in the middle of its channel (``sram_clock_channel0`` for
banks 0 to 3, ``sram_clock_channel1`` for banks 4 to 7), then to a
``BUFx8`` beside the macro's clock pin, which loads 25 fF.

One ICGx2 is placed in the free sites beside each ``BUFx8``, between the
channel buffer's net and the ``BUFx8`` input. Its name is that of the
gate in the patched RTL's netlist (``channel[N].u_sram.clock_gate.gate``).
Its enable is the net on the macro's own ``ce_in`` pin, found from the
macro's instance terminal. Every flop is an SDFH with only a QN output,
so the ``address_enable`` register's own net carries the inverse of the
enable. Its test enable is the net of the nearest SE pin, which the
script traces back through buffers to the ``scan_en`` port. Fill is
removed, and each added cell takes the free site nearest its target
that no wire or via of another net crosses on M1 or M2, within 0.1 um.
The legaliser, run with every other cell locked, must leave it there,
and fill is placed again. The first layout, whose gates the legaliser
placed on the nearest free site alone, had two other nets moved by the
router round the new pins (run r14).

3.2 Early tap for channel 0
---------------------------

The gate adds its delay to the clock of each macro, which the macro's
inputs lose as hold slack. The FF hold slack of all 592 macro inputs was
read on release 1.1's final layout in both modes before the script was
written (run r14). The table below gives the worst input of each macro,
which is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Macro
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Worst FF hold (ps)
     - 13.69
     - 21.84
     - 19.44
     - 15.96
     - 20.51
     - 25.84
     - 27.12
     - 27.29

Every slack in this document includes the specification's 8 ps of
hold uncertainty and the 5% derates of the constraints. The placed
gate's delay from CLK to GCLK at FF is 9.5 to 10.4 ps early, with the
0.95 derate and the early slew at CLK, and 11.1 to 12.0 ps late, with
the 1.05 derate and the late slew (run r14). The flow repairs hold to a
margin of 8 ps on top of the uncertainty, which covers the difference
between the flow's extraction and sign-off's (0.8 ps at macro 0's worst
input). A macro whose worst input would keep less than that margin
after the gate, that is whose slack is below 12.0 + 8 = 20.0 ps, must
not see its clock later than in release 1.1. Macros 0, 2 and 3 are below that,
and all three are on channel 0. Macros 4 to 7 keep at least 20.51 ps
and stay on their tap, where they keep about 9 ps.

Channel 0's buffer therefore takes the clock from a ``BUFx12`` of its
own (``sram_clock_root``) on the clock port's net, beside the root
buffer ``clkbuf_0_tex_clk``. The channel buffer's input then sees the
clock 25 ps earlier at FF than on the trunk leaf, which gives back more
than the gate takes, so channel 0's macros see their clock about 15 ps
earlier than in release 1.1 and channel 1's about 11 ps later (FF, early
arrival). Two other taps were laid out first and rejected (run r14):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Tap
     - Result
   * - both channel buffers on the root buffer's output net
     - the net was routed again with the two far loads and the trunk
       leaf ``clkbuf_leaf_2_tex_clk`` saw its clock 22 ps later; FF hold
       fell to -22.5 ps
   * - both channel buffers on a buffer on the port net
     - the trunk leaf ``clkbuf_leaf_0_tex_clk`` lost its longest
       branch, so the miss unit's registers were clocked 5 ps earlier
       and FF hold fell to 0.6 ps on their scan paths

With channel 0 alone moved, the leaf keeps the branch to channel 1. The
tap's buffer loads the port net beside the root buffer, whose input
then arrives 1.2 ps later at FF than in release 1.1. The FF hold slack
of every register endpoint moves by 0.86 ps at most, and the five worst
are those of release 1.1 (3.2 to 6.3 ps in the flow's extraction, all
scan paths).

3.3 Cells and nets
------------------

The change adds nine cells: eight gates and the tap's buffer. No cell
moves, changes its master or is removed; fill is removed and placed
again, as in release 1.1's ECO. The change connects the 29 nets below,
whose wires are destroyed and laid again.

.. list-table::
   :header-rows: 1
   :widths: 50 10

   * - Net
     - Count
   * - gated clock, from each gate to its ``BUFx8``
     - 8
   * - enable, on each macro's ``ce_in``
     - 8
   * - test enable, nearest to each gate (distinct in this layout)
     - 8
   * - channel nets, whose ``BUFx8`` loads become gates
     - 2
   * - clock port net, the tap's net, and the trunk leaf that loses
       channel 0
     - 3

The router may also shift a wire of another net that lies within
spacing of a new wire, which no placement rule can rule out for the
upper layers. The configuration's bound allows one such net for each
gate, 29 + 8 = 37 nets. On the final layout the router shifted one via
of one other net (``_047130_``, by 0.1 um on M5 beside macro 4's pins),
so 30 nets are rerouted.

The netlist written after placement is proved equal to the release 1.2
RTL before the routing session starts, and the final netlist after the
flow's final stage.

4 Timing plan
=============

The table below gives the worst slack of the macro's paths on both
layouts in functional mode, read by the same script (runs r14 and r15). In shift
mode the hold figures are the same, because the gate's delay is in the
macro's clock in both modes and the read-return register's D pin keeps
its hold check, and every setup figure is 9,000 ps larger.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Release 1.1
     - Release 1.2
     - Worst macro in 1.2
   * - register to macro input, FF hold
     - 13.69 ps
     - 9.45 ps
     - 4
   * - register to macro input, SS setup
     - 390.6 ps
     - 406.9 ps
     - 4
   * - ``rd_out`` to ``held_word``, SS setup
     - 749.8 ps
     - 736.3 ps
     - 5
   * - ``rd_out`` to ``held_word``, SS hold
     - 59.4 ps
     - 24.3 ps
     - 1
   * - ``rd_out`` to ``held_word``, FF hold
     - 110.2 ps
     - 94.3 ps
     - 1

Channel 0's macros keep at least 28.2 ps of FF hold at their inputs,
and channel 1's at least 9.45 ps, above the flow's 8 ps margin. On the
final layout channel 1's gates take at most 12.1 ps late at FF. Channel
0 gains less than the 16 ps by which its late clock arrival moves,
because its clock now leaves the registers' path ahead of the root
buffer, which takes about 2.4 ps of common-path credit off its hold
checks.

The gate's enable is launched by ``address_enable`` at the register
latency (156 to 181 ps at FF) plus the register's clock to QN and the
inverter to ``ce_in``, and reaches the gates at 224 to 304 ps at FF.
It is checked at the gate's clock, which arrives at 64 to 74 ps on
channel 0 and 90 to 104 ps on channel 1, so its hold slack is over
100 ps. At SS the enable travels the same path at about 1.7 times the
delay, and the gate's clock arrives at 110 to 150 ps, one period later
for setup. Sign-off's timing of the ECO layout gives the gates' enables
at least 400 ps of setup at SS and 146 ps of hold at FF (run r15). The
gate's test enable is held by case analysis in each mode. In scan shift
the gate is open but its delay stays in the macro's clock path, so the
macro's pins are timed with it in both modes. Every slack is read again
on the ECO layout by sign-off in both modes and at both corners.

5 Power and drop
================

5.1 Power estimate
------------------

In the workload each bank reads 57,190 / 8 = 7,149 words and writes
2,048 / 8 = 256 (16 fills of 128 words) over the 10,808 clocks of the
full-load window, so it is clocked 0.685 times a clock. Each SRAM then
draws 0.685 x 2.69 + 0.129 = 1.97 mW plus its pin power, 15.8 mW for
the eight. With release 1.1's 21.27 mW of standard cells the block
draws about 37.1 mW at full load. Idle, the SRAMs draw their leakage,
8 x 128.9 uW = 1.03 mW, and the standard cells about 0.4 to 0.5 mW, so
the block draws about 1.5 mW. The gates themselves add about 0.01 mW.

5.2 Drop assumption
-------------------

The specification's drop limit assumes 2 mW for each SRAM reading every
clock. With gated clocks the workload gives each SRAM 1.97 mW on
average, and the less busy banks less, so the workload alone no longer
carries the assumption. The release 1.2 configuration adds 2 mW to every SRAM
instance (sign-off's ``[power] macro_mw``) on top of what the workload
gives, so the drop run counts about 4 mW for each SRAM, a bound above
the assumption. Sign-off counts that addition in its own analysis but
not in its instance table, so the project's SRAM power check reads the
addition from the configuration and judges the table's figure plus the
addition against 2 mW. With an addition of 2 mW that bar holds for any
table figure, so the check guards the configuration rather than the
workload: it fails when the configuration adds nothing or too little,
or when the table does not hold the eight SRAMs. That sign-off applies
the addition in its drop run is seen in its own note and in the drop
figure (section 6). Sign-off's power figure includes the addition and
is not judged against a limit; the block's power is that of the
project's power reports.

6 Targets
=========

The release 1.2 targets are measured by the project's power reports at
TT on the ECO's final netlist with the testbench's workload. Every
target of releases 1.0 and 1.1 holds as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
   * - idle power of the block
     - at most 2.0 mW
     - 23.06 mW
   * - full-load power of the block
     - at most 39 mW
     - 43.95 mW
   * - SRAM idle power
     - within 5% of 8 x 128.9 uW
     - 22.55 mW
