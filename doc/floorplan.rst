Floorplan, power and clock
##########################

The unit is laid out in two levels. The engine (``tmu_engine``) is hardened
once and placed four times in the top (``tmu``), which adds the head tables,
the sensor and the front, ordering, merge and register logic. The floorplan of
each level is derived by ``flow/floorplan.py`` from the synthesized netlist
and the macro sizes, so the figures below follow the netlists and are printed
again by every layout run. The figures given here are those of the current
netlists, with the engine at 23,601 cells and the top at 30,849 cells.

You build both levels through detailed placement with ``make layout``. Each
stage writes a database and a DEF under ``build/engine/layout/`` and
``build/tmu/layout/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Files
     - Contents
   * - Floorplan
     - ``1_floorplan``
     - Outline, macros, pins, taps, power grid, keep-outs
   * - Scan swap
     - ``2_scan``
     - Every plain flop replaced by its scan twin
   * - Global placement
     - ``3_place``
     - Timing-driven placement at the real clock
   * - Chains
     - ``4_chains``
     - Scan chains stitched by location
   * - Detailed placement
     - ``5_detail``
     - Repaired and legalized placement, its netlist and timing report

A stage stops when a constraint matches no object, when an endpoint is not
constrained, when a macro is unplaced, off the manufacturing grid, outside the
core, overlapping another or turned the wrong way, and when a supply pin is not
on its net or a supply net is not one connected grid. ``make
ci-floorplan-check`` then holds the placed levels to the targets of this
document with ``scripts/check_floorplan.py``.

Engine
======

Outline
-------

The four banks (``fakeram_256x128``, 16.72 x 84 um) stand in two columns, one
at the west edge and one at the east edge of the engine. Their pins face the
spine between the columns, which holds the walkers, the crossbar, the free map
and the list update logic. The banks of the east column are placed as they
come (R0), with their pins on their west edge. Those of the west column are
mirrored (MY), so their pins face east.

The banks block M1 to M4 and the engine routes vertically on M5, so no wire
crosses a bank column sideways. The east column therefore leaves a gap at
mid-height, and every engine pin, the clock included, lies on M4 on the east
edge in that gap. The gap is sized from the pin list of the netlist. You get
the outline as follows:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Pins
     - All ports of the netlist, bit by bit
     - 345
   * - Pin pitch
     - Two M4 tracks of 0.048 um
     - 0.096 um
   * - Pin span
     - Pins times pitch
     - 33.12 um
   * - Gap
     - Span plus 2 um to each bank
     - 37.20 um
   * - Height
     - Two banks plus the gap, in whole rows of 0.27 um
     - 205.20 um
   * - Cell area
     - Synthesized cells, from their LEF sizes
     - 3,204.5 um2
   * - Placed cell area
     - Cells plus the scan swap (317.0 um2), 4% for placement repair and
       the taps (88.6 um2)
     - 3,750.7 um2
   * - Core area
     - Placed cells and banks (5,617.9 um2) over 54% utilization
     - 17,349 um2
   * - Width
     - Core area over the height, in steps of eight sites
     - 84.672 um
   * - Spine
     - Width less both bank columns
     - 51.23 um

Utilization is the area of the standard cells, taps included, and the banks
over the core area after global placement. The placed engine reaches 53.9%
(3,740.3 um2 of cells and 5,617.9 um2 of banks in 17,374.7 um2), against the
target of 54% within two points that the check allows.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (um)
     - Orientation
   * - Banks of the east column
     - x 67.920, y 0 and 121.152
     - R0
   * - Banks of the west column
     - x 0.008, y 0 and 121.152
     - MY
   * - Pins
     - East edge, y 86.03 to 119.05, requests below the clock and scan
       controls, responses above them
     - M4
   * - Clock pin
     - East edge, y 104.27
     - M4

The banks are found by their master and placed in name order. Their origins
lie on the M4 and M6 track grids, so that their pins sit on tracks. Rows are
cut 2 um beside and 1 um above and below each bank, and taps stand every
20 um along the rows. Signals and clocks route on M1 to M5, with M1 for pin
access only.

Abstract
--------

The top sees the engine as ``build/engine/views/tmu_engine.lef`` and one
Liberty view a corner (``tmu_engine_ss.lib``, ``_tt`` and ``_ff``). The LEF has
the outline, the pins, obstructions over the whole engine on M1 to M5 and the
supply pins on M6. The M4 obstruction stops 0.3 um short of the east edge in
the pin gap, so that the top reaches the pins along M4. Each timing view is
written in a session of its own corner, from the constraints without their
driving cells and derates, because the top applies its own.

Top
===

Outline
-------

The top is a 3:2 rectangle with its long side north to south, because each
engine stacks two banks. The engines fill the four quadrants with 5 um
margins to the die edge. The east engines are mirrored (MY), so the pins of
all four face the centre column.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Height
     - Two engines, the channel and two margins, in whole rows
     - 432.54 um
   * - Channel between the north and south pairs
     - At most 12 um, on the 0.192 um grid of the engine origins
     - 11.952 um
   * - Width
     - Height over 1.5, in steps of eight sites
     - 288.576 um
   * - Centre column
     - Width less two engines and two margins
     - 109.15 um
   * - Utilization after global placement
     - Cells, taps and macros (engines included) over the core
     - 66.3%

.. list-table::
   :header-rows: 1

   * - Instance
     - Position (um)
     - Orientation
   * - ``u_engine0``, ``u_engine1``
     - North, x 5.040 and 198.864, y 222.336
     - R0, MY
   * - ``u_engine2``, ``u_engine3``
     - South, x 5.040 and 198.864, y 5.184
     - R0, MY
   * - North and south head table (``fakeram7_2048x39``)
     - x 99.744, y 222.336 and 43.584
     - MY
   * - ``u_sensor`` (``pvt_sensor``)
     - x 137.28, y 211.2, centred on the die
     - R0

The head tables stand 10 um clear of the pin edges of the west engines, one
above and one below the die centre. Their inner ends are level with the
channel, so the west channel runs on between them to the centre. They are
mirrored, so their pins face the top logic in the east part of the column.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and place
   * - ``clk``
     - West
     - M4, at the mouth of the west channel (y 216.35)
   * - ``hdr_*``
     - West
     - M4, three tracks apart around the clock
   * - ``res_*``
     - East
     - M4, three tracks apart at the east channel
   * - ``post_*``
     - North
     - M5, spread over the centre column
   * - ``apb_*``, ``rst_n``, ``scan_*``
     - South
     - M5, spread over the centre column

Sensor keep-out
---------------

The sensor and its 5 um halo (132.28 to 156.28 um by 206.2 to 226.2 um) hold
no cell: the rows are cut around them and a placement blockage covers them.
Routing blockages close M1 to M7 over the same area to every signal net. The
sensor's own pins lie on M4 on its east edge, 0.192 um apart. Each is reached
through an opening that runs straight along M4 from the edge of the halo to
the pin and is 0.1 um wider than the pin on both sides. The openings of
neighbouring pins join into one band, which ends at the sensor, so no other
net can pass through it. The top routes signals on M1 to M7. M8 and M9 carry
power only.

Power grid
==========

Engine grid
-----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails of 0.018 um along the rows
   * - M5
     - VDD and VSS straps of 0.12 um, a pair every 5.4 um, also over the
       banks, where vias drop onto the banks' M4 supply pins
   * - M6
     - VDD and VSS straps of 0.288 um, a pair every 5.4 um, which are the
       engine's supply pins

Top grid and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails of 0.018 um along the rows
   * - M5, M6
     - As in the engine, kept off the engines and the sensor keep-out
   * - M7
     - Straps of 0.544 um, a pair every 10.8 um, over the engines too, with
       vias onto the engines' M6 supply pins
   * - M8
     - Straps of 1.6 um, a pair every 10 um
   * - M9
     - Straps of 1.6 um, a pair every 10 um, which are the top's supply pins

Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um,
and between M8 and M9 one of 0.114 um, to meet the cut spacing of the deck.
The head tables get vias from the M5 straps onto their M4 supply pins.

VDD and VSS bumps alternate on a 50 um array, 5 columns by 9 rows, placed so
that one bump lies over the die centre. Each bump feeds the M9 straps of its
net under its 16 um pad. The bump over the centre is the sensor's ``VDDS``
bump. The floorplan stage writes the feed points, one on every strap under a
pad, to ``build/tmu/layout/power_sources.toml`` for the IR analysis.

Sensor supply
-------------

``VDDS`` is a net of its own from its bump down to the sensor and never
touches ``VDD``. The core grid is kept off the keep-out on M5 to M9, and the
sensor gets a grid of its own there. Four M9 straps of ``VDDS`` under the
bump pad drop through two M8 straps and six M7 straps onto three M6 straps
over the upper half of the sensor, which meet the sensor's M5 ``VDDS`` pin.
Three M6 straps of ``VSS`` cross the lower half and the sensor's M5 ``VSS``
pin, and run 6 um past the keep-out on both sides onto the core's M5 ``VSS``
straps, which join the sensor's ground to the core ground. The floorplan
stage checks that these bridges meet no core M6 strap.

IR drop
-------

The specification allows 2.5% of static drop on ``VDD`` and ``VSS``. Because
the drops of the two levels add, 2.0% is given to the top grid and 0.5% to
the grid inside each engine. ``VDDS`` exists only at the top and keeps its
own 2.0%.

.. list-table::
   :header-rows: 1

   * - Load
     - Estimate
   * - Each bank (``fakeram_256x128``)
     - 2.5 mW
   * - Each head table (``fakeram7_2048x39``)
     - 3.0 mW
   * - Sensor
     - 0.8 mW

``flow/power.tcl`` sets these estimates on the macros, the bumps as the
sources, and the resistance of M8 and M9 that the platform's wire values
lack. A first static analysis on the placed top, fed at its bumps and
without the engines' own currents, gave 1.68% on ``VDD``, 1.97% on ``VSS``
and 0.19% on ``VDDS``. The worst drop sits at the row ends just east of the
north head table. This is an estimate on placed cells, and the sign-off
analysis with the engines' power replaces it.

Clock
=====

``clk`` enters on the west edge at the mouth of the west channel, which is
the shortest way to the die centre. The sensor and its halo fill the die
centre and close the middle of both channels on every signal layer, so the
root of the top tree is placed just west of the halo and its trunk goes round
the halo. From there an H-tree reaches the clock pins of the four engines,
which lie on their inner edges at the middle of their pin gaps, the two head
tables and the top's flops. The shorter branches are lengthened to balance
the longer ones. Each engine's tree starts at its pin in the port gap. Flops
and clock buffers use LVT cells.

Every flop and SRAM must see the clock within 595 ps of the ``clk`` port,
with at most 100 ps of skew. The SRAM clock pins hang at most one buffer
level above the flops' leaves, so they see the clock about 30 ps early at SS
and less at FF, and delay cells on the SRAM inputs cover the rest of their
hold. The top's own flops are delayed to match the insertion delay inside the
engines. You hold the trees to this budget:

.. list-table::
   :header-rows: 1

   * - Share of the skew
     - Budget
   * - SRAM clock pins ahead of the flops of their tree
     - 30 ps
   * - Spread of the leaves within one tree (the top tree or one engine
       tree)
     - 30 ps
   * - Offset between the mean insertion delays of the five trees
     - 25 ps
   * - Reserve for on-chip variation and the typical-only SRAM views
     - 15 ps
   * - Total
     - 100 ps

The placed figures below are taken with ideal clocks. The tree builder must
be bounded to the tree spread of this table, because it otherwise spends
skew on timing.

Scan
====

After the floorplan every plain flop (``DFFHQN``) is swapped for the scan flop
of the same drive (``SDFH``), with its scan enable on ``scan_en``. No ASAP7
scan flop has an asynchronous clear, so the two clear flops of each reset
synchronizer keep their cells and stay out of the chains. The scan flops have
only an inverted output, so every chain inverts at each stage. After global
placement the flops of each clock are ordered in a serpentine over bands of
5 um and cut into chains of even length. A chain never ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Scan flops
   * - Engine 0, 1
     - ``clk``
     - South and north halves of the engine
     - 2,174 each
   * - Top 0
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine0``, chain 0 of ``u_engine2``
     - 8,361
   * - Top 1
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine1``, chain 1 of ``u_engine2``
     - 8,361
   * - Top 2
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine3``
     - 8,362
   * - Top 3
     - ``apb_pclk``
     - APB-domain flops
     - 80

Placed results
==============

Timing is taken at SS with 5% on-chip variation, the SRAM views derated by a
further 10%, the specified uncertainty (32 ps of setup on ``clk``, 150 ps on
``apb_pclk``, 8 ps of hold) and ideal clocks. The top reads the engines
through their placed timing views, so paths inside the engines are not part
of its figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack
     - Total negative slack
     - Utilization
     - Worst path
   * - Engine
     - +108.2 ps
     - 0
     - 53.9%
     - Free-map look-ahead search, ``u_free_map.candidate`` to itself
   * - Top
     - +43.1 ps
     - 0
     - 66.3%
     - ``post_data`` input to the post input register, 170 um from its pin

At the top, the next paths run from the dispatch registers to the far
engines (``u_head.req_key`` to ``u_engine2``, +45.7 ps), with about 280 um of
wire in one cycle, because the placer keeps the dispatch registers near the
head tables.

A global route of the placed engine has no overflow, with at most 28% of the
M4 tracks in use, and its tightest area lies in the spine at the height of
the pin gap. A global route of the placed top has no overflow either, with
at most 12% of the M3 tracks in use. Its tightest area lies at the
south-west corner of the sensor halo, where wires turn round the keep-out.
