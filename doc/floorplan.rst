Floorplan, power and clock
##########################

The unit is laid out in two levels. The engine (``tmu_engine``) is hardened
once and placed four times in the top (``tmu``), which adds the head tables,
the sensor and the front, ordering, merge and register logic. The floorplan of
each level is derived by ``flow/floorplan.py`` from the synthesized netlist
and the macro sizes, so the figures below follow the netlists and are printed
again by every layout run. The figures given here are those of the current
netlists, with the engine at 20,730 cells (five walkers) and the top at
29,228 cells as synthesized.

You build both levels from the floorplan to the GDS with ``make layout``,
which also writes the engine's views for the top, the pictures, the clock
reports and the checks below. ``make layout-engine`` and ``make
layout-tmu`` build one level. Each stage writes a database and a DEF under
``build/engine/layout/`` and ``build/tmu/layout/``:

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
     - A buffer at each port, kept with its port net from every later
       repair, repaired and legalized placement, its netlist and timing
       report
   * - Clock tree
     - ``6_clock``
     - Registers on LVT, the clock tree, setup repair behind it
   * - Hold
     - ``7_hold``
     - Hold repair at the fast and slow corners together
   * - Global route
     - ``8_global_route``
     - Global route, repair on its wires, second global route
   * - Detailed route
     - ``9_route``
     - Detailed route and antenna check
   * - Final
     - ``final``
     - Filler cells, the final database, DEF and netlist, extracted timing at
       SS, TT and FF (``final_timing.rpt``)

The GDS of each level is streamed from its final DEF in KLayout with the
platform's layer map, and the cells stay instances of the platform's cell
layouts (``build/engine/final.gds``, ``build/tmu/final.gds``). The platform
has no layout of the SRAMs, and the sensor is a black box, so these stay empty
cells. The top's GDS takes in the engine's. ``make layout-pictures`` draws
each level after detailed placement and at the end
(``build/tmu/layout/5_detail.png`` and ``final.png``, and the engine's), fine
enough that the cells show, with a copy 700 pixels tall beside each
(``5_detail_small.png``, ``final_small.png``) for the README.

Every stage depends on a stamp that holds the SHA-256 of its inputs' content
and of its settings, and the stamp is rewritten only when that changes. A
stage therefore runs again when one of its inputs changes, and never for a new
date alone. You restart from a changed stage by editing its script or settings
and running ``make layout`` again. The settings of the first five stages are
in ``flow/engine_settings.tcl`` and ``flow/tmu_settings.tcl``, and those of
the later stages in ``flow/engine_route_settings.tcl`` and
``flow/tmu_route_settings.tcl``. Note that ``make -q`` always reports work to
do, because every stamp is checked on each run.

A stage stops when a constraint matches no object, when an endpoint is not
constrained, when a macro is unplaced, off the manufacturing grid, outside the
core, overlapping another or turned the wrong way, and when a supply pin is not
on its net or a supply net is not one connected grid. The later stages also
stop when the global route overflows the adjusted capacity of any gcell edge,
when the router or its checker leaves a violation, on an antenna violation and
on a wiring fault. ``make
ci-floorplan-check`` then holds the placed levels to the targets of this
document with ``scripts/check_floorplan.py``, and ``make layout-check-routed``
holds the final DEFs to the same targets, with the scan chains traced through
the buffers and inverters that repair adds.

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
     - 2,835.7 um2
   * - Placed cell area
     - Cells plus the scan swap (285.3 um2), 4% for placement repair and
       the taps (88.6 um2)
     - 3,334.5 um2
   * - Core area
     - Placed cells and banks (5,617.9 um2) over 54% utilization
     - 16,578 um2
   * - Width
     - Core area over the height, in steps of eight sites
     - 81.216 um
   * - Spine
     - Width less both bank columns
     - 47.78 um

Utilization is the area of the standard cells, taps included, and the banks
over the core area after global placement. The table gives the derivation at
RTL freeze, which fixed the outline. The engine keeps that outline, so that a
later netlist drops into the top's place, and the derivation is only
reported. With the clock gates of release 1.1 the synthesized cells take
2,662.7 um2, and 54% would give a width of 79.056 um (16,222 um2). The placed
engine fills 52.1% of the fixed outline (3,071.4 um2 of cells and 5,617.9 um2
of banks in 16,665.5 um2), against the derivation's own estimate of 52.5%
within the two points that the floorplan check allows.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (um)
     - Orientation
   * - Banks of the east column
     - x 64.464, y 0 and 121.152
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
cut 2 um beside and 1 um above and below each bank, and taps stand every 20 um
along the rows. Signals route on M2 to M5, with M1 for pin access only, and
the clock tree routes on M4 and M5.

Abstract
--------

The top sees the engine as ``build/engine/views/tmu_engine.lef`` and one
Liberty view a corner (``tmu_engine_ss.lib``, ``_tt`` and ``_ff``), all made
from the routed engine. The LEF has the outline, the pins, obstructions over
the whole engine on M1 to M5 and the supply pins on M6. The M4 obstruction
stops 0.3 um short of the east edge in the pin gap, so that the top reaches
the pins along M4. Each timing view is written in a session of its own corner,
from the extracted wires and the constraints without their driving cells and
derates, because the top applies its own. The views carry the engine's clock
tree as its insertion delay, 156 to 203 ps at SS for a rising edge, by the
slew at its pin.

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
     - 116.06 um
   * - Utilization after global placement
     - Cells, taps and macros (engines included) over the core
     - 64.1%

.. list-table::
   :header-rows: 1

   * - Instance
     - Position (um)
     - Orientation
   * - ``u_engine0``, ``u_engine1``
     - North, x 5.040 and 202.320, y 222.336
     - R0, MY
   * - ``u_engine2``, ``u_engine3``
     - South, x 5.040 and 202.320, y 5.184
     - R0, MY
   * - North and south head table (``fakeram7_2048x39``)
     - x 96.288, y 222.336 and 43.584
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
     - M5, spread over the centre column clear of the M5 straps
   * - ``apb_*``, ``rst_n``, ``scan_*``
     - South
     - M5, spread over the centre column clear of the M5 straps

The M5 pins take only tracks whose pin edge stays 0.1 um from the VDD and VSS
straps of M5, because the router cannot move either and a pin beside a strap
breaks the spacing rule.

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
       banks, where vias drop onto the banks' M4 supply pins. Vias within
       50 nm of a bank's signal pins are left out, because a via there ends
       25 nm from the wire on the pin and breaks the M4 end-of-line
       spacing of 40 nm.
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
     - Straps of 2.0 um (the layer's widest), a pair every 6.4 um
   * - M9
     - Straps of 2.0 um, a pair every 6.4 um, which are the top's supply pins

Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um,
and between M8 and M9 one of 0.114 um, to meet the cut spacing of the deck.
The head tables get vias from the M5 straps onto their M4 supply pins.

VDD and VSS bumps alternate on a 50 um array, 5 columns by 9 rows, placed so
that one bump lies over the die centre. Each bump feeds the M9 straps of its
net under its 16 um pad. The bump over the centre is the sensor's ``VDDS``
bump. The floorplan stage writes the feed points, one on every strap under a
pad, to ``build/tmu/layout/power_sources.toml`` for the IR analysis, and
``signoff/tmu_power.toml`` is its committed copy.

Because the ``VDDS`` bump takes a ``VSS`` site, the nearest ``VSS`` bumps to
the die centre are 71 um away. With M8 and M9 straps of 1.6 um every 10 um,
the static drop on ``VSS`` reached 2.25% at the sensor. The straps are
therefore as wide as the layer allows and twice as dense, which also puts
two or three straps of each net under every pad.

Sensor supply
-------------

``VDDS`` is a net of its own from its bump down to the sensor and never
touches ``VDD``. The core grid is kept off the keep-out on M5 to M9, and the
sensor gets a grid of its own there. Four M9 straps of ``VDDS`` under the
bump pad drop through two M8 straps and six M7 straps onto three M6 straps
over the upper half of the sensor, which meet the sensor's M5 ``VDDS`` pin.
Three M6 straps of ``VSS`` cross the lower half and the sensor's M5 ``VSS``
pin, and run 6 um past the keep-out on both sides onto the core's M5 ``VSS``
straps, which join the sensor's ground to the core ground. These bridges
alone left 3.1% of drop on ``VSS`` at the sensor, so the core's ``VSS`` M8
strap at the height of the sensor's lower half is closed across the
keep-out, overlapping the strap's ends on both sides, and ten
``VSS`` M7 straps join it to the bridges. The floorplan stage checks that
these shapes meet no ``VDD`` or ``VDDS`` strap.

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
with at most 100 ps of skew. The top's own flops are delayed to match the
insertion delay inside the engines. You hold the trees to this budget:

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

The tree builder is bounded to 25 ps of skew at both levels, because it
otherwise spends skew on timing. Every register and clock gate is moved to
its LVT cell ahead of the tree, and the later repairs are barred from the
other flavours of these cells.

Synthesis puts a clock gate (``ICGx1``) in front of every group of 8 or more
register bits that share an enable, at most eight flops a gate. The gates are
sinks of the tree at both levels. The tree builder counts the gate's delay
and the short net behind it when it balances the tree, so a gated flop and an
ungated one see the clock at the same time. Naming the gated nets as trees of
their own is avoided, because the builder then leaves them unbalanced
(161 ps of skew at the top in the first gated layout). The trees use LVT buffers from ``BUFx4`` to ``BUFx12``, with
a ``BUFx12`` root in the engine and a ``BUFx16f`` root at the top, and their
wires are estimated on M5.

Engine tree
-----------

The engine's tree starts at its ``clk`` pin in the port gap and routes on M4
and M5. It has 108 buffers in three levels. The SRAM clock pins hang at the
level of the flops' leaves, each on a ``BUFx12`` leaf of its own that the
tree builder balances with the flops. An SRAM clock pin (25 fF) loads a net
like 40 flops. Hung on the net above a leaf, a bank slowed the other leaves of
that net by up to 40 ps, and on a flops' leaf it came 20 to 30 ps late. The
banks therefore see the clock with their flops, and delay cells on the bank
inputs cover the whole 50 ps of their hold.

Top tree
--------

The root buffer (``BUFx16f``) is placed at (128.0, 216.3) and legalized about
4 um west of the sensor halo, at the mouth of the west channel. From it the
trunk goes north and south round the halo to a buffer in each half of the
centre column (at y 318 and 151 in the current layout). Each of these branches
east and west to a buffer beside each engine's clock pin (y 326 and 109) and
into the tree of the top's flops and head tables. The tree builder reads each
engine's insertion delay from its timing view and delays the top's flops and
head tables to match it. ``apb_pclk`` has a tree of its own.

Clock figures
-------------

``make layout-clocks`` reports the clock of every flop and SRAM of the routed
levels at each corner with ``scripts/clock_report.tcl``, on extracted wires.
A pin's arrival is the middle of its early and late arrival, the skew is the
spread of these over all pins, and the insertion is the latest late arrival.
At the top, each engine pin stands for the engine's own flops and banks at the
latencies of the engine's own report. The report fails on an insertion over
595 ps, a skew over 100 ps, a pin without a clock and a missing engine report.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Insertion
     - Flops, middle
     - SRAMs, middle
     - Engines' sinks, middle
     - Skew
   * - Engine, SS
     - 193.7 ps
     - 168.1 to 179.7 ps
     - 177.0 to 179.8 ps
     -
     - 11.6 ps
   * - Engine, FF
     - 111.9 ps
     - 94.3 to 104.1 ps
     - 99.7 to 102.5 ps
     -
     - 9.8 ps
   * - Top with the engines, SS
     - 392.4 ps
     - 330.9 to 347.6 ps
     - 338.6 to 341.7 ps
     - 350.2 to 366.4 ps
     - 35.5 ps
   * - Top with the engines, TT
     - 287.7 ps
     - 242.6 to 259.5 ps
     - 248.7 to 251.0 ps
     - 254.4 to 268.6 ps
     - 26.0 ps
   * - Top with the engines, FF
     - 231.4 ps
     - 193.9 to 212.2 ps
     - 199.0 to 200.9 ps
     - 202.0 to 216.1 ps
     - 22.2 ps

The figures are those of the layout built at the commit that cleared
``PRDATA`` with ``PSLVERR``, as ``make layout-clocks`` printed them. The
top's flop row includes its 30 spare flops. The SRAMs are not ahead of their
flops, so that share of the budget is unused. ``apb_pclk`` reaches its 87
sinks with 191.0 ps of insertion and 1.4 ps of skew at SS.

Spare cells and decap
=====================

Both levels keep spare cells for a metal-only ECO after tape-out. They are
added by ``flow/spares.tcl`` at detailed placement, ahead of legalization and
the clock tree, in clusters of 22 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Serves as
   * - ``NAND2xp5``
     - 4
     - NAND2, or AND2 with an inverter
   * - ``NOR2xp33``
     - 4
     - NOR2, or OR2 with an inverter
   * - ``INVx1``
     - 3
     - Inverter
   * - ``BUFx2``
     - 2
     - Buffer or delay
   * - ``AOI21xp5``, ``OAI21xp5``
     - 2 each
     - Complex gates for small control fixes
   * - ``AO22x1``
     - 1
     - Two-input mux with an inverter on its select, because ASAP7 has no
       MUX2 cell
   * - ``SDFHx1``
     - 2
     - Scan flop, clocked by ``clk``, off the chains
   * - ``TIELOx1``
     - 2
     - Ties, each driving half of the cluster's inputs

Every input is tied low and every output is left open. The spare flops hang
on ``clk``, so the tree builder reaches them and a later ECO finds a clocked
flop. They stay out of the scan chains, and the floorplan check counts them
apart. The spare gates and their tie nets are marked do-not-touch, so that
repair neither removes nor resizes them. A flop is left free, because the
tree builder must buffer its clock pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Places
   * - Engine
     - 10
     - 220, about 1% of the engine's cells
     - The middle of the spine between the bank columns (16.7 to 64.5 um),
       one cluster every tenth of the core height
   * - Top
     - 15
     - 330, about 1% of the top's cells
     - The center column between the engines (86.3 to 202.3 um), at 30% and
       70% of its width by turns, one cluster every fifteenth of the core
       height, moved out of the sensor halo by legalization

The clusters are placed by query, between the macros whose master the
settings name (``fakeram_256x128`` in the engine, ``tmu_engine`` at the top),
so they follow any change of the floorplan. Names are ``spare_C_N`` for the
cells and ``spare_C_tie_N`` for the ties of cluster ``C``.

Decap fills the row gaps at both levels. Before detailed routing the
detailed-route stage fills every gap with the widest of ``DECAPx10``,
``DECAPx6``, ``DECAPx4``, ``DECAPx2`` and ``DECAPx1`` that fits, and with
filler cells where no decap fits, so that the router sees the decap cells'
M1 shapes. The kit's DRC deck is run on the result by sign-off at both
levels.

Scan
====

After the floorplan every plain flop (``DFFHQN``) is swapped for the scan flop
of the same drive (``SDFH``), with its scan enable on ``scan_en``. No ASAP7
scan flop has an asynchronous clear, so the two clear flops of each reset
synchronizer keep their cells and stay out of the chains. The scan flops have
only an inverted output, so every chain inverts at each stage. The test
enable of every clock gate is joined to ``scan_en`` at the same step, so that
shift clocks every flop. After global placement the flops of each clock are
ordered in a serpentine over bands of 5 um and cut into chains of even
length. The flops behind one clock gate follow each other at the gate's
place, so that most links join two flops of one clock leaf and need no hold
delay. A chain never ends on the first
stage of a synchronizer. Hold and setup repair later put buffers, delay cells
and inverter pairs into some links, which leave the chains whole.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Scan flops
   * - Engine 0, 1
     - ``clk``
     - South and north halves of the engine
     - 1,957 each
   * - Top 0
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine0``, chain 0 of ``u_engine2``
     - 7,785
   * - Top 1
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine1``, chain 1 of ``u_engine2``
     - 7,785
   * - Top 2
     - ``clk``
     - Top flops, chains 0 and 1 of ``u_engine3``
     - 7,784
   * - Top 3
     - ``apb_pclk``
     - APB-domain flops
     - 82

Results
=======

Timing is taken at SS, TT and FF with 5% on-chip variation, the SRAM views
derated by a further 10% and the specified uncertainty (32 ps of setup on
``clk``, 150 ps on ``apb_pclk``, 8 ps of hold). After the tree the flow
repairs setup with no margin and hold with a margin of 8 ps, at the slow and
fast corners together. The hold margin covers the slack that detailed routing
and extraction took from hold-repaired paths in release 1.0, up to 7.8 ps at
the top (*Power and repair of release 1.0* in ``runs/``). The top's placement
inserts no buffers, and the repair after placement buffers each long net
once, where it lies. The top reads the engines through their
routed timing views, so paths inside the engines are not part of its figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Worst setup slack, SS
     - Worst hold slack, FF
     - Cell area
     - Utilization
   * - Engine
     - Detailed placement, ideal clocks
     - +68.6 ps
     -
     - 3,116 um2
     - 52.4%
   * - Engine
     - Final, extracted
     - +73.5 ps
     - +9.1 ps
     - 3,129 um2
     - 52.5%
   * - Top
     - Detailed placement, ideal clocks
     - -220.3 ps
     -
     - 5,188 um2
     - 63.1%
   * - Top
     - Final, extracted
     - +39.1 ps
     - +7.7 ps
     - 6,014 um2
     - 63.8%

Cell area counts the standard cells, taps and spare cells, not the decap and
filler cells, and the figures are the flow's own reports of the layout built
at commit ``17cad19`` (release 1.1). Hold repair inserts 304 delay cells into
the engine and 359 into the top, and the repair on the global-route wires
375 and 440 more. Most of them lie on the scan links that join flops of two
clock leaves, and some on the bank inputs. The top's setup slack at detailed
placement is taken with ideal clocks, a placement estimate and no timing
repair, and the repair after the tree recovers it. The sign-off timing of the
routed levels is given in the README with its run.

The global route of the engine uses 24% of the tracks of M2 to M5 and that of
the top 7% of M2 to M7, both with 10% of each layer held back for the detailed
router and no overflow. The engine's tightest area lies in the spine at the
height of the pin gap, and the top's over the south head table. Both levels
route in detail without a violation and have no antenna violation. Filler
cells close every row, and the taps stay.
