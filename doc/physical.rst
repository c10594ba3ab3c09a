.. ====================================================================
.. physical.rst
.. Shire-TF floorplan, power grid and constraints
.. ====================================================================

==============================
Shire-TF physical design
==============================

1 Design
========

Shire-TF is hardened flat as one block, ``shire_tf``, in ASAP7 with
eight ``fakeram_256x64`` SRAMs. Synthesis maps the RTL to the SS
libraries in LVT, RVT and SLVT. The floorplan then swaps every flop for
an LVT ``SDFH`` scan flop, places the SRAMs as one array in the
north-east corner and the ports by interface, and builds the power grid.
Global placement runs once with the units held in their regions and
once more without them. The flops are then stitched into 16 scan chains
by location, and timing repair and detailed placement follow. One clock
tree is built from ``tex_clk``, the SRAM clocks are hung on its trunk,
and setup and hold are repaired on the built tree and again on the
global routes. Detailed routing uses M2 to M7, the rows are filled,
and the final layout is extracted and streamed to GDS.

2 Outline
=========

The outline is a 3:2 rectangle, wider than tall, sized so that the
standard cells and the SRAMs fill 53% of the core. It was fixed from the
first synthesis by ``flow/outline.py``, which writes
``flow/outline.mk``, and is kept from then on. The cell area counts
every flop at the size of its scan twin, because the swap comes after
synthesis. Core and die edges lie on a 2.16 um grid (8 rows of 0.27 um
and 45 M4 tracks of 0.048 um), so the SRAMs sit on the M4 track grid
when they are flush with the north core edge. The die is 2.16 um larger
than the core on every side.

The derivation from the first synthesis is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 7,884 um2 (47,155 cells, 12,651 flops, 4 engines)
   * - Growth of the flops to SDFH
     - 922 um2
   * - SRAMs (8 x 16.72 x 42.00 um)
     - 5,618 um2
   * - Core at 53% (snapped to the grid)
     - 203.04 x 133.92 um (27,191 um2)
   * - Starting utilization
     - 53.0%
   * - Die
     - 207.36 x 138.24 um

3 SRAM array
============

The SRAMs form an array of 2 rows by 4 columns, flush with the north
and east core edges. All pins of the macro lie on one side edge on M4,
so the columns are placed as facing pairs around two pin channels. The
west column of each pair is mirrored (MY) and the east column is not
(R0). Channel A holds the four banks of z parity 0 and channel B those
of parity 1, so one fill beat writes the four SRAMs of one channel. The
bank number (px + 2 py + 4 pz) sets the place of each SRAM: pz selects
the pair, px the column within the pair and py the row.

The array is 94.88 um wide (4 x 16.72 um of SRAM and 2 x 14 um of
channel) and 84.288 um tall. The lowest pin of the SRAM (``rd_out[0]``)
lies 48 nm above its bottom edge, so a wire into it breaks the M4 corner
spacing to an SRAM that abuts below. The two rows are therefore kept
0.288 um (six M4 tracks) apart. Rows are cut 2 um round each SRAM,
which is also the keep-out of the SRAM grid.

Each SRAM has 138 registers at its pins (address, write data, held
word, chip enable and write enable), 50 um2 as scan flops. They are
placed in the half of the channel at the SRAM's pins, 7 x 42 um, which
they fill to about a sixth. The rest of the half channel takes their
drivers and the clock and repair buffers.

4 Pins
======

The ports are placed by interface on the edges below, on M4 and M6 on
the west edge and on M5 and M7 on the north and south edges, with 4 um
kept free at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Span
   * - Request
     - ``req_*``
     - west
     - north half
   * - Clock and reset
     - ``tex_clk``, ``rst_n``
     - west
     - 4 um either side of the middle
   * - Result
     - ``res_*``
     - west
     - south half
   * - Miss
     - ``miss_*``
     - north
     - west of the array, over the lookup
   * - Fill
     - ``fill_*``
     - north
     - over the array
   * - Scan
     - ``scan_*``
     - south
     - whole edge

The chains are stitched after placement, so the pin placer sees no load
on the scan ports. These are set out by the floorplan instead: the
south edge is cut into four quarters, one for each column of four
chains (section 8), each quarter holds the ``scan_in`` and ``scan_out``
pins of its chains in turn, and ``scan_en`` takes the middle of the
edge.

5 Regions
=========

The units are placed along the data flow, from the request pins through
the lookup, the weights and the issue unit into the SRAM channels, and
from the voxel buffers south of the array through the engines to the
tree and the result pins. Each unit's registers are found by the
instance paths of its modules, and the bank registers at the SRAM pins
by their connection to the macro.

The placer closes a region that holds cells to every other cell. The
regions are therefore fences around the registers alone, each the
planned box of its unit shrunk to hold its registers at 35% density, so
that the unit's logic settles around them. They hold for the first
global placement only. They are then removed, and an incremental global
placement lets logic and registers mix across the unit edges and into
the channels.

The planned boxes are listed below as fractions of the core width W and
height H, measured from the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Modules
     - Planned box
   * - Request
     - ``tf_request``, ``tf_brick_tags``, ``tf_miss_fill``
     - x 0 to 0.30 W, y 0.55 H to the top
   * - Centre
     - ``tf_weights``, ``tf_issue``
     - x 0.30 W to the array, y 0.40 H to the top
   * - Channels
     - bank registers at the SRAM pins
     - half channel at each SRAM
   * - Buffers
     - ``tf_bank`` (voxel buffers), ``tf_select``
     - below the array, east of 0.62 W
   * - Engines
     - ``tf_engine``
     - x 0.28 W to 0.62 W, y 0 to 0.40 H
   * - Tree
     - ``tf_tree``, ``tf_result``
     - x 0 to 0.28 W, y 0 to 0.50 H

The stall copies of ``tf_stall`` and the clock gates are not held, so
that each is placed next to its loads.

6 Power grid
============

Signals use M1 to M7. The supply enters on M8 and M9, which carry the
block's pins, and reaches the cells through M5 and M6 straps and the M1
and M2 rails. The layers are given below, with the pitch of one VDD and
VSS pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the logic
   * - M5
     - vertical
     - 0.12
     - 2.7
     - straps over every SRAM column, on its M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps over the logic and the array
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - block straps and pins
   * - M9
     - vertical
     - 1.6
     - 10.8
     - block straps and pins

M8 reaches M5 through via stacks. The M8 straps lie midway between the
M6 pairs, so the M6 and M7 pads of a stack never meet an M6 strap of the
other net. The default via arrays break the spacing rules of V6 and
V8, so the stacks are drawn at a cut pitch of 0.078 um and the M8 to M9
vias at 0.114 um. The floorplan stops if any part of either supply net
is cut off from its pins.

The static drop is judged with the supply fed where the chip's bump
pads will sit, not along every strap. Each rail has a square grid of
16 um pads at a 50 um pitch, the VSS grid offset from the VDD grid by
25 um along x, and the pattern is centred on the die (4 x 3 pads a
rail). The feed points lie on the M9 straps under each pad, one every
4 um along each strap that the pad covers. ``flow/bump_sources.py``
writes them from the final DEF into the ``[power]`` table of the
sign-off configuration.

7 Timing constraints
====================

Timing is constrained in two modes, each in its own SDC under
``constraints/``, in ps and fF. Both model every input with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load, derate
cells and nets by 5% early and late and the SRAM by 10%, because its
only view is typical, and add 30 ps of setup and 8 ps of hold
uncertainty. Figures that rest on the SRAM's typical view are
estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - SDC
   * - ``func``
     - 1000 ps
     - 0 (case analysis)
     - ``constraints/func.sdc``
   * - ``shift``
     - 10000 ps
     - 1 (case analysis)
     - ``constraints/shift.sdc``

Port budgets count from the mean clock arrival at the registers, so the
port delays take their reference from the sign-off helper's
``at_mean_arrival`` once the clock tree is built. The budgets are given
below as the outside delay allowed before an input or after an output.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``func``
     - ``req_*``, ``res_*``, ``rst_n``
     - 0 to 400
     - 0 to 400
   * - ``func``
     - ``miss_*``, ``fill_*``
     - 0 to 550
     - 0 to 550
   * - ``func``
     - ``scan_in``, ``scan_out``
     - 0 to 400
     - 0 to 400
   * - ``shift``
     - every port
     - 0 to 4000
     - 0 to 4000

The only exception is the case analysis on ``scan_en``. No path is
false.

8 Scan
======

After the floorplan every flop is an LVT ``SDFH`` flop of the same drive
strength, and keeps its RTL name. Its SE pin is on ``scan_en``, and the
test enable of every clock gate, the inferred stage gates included, is
``scan_en`` too. SI is held on ``scan_en`` until the chains are stitched,
so that no input floats.

The chains are stitched after global placement, before timing repair
(``flow/scan_stitch.tcl``). The flops are cut into 16 areas of equal
count by median cuts in x, y, x and y. The first and third cut give the
column of an area and the second and fourth its row, and chain
``4 * column + row`` takes the area and the pins of its column's
quarter of the south edge. Within an area, the flops behind one clock
gate follow each other, because they share the last branch of the tree
and shift without a hold risk. The groups of the gates are visited in
vertical stripes about 6 um wide, up and down in turn in an even
number, so that a chain starts and ends at the bottom of its area, and
within a group each next flop is the nearest one left. Every chain has
790 or 791 flops.

``SDFH`` has only QN, so every flop of a chain inverts the shifted
value. Each ``scan_in`` port drives its chain through a buffer, and the
last QN of a chain drives ``scan_out`` through another. The order of
every chain is written to ``build/shire_tf/scan_chains.txt``, one line a
chain: the chain number, its ``scan_in`` port, the flops from the first
to shift to the last, and its ``scan_out`` port.

``scan_en`` drives 14,673 pins (SE of every flop and clock gate) through
a buffer tree of its own. The loads are cut across the longer side into
two to four slices of equal count, down to clusters of at most 48 pins
within 45 um of half perimeter. Each cluster has a ``BUFx6f`` at its
centre and each cut a ``BUFx8`` that drives the slices below it (875
buffers). The tree's nets are kept from later repair, since
``scan_en`` is held by case analysis in both modes, so no repair would
see their slews. The worst slew at an SE pin is about 180 ps at SS
against the library's 320 ps.

9 Clock tree
============

One tree is built from ``tex_clk`` through the unit gates near the root
and the stage gates below them. The tree uses LVT ``BUFx4``, ``BUFx8``
and ``BUFx12`` with a ``BUFx12`` root, and is sized for clock wires on
M5 (19 ohm/um) rather than the platform's average of all layers. Its
skew is bounded at 40 ps, so that the registers on port paths stay
near the mean arrival that the port budgets count from, and its slew at
the registers at 70 ps at SS, so that it stays within 60 ps at the
typical corner.

The SRAM clock pins are taken off the net before the tree is built, so
that the tree builder does not give them a macro tree of their own. The
four SRAMs of each channel then share a ``BUFx12`` in the middle of the
channel, fed from the nearest pin of the trunk (the port net or the
nets of the first two buffers), and each SRAM has a ``BUFx8`` beside its
clock pin, which loads 25 fF. The SRAMs then see the clock about 100 ps
ahead of the mean register arrival at the slow corner. This gives their inputs the 50 ps of hold
that the macro asks for, while the macro's 218 ps from clock to output
covers hold at the read-return registers.

After the tree the constraints are read again with the tree built, so
that the port delays count from the mean clock arrival, and setup and
hold are repaired. Hold is mended with the RVT delay cells
(``HB1xp67`` to ``HB4xp67``), which give about three times the delay of
the smallest buffer in the same area, up to 8 ps of slack beyond the 8 ps
of hold uncertainty. Only the ends that miss that margin are padded. Setup is repaired to 10 ps beyond the 30 ps of
uncertainty. The unit gates see the clock about 190 ps early, so their
enables lose that much of the period. Each stage report lists their
slack apart.

The figures of the tree on the final layout of run r05 are given below, at the
slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock buffers (tree and SRAM branch)
     - 2,518
   * - Levels from the port to a register
     - 6 to 9
   * - Register latency, slow corner
     - 271 to 308 ps, mean 288 ps
   * - Register latency, fast corner
     - 154 to 179 ps, mean 165 ps
   * - SRAM clock latency, slow corner
     - 181 to 187 ps (about 110 ps at the fast corner)
   * - Worst port register from the mean
     - 17 ps (slow), 10 ps (fast)
   * - Worst unit gate enable slack
     - 157 ps
   * - Worst stage gate enable slack
     - 79 ps
   * - Hold cells
     - 1,356

10 Routing and fill
===================

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a
quarter of every layer's capacity kept back for detailed routing. The
flow's own repair in this step is skipped and done in
``flow/grt_repair.tcl`` on the global routes, so that hold repair can
still use the delay cells. The overflow that is left lies over that
reserve only, at the mouths of the SRAM channels, and every edge still
has free tracks.

Before detailed routing every gap in the rows is filled with decap and
filler cells, because the decap cells carry M1 shapes that a later
insertion would place against finished wires. The decap and filler
cells have no Liberty view and draw no power in the analysis. The
router then routes on M2 to M7 and leaves M8 and M9 to the supply. The
platform has no antenna rules, so the antenna check finds nothing by
construction.

11 Final views
==============

The final step extracts the routed layout with the platform's rules,
reads the SPEF for the slow and the fast corner apart, and reports
timing as the stage reports do. The GDS is merged by KLayout from the
final DEF and the cell layouts, with the platform's layer map and the
cells kept as instances. The SRAM has no layout in the platform, so it
stays an empty cell in the GDS. The files that sign-off reads are
listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/shire_tf/final/shire_tf.def``
     - routed layout, read by sign-off
   * - ``build/shire_tf/final/shire_tf.gds``
     - merged GDS
   * - ``build/shire_tf/final/shire_tf.v``
     - routed netlist, without physical cells
   * - ``build/shire_tf/final/shire_tf.spef``
     - extracted parasitics
   * - ``build/shire_tf/final/shire_tf.sdc``
     - constraints as the final step read them
   * - ``build/shire_tf/final/shire_tf.odb``
     - routed database of the layout tool

12 Flow targets
===============

Each target below saves its database under ``build/shire_tf/`` and runs
again only when the content of one of its inputs changes. The tools
behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - netlist, cell table and RTL hierarchy in ``synth/``
   * - ``make outline``
     - ``flow/outline.mk`` from the synthesized area, on request only
   * - ``make floorplan``
     - ``floorplan.odb``
   * - ``make place``
     - ``place.odb``, ``place.def``, ``place.v``, ``scan_chains.txt`` and
       ``reports/place_*.rpt``
   * - ``make cts``
     - ``cts.odb``, ``cts.def`` and ``reports/cts_*.rpt``
   * - ``make grt``
     - ``grt.odb``, ``grt.def`` and ``reports/grt_*.rpt``, with the overflow
   * - ``make route``
     - ``route.odb``, ``route.def`` and ``reports/route_summary.rpt``
   * - ``make final``
     - ``final/shire_tf.{odb,def,gds,v,sdc,spef}`` and ``reports/final_*.rpt``
   * - ``make check-floorplan``
     - outline, array, keep-outs, pin edges and layers of the placed DEF,
       against the flow settings of ``FLOW_CONFIG`` and the files that
       they include
   * - ``make check-floorplan-bad``
     - the same check refusing the bad case in ``tests/cases/floorplan_bad``
   * - ``make check-vt``
     - share of SLVT cells, at most 32%
   * - ``make lec``
     - equivalence of ``place.v`` with the RTL
