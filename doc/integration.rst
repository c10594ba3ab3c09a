.. ====================================================================
.. integration.rst
.. Notes for integrating Shire-TF into a shader cluster
.. ====================================================================

==================================
Shire-TF integration notes
==================================

1 The block
===========

Shire-TF is delivered as one hard macro, ``shire_tf``, with its eight
SRAMs inside. It has one clock, one synchronous reset and five port
groups. The ports and their behaviour are given in the interface
specification, and the arithmetic and pipeline in the specification.

2 Clock
=======

``tex_clk`` runs at 1.0 GHz in functional mode and at 100 MHz in scan
shift, on the same pin. The block's clock tree is built inside the
macro, and the Liberty models give the pin-to-register latency at each
corner. The chip's tree should balance to the mean clock arrival at the
port registers, because the port budgets below count from it.

3 Port budgets
==============

The budgets below are the statement of work's. Each is the part of the
clock period that lies outside the block, counted from the mean clock
arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside the block (functional)
     - Outside the block (shift)
   * - Shader cluster (nearby)
     - ``req_*``, ``res_*``, ``rst_n``
     - 400 ps in, 400 ps out
     - 40% of 10 ns
   * - L1 crossbar (across the cluster)
     - ``miss_*``, ``fill_*``
     - 550 ps in, 550 ps out
     - 40% of 10 ns
   * - Scan
     - ``scan_*``
     - held
     - 40% of 10 ns

Every port was timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF
load. A larger load needs a buffer outside the macro.

4 Reset
=======

``rst_n`` is synchronous to ``tex_clk`` and must stay low for at least
4 clocks. The L1 crossbar port that serves the miss and fill ports must
be reset together with the block, because a fill carries no identifier
and a fill that is still running when the block leaves reset would be
discarded only beat by beat. The shader cluster's request and result
ports need no such care: the block takes no request and shows no
result while ``rst_n`` is low.

5 Scan
======

The block holds 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, enabled by ``scan_en``. Every chain inverts, because
the ASAP7 scan flop has only an inverted output. ``scan_en`` must be 0
in functional mode. The chains are stitched in the layout; until then
``scan_out`` is tied low.

6 Power
=======

The block's supply pins are on M8 and M9. The static IR drop inside the
block is held to 3% of the supply on each rail, fed from bump pads of
16 um at a 50 um pitch for each rail over the block. The chip's grid
must feed the macro's M9 straps at that pitch or better.

7 Views
=======

The hand-off views are built from the final layout by ``make views``
into ``build/shire_tf/views/``. The target depends on the final layout,
so a change to the RTL, the constraints or the layout scripts rebuilds
the layout first. The views are listed below with the way each is made.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``shire_tf.odb``, ``shire_tf.def``
     - routed database, and the same layout as DEF
     - copies of the final layout
   * - ``shire_tf.gds``
     - layout, with each SRAM as an empty cell to be replaced by its
       layout at the chip merge
     - copy of the final GDS
   * - ``shire_tf.lef``
     - abstract with pins on M4 to M7, supply pins on M8 and M9, and
       obstructions
     - ``write_abstract_lef`` on the final DEF
   * - ``shire_tf_SS.lib``, ``shire_tf_TT.lib``, ``shire_tf_FF.lib``
     - timing models of the functional mode
     - ``write_timing_model``, one session for each corner
   * - ``shire_tf.v``
     - routed netlist with the scan chains stitched, without physical
       cells
     - copy of the final netlist
   * - ``shire_tf_SS.spef``, ``shire_tf_TT.spef``, ``shire_tf_FF.spef``
     - extracted parasitics
     - copies of the final extraction
   * - ``shire_tf_func.sdc``, ``shire_tf_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` after the mode's constraints are read on the final
       layout

Each timing model is written in a session that holds the final DEF, the
cell Liberty of its corner and the SPEF. Only one corner is loaded,
because a fast model written with the slow corner also loaded took the
slow clock-to-output delays. The functional constraints are read
without their ``set_driving_cell`` lines, because the model would count
the clock port's driver into every arc. These lines are removed from
``constraints/func.sdc`` when the views are built, so no second copy of
the constraints is kept. The setup and hold constraints of a model
include the block's own derates (5% on cells and nets, 10% on the
SRAM). Its delay arcs, clock-to-output and clock insertion, are written
without derates, so the chip's derates apply to them as to any cell.
Clock uncertainty is left to the chip. The SRAM has a typical view only,
so figures at SS and FF that pass through it are estimates.

Two groups of ports have no arcs in the models. ``scan_en`` is held at 0
by case analysis in the functional mode, and ``miss_addr[9:0]`` is tied
low, because bricks are 1 KiB-aligned. ``scan_in`` has setup and hold
arcs, since the scan flops' SI pins are checked in both modes.

The ASAP7 extraction rules hold one RC corner, so the three SPEF files
are one extraction under three names. The constraints are written with
the SS and FF corners loaded, so the register that every port budget
counts from is the one nearest the mean clock arrival at both corners.
It is named in each ``-reference_pin``, and the files need no script
outside the views. Times are in ps and capacitances in fF.

``make views`` ends with a read-back check, ``flow/check_views.tcl``,
which reads every view with OpenROAD and OpenSTA and compares it with
the ports of the RTL top as Yosys lists them. The items below must all
pass.

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - Liberty models
     - Read by OpenSTA. Pin names and directions equal the RTL's 424
       ports, with VDD and VSS as supply pins and ``tex_clk`` as the only
       clock. Every input but the clock has setup and hold arcs to
       ``tex_clk``, every output has an arc from it, and the clock has
       its insertion arcs. The TT model is faster than the SS model, and
       the FF model faster than the TT model, in both the latest
       insertion and the first clock-to-output arc.
   * - LEF abstract
     - Read by OpenROAD before any Liberty, so that no Liberty clock pin
       marks the LEF pin. Pins equal the RTL's ports, ``tex_clk`` has
       ``USE CLOCK``, VDD and VSS are present, and every pin has a shape.
   * - Netlist
     - Linked with the SS cells. Ports equal the RTL's, and every
       ``scan_out`` bit is driven by a scan flop through buffers alone.
   * - Constraints
     - Each file is read on the netlist, and every object query in it
       matches. In the functional mode no endpoint is unconstrained, no
       register is unclocked and no input lacks a delay.
   * - Parasitics
     - Each file is read on the netlist, and every net that reaches a
       load is annotated.

Some properties are not checked here. The GDS is not read back, because
it is a copy of the file that sign-off checks by DRC and LVS. The
endpoints of the shift mode are not judged, because OpenSTA passes no
clock edge through an ASAP7 clock gate whose SE pin is held at 1, and so
leaves every gated register unclocked in that mode. Sign-off times them.
The models are not compared with flat timing of the block inside a
chip, and the LEF obstructions are not compared with the layout.

``make check-views-bad`` runs the same check on views with planted
faults in ``tests/cases/views_bad/`` (a missing port, an extra port, a
clock pin marked as a signal, missing arcs, a fast model with slow
delays, scan outputs tied low and a reference pin that matches nothing).
It passes only when the check refuses each fault.
