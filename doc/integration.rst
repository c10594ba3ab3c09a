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

The hand-off views are the routed database and GDS, the LEF, Liberty
models at SS, TT and FF, the scan-inserted netlist, the SPEF and the
SDC for each mode. ``make views`` builds them from a clean checkout.
Figures that rest on the SRAM's typical-only timing view are estimates.
