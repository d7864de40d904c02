Power and repair of release 1.0
###############################

Release 1.0 (commit ``dc06c4e``) holds 9,098 hold cells and 15,069 other
repair cells in the unit, against 111,736 cells of logic, port buffers, clock
tree and spares (specification, *Size*). This record splits the power of both
levels by group at the sign-off's workload, gives the share of cycles in which
the registers hold their value, and traces every repair cell to the repair
that inserted it and the nets that it serves. Every figure below comes from
the release build as it stands (its layout stages, final DEF files and
sign-off reports), read by the scripts named at each table. The margin trials
reran layout stages of the same build in folders of their own. You can repeat
the tables from a checkout of the release with its build:

.. code-block:: text

   python3 scripts/power_groups.py --signoff build/signoff
   python3 scripts/hold_share.py --signoff build/signoff --csv runs/power_repair_1_0_registers.csv
   python3 scripts/repair_cells.py --build build
   python3 scripts/repair_nets.py --build build --level engine --chains runs/power_repair_1_0_chains_engine.csv --cells engine_cells.csv
   python3 scripts/repair_map.py --build build --level engine --cells engine_cells.csv --scale 3 --out runs/images/repair_map_engine.png

Power by group
==============

``scripts/power_groups.py`` adds up ``instances.tsv`` of each level's sign-off
(power at TT over the workload, with the activity of the final netlist's
simulation). Flops are grouped by instance name, the clock tree by the names
that the tree builder gives its buffers, and repair cells by the names of
repair (see below). The engine's activity is that of ``u_engine0``, whose port
activities the engine's file repeats exactly.

.. list-table:: Engine, ``scripts/power_groups.py`` on the release build
   :header-rows: 1

   * - Group
     - Cells
     - Power
     - Share of the table
   * - Banks (``fakeram_256x128``)
     - 4
     - 10.631 mW
     - 56.9%
   * - Registers of the walkers
     - 2,115
     - 2.812 mW
     - 15.0%
   * - Clock tree
     - 110
     - 1.955 mW
     - 10.5%
   * - Registers of the free map
     - 1,110
     - 1.321 mW
     - 7.1%
   * - Combinational logic
     - 15,837
     - 0.750 mW
     - 4.0%
   * - Bank capture registers (``read_data``)
     - 512
     - 0.652 mW
     - 3.5%
   * - Response registers (``rsp_*``)
     - 152
     - 0.195 mW
     - 1.0%
   * - Port buffers
     - 344
     - 0.145 mW
     - 0.8%
   * - Other repair cells
     - 1,747
     - 0.108 mW
     - 0.6%
   * - Hold cells
     - 1,616
     - 0.060 mW
     - 0.3%
   * - Other registers and spare flops
     - 45
     - 0.054 mW
     - 0.3%
   * - Spares
     - 200
     - 0.000 mW
     - 0.0%
   * - Total of the table
     - 23,792
     - 18.684 mW
     -

.. list-table:: Top without the engines, ``scripts/power_groups.py`` on the release build
   :header-rows: 1

   * - Group
     - Cells
     - Power
     - Share of the table
   * - Head tables (``fakeram7_2048x39``)
     - 2
     - 5.335 mW
     - 23.2%
   * - Clock tree
     - 288
     - 4.563 mW
     - 19.8%
   * - Registers of the merge and result queues
     - 2,919
     - 3.295 mW
     - 14.3%
   * - Registers of the order windows and credits
     - 2,452
     - 2.733 mW
     - 11.9%
   * - Other repair cells, the ``max_cap`` buffer included
     - 8,082
     - 2.496 mW
     - 10.9%
   * - Registers of the head pipeline
     - 1,692
     - 2.071 mW
     - 9.0%
   * - Sensor
     - 1
     - 0.800 mW
     - 3.5%
   * - Combinational logic
     - 21,434
     - 0.719 mW
     - 3.1%
   * - Registers of the front end
     - 522
     - 0.712 mW
     - 3.1%
   * - Registers of ``u_regs``, the sensor interface, resets and spares
     - 231
     - 0.194 mW
     - 0.8%
   * - Hold cells
     - 2,634
     - 0.043 mW
     - 0.2%
   * - Port buffers
     - 197
     - 0.040 mW
     - 0.2%
   * - Spares
     - 300
     - 0.000 mW
     - 0.0%
   * - Engines (no power in the table)
     - 4
     - 0.000 mW
     - 0.0%
   * - Total of the table
     - 40,758
     - 23.002 mW
     -

The groups map onto the figures of ``report.json`` exactly: the clock tree
buffers give ``clock_power_mw`` (1.955 and 4.563 mW), the flops give
``sequential_power_mw`` (5.033 and 9.005 mW), and all other standard cells,
repair and port buffers included, give ``combinational_power_mw`` (1.064 and
3.299 mW). Only ``macro_power_mw`` is larger than the table. At the engine it
adds 10.000 mW, which is 2.5 mW for each bank from the sign-off limits. At the
top it adds 121.534 mW, which is four engines at 28.684 mW and 6.8 mW of macro
estimates from the limits (3.0 mW for each head table, 0.8 mW for the sensor).
Taps, decap and fill draw nothing in the table. The top's other repair cells
draw 2.5 mW, as much as the order windows, because most of them sit on the
request and response buses that toggle with every request. The hold cells draw
under 0.1 mW at either level.

Hold share of the registers
===========================

``activity.tcl`` gives each pin a transition density (transitions per second)
and the share of time high, and the clock's own line gives its rate (1.8746e9
transitions per second, so 937.3 MHz at the workload's 1.0668 ns). A flop
whose value changes in a cycle toggles its output once, so ``scripts/hold_share.py``
takes the output pin's density over the clock rate as the toggles per cycle
and the hold share as one less that figure. Registers are the flops of one RTL
vector (the instance name without its bit index and cell suffix). The whole
workload counts, the 2,053 cycles before the ports are ready included.

.. list-table:: Hold share by module, ``scripts/hold_share.py`` on the release sign-off
   :header-rows: 1

   * - Level
     - Module
     - Flops
     - Toggles per cycle
     - Hold share
   * - Engine
     - ``g_walker[*].u_walker``
     - 2,115
     - 0.104
     - 89.7%
   * - Engine
     - ``u_free_map``
     - 1,110
     - 0.001
     - 99.9%
   * - Engine
     - ``g_bank[*].u_bank_ram``
     - 512
     - 0.029
     - 97.1%
   * - Engine
     - engine top (``rsp_*``, ``older``)
     - 197
     - 0.054
     - 94.6%
   * - Top
     - ``u_merge``
     - 2,919
     - 0.018
     - 98.2%
   * - Top
     - ``u_order``
     - 2,452
     - 0.017
     - 98.3%
   * - Top
     - ``u_head``
     - 1,692
     - 0.034
     - 96.6%
   * - Top
     - ``u_front``
     - 522
     - 0.118
     - 88.2%
   * - Top
     - ``u_regs``, resets, sensor interface, spare flops
     - 231
     - 0.000
     - 100.0%

.. list-table:: Largest registers
   :header-rows: 1

   * - Register
     - Bits
     - Hold share
   * - ``u_merge.queue``
     - 2,760
     - 99.1%
   * - ``u_head.slot_word``
     - 1,240
     - 99.9%
   * - ``u_order.entry_key``
     - 1,120
     - 98.7%
   * - ``u_free_map.free``
     - 1,024
     - 100.0% (least bit 94.7%)
   * - ``u_order.entry_payload``
     - 768
     - 98.5%
   * - ``g_bank[0..3].u_bank_ram.read_data``
     - 128 each
     - 94.6%, 96.3%, 98.1%, 99.4%
   * - ``u_front.post_head``, ``post_spare``, ``hdr_head``, ``hdr_spare``
     - 127 to 129 each
     - 88.3% to 88.6%
   * - ``u_merge.result``
     - 115
     - 79.4%
   * - ``g_walker[i].u_walker.key``
     - 70 each
     - 71.3% to 76.5%
   * - ``g_walker[i].u_walker.prev_key``
     - 70 each
     - 100.0%

All 114 registers of 8 bits or more are in ``power_repair_1_0_registers.csv``
beside this record, which ``scripts/hold_share.py --csv`` wrote. The registers
of the merge, order and head modules hold their value in more than 98% of the
cycles, and still draw 8.1 mW at the top.

Repair cells by repair
======================

The layout flow names each cell that a repair inserts, so ``scripts/repair_cells.py``
reads the components of every stage DEF, sorts them by name and notes the
stage at which each final cell first appears. The names are ``hold*`` (hold
repair), ``rebuffer*`` (buffers of the repair that timing-driven global
placement runs, and of setup repair on the clock tree), ``load_slew*``,
``max_cap*`` and ``max_length*`` (the slew, load and wire-length repair of
detailed placement), ``input*`` and ``output*`` (port buffers), ``clkbuf_*``
and ``clkroot_*`` (clock tree), ``spare_*`` and ``spare_*_tie_*`` (spares) and
``remap*`` (cones of logic that setup repair rebuilt, which are gates, not
buffers). No fanout or split buffers were inserted at either level.

.. list-table:: Final repair cells by the stage that inserted them, ``scripts/repair_cells.py`` on the release build
   :header-rows: 1

   * - Repair
     - Stage
     - Engine
     - Top
   * - Hold, at FF and SS together, functional constraints, placement wires
     - ``7_hold``
     - 1,434
     - 2,007
   * - Hold, on global-route wires
     - ``8_global_route``
     - 182
     - 627
   * - Timing-driven global placement (``rebuffer``)
     - ``3_place``
     - 1,650 (1,944 inserted)
     - 7,735 (9,002 inserted)
   * - Setup repair on the tree (``rebuffer``)
     - ``6_clock``
     - 95
     - 228
   * - Slew (``load_slew``)
     - ``5_detail``, ``6_clock``
     - 2
     - 50 (62 inserted)
   * - Wire length (``max_length``)
     - ``5_detail``
     - 0
     - 68 (140 inserted)
   * - Capacitance (``max_cap``)
     - ``5_detail``
     - 0
     - 1
   * - Port buffers
     - ``5_detail``
     - 344
     - 197
   * - Tie cells of the spares
     - ``5_detail``
     - 20
     - 30
   * - Clock tree
     - ``6_clock``
     - 110
     - 288
   * - Spares
     - ``5_detail``
     - 200
     - 300
   * - Logic rebuilt by setup repair (``remap``)
     - ``6_clock``
     - 1,215
     - 403

Setup repair on the tree removed 294 of the placement's buffers at the engine
and 1,267 at the top, and at the top also 72 wire-length and 12 slew buffers. The hold stage
reports its start as ``slack: FF hold -8.5`` at the engine and ``-15.1`` at the
top. SS started at ``-3.9`` and ``+3.0`` and ended at 38.0 and 37.3 ps, while
FF ended at exactly the margin (15.0 ps), so the fast corner set the count. Both corners share one functional mode, which also times
the scan inputs (``SI``) of the flops. The top has seven tie cells of
synthesis and detailed placement (``TIEHI``, ``TIELO`` on LVT), counted as
logic.

The counts reconcile with the sign-off's exactly. Hold cells are 1,616 in the
engine and 2,634 at the top. The other repair cells of the sign-off are the
``rebuffer``, ``load_slew`` and ``max_length`` cells: 1,745 + 2 = 1,747 in the
engine and 7,963 + 50 + 68 = 8,081 at the top. The top's single ``max_cap``
buffer is not among them and sits in the 30,036 cells of logic, port buffers,
clock tree and spares. The total without taps, fill and macros is 23,788 and
40,751, equal to ``placed_cells`` of both reports.

.. code-block:: text

   engine: 23788 cells without taps, fill and 4 macros: 1616 hold, 1747 other repair (rebuffer, slew, wire length), 20425 logic, ports, clock tree, spares and the rest
   engine: sign-off placed_cells 23788, equal
   tmu: 40751 cells without taps, fill and 7 macros: 2634 hold, 8081 other repair (rebuffer, slew, wire length), 30036 logic, ports, clock tree, spares and the rest
   tmu: sign-off placed_cells 40751, equal

Repair cells by net
===================

``scripts/repair_nets.py`` reads the final DEF and the LEF pin directions,
follows each repair cell back through repair and port buffers to the driver
that it serves and forward to its loads, and names the group by that driver
and those loads. A group "logic into" a module serves gates whose signals
reach the registers of that module within six levels. Span is the median of
the longest distance from a tree's driver to its loads. Every tree, with its
driver, loads and cells, is in ``power_repair_1_0_chains_engine.csv`` and
``power_repair_1_0_chains_tmu.csv``, which the same script wrote with
``--chains``.

.. list-table:: Engine, 3,363 repair cells, ``scripts/repair_nets.py`` on the release build
   :header-rows: 1

   * - Group
     - Hold
     - Other
     - Share
     - Nets
     - Span
   * - Scan links, launch and capture on other leaf nets
     - 852
     - 0
     - 25.3%
     - 841
     - 2.4 um
   * - Logic into the walkers
     - 53
     - 604
     - 19.5%
     - 341
     - 48.7 um
   * - Scan links on the same leaf net
     - 595
     - 0
     - 17.7%
     - 595
     - 1.4 um
   * - Bank pins, and logic into them
     - 12
     - 548
     - 16.7%
     - 292
     - 56 to 76 um
   * - Scan-enable tree (``scan_en``, 3,914 loads)
     - 0
     - 255
     - 7.6%
     - 1
     - 129.3 um
   * - Logic into the free map
     - 0
     - 248
     - 7.4%
     - 128
     - 34.9 um
   * - Request bus (``req_*``)
     - 102
     - 1
     - 3.1%
     - 87
     - 35.2 um
   * - Logic into the response registers and the rest
     - 0
     - 61
     - 1.8%
     - 18
     - —
   * - Reset tree (``rst_n``, 1,175 loads)
     - 0
     - 29
     - 0.9%
     - 1
     - 128.4 um
   * - Scan ports
     - 2
     - 1
     - 0.1%
     - 3
     - 86.0 um

.. list-table:: Top, 10,716 repair cells, ``scripts/repair_nets.py`` on the release build
   :header-rows: 1

   * - Group
     - Hold
     - Other
     - Share
     - Nets
     - Span
   * - Scan links, launch and capture on other leaf nets
     - 1,896
     - 3
     - 17.7%
     - 1,741
     - 2.3 um
   * - Engine request bus (``u_engine*/req_*``)
     - 0
     - 1,683
     - 15.7%
     - 189
     - 417.8 um
   * - Engine response bus (``u_engine*/rsp_*``)
     - 0
     - 1,649
     - 15.4%
     - 608
     - 201.1 um
   * - Logic into the order windows
     - 0
     - 1,325
     - 12.4%
     - 922
     - 18.4 um
   * - Logic into the head pipeline
     - 2
     - 772
     - 7.2%
     - 373
     - 36.3 um
   * - Logic into the merge
     - 21
     - 729
     - 7.0%
     - 258
     - 55.0 um
   * - Scan-enable tree (``scan_en``, 7,784 loads)
     - 2
     - 570
     - 5.3%
     - 1
     - 404.7 um
   * - Scan links on the same leaf net
     - 397
     - 0
     - 3.7%
     - 397
     - 1.4 um
   * - Post bus from the north edge (``post_*``)
     - 107
     - 224
     - 3.1%
     - 120
     - 117.9 um
   * - Header bus (``hdr_*``)
     - 7
     - 270
     - 2.6%
     - 118
     - 162.6 um
   * - Head-table pins, and logic into them
     - 51
     - 286
     - 3.1%
     - 202
     - 16 to 55 um
   * - Logic into the front end
     - 133
     - 136
     - 2.5%
     - 142
     - 1.1 um
   * - Result bus (``res_*``), and logic into it
     - 2
     - 162
     - 1.5%
     - 123
     - 80 to 83 um
   * - Sensor pins
     - 0
     - 118
     - 1.1%
     - 27
     - 224.0 um
   * - ``u_regs``, APB ports from the south edge, and logic into them
     - 14
     - 78
     - 0.9%
     - 60
     - 27 to 32 um
   * - Engine scan pins and scan ports
     - 2
     - 39
     - 0.4%
     - 12
     - 193 to 217 um
   * - Reset tree and the rest
     - 0
     - 38
     - 0.4%
     - 24
     - —

Each request bit is one net from the dispatch logic to the same pin of all
four engines, so it spans the die from north to south (four loads, 8.9
buffers a net). The tree of ``scan_en`` is the largest single tree at both
levels. The scan links split clearly by the leaf nets of launch and capture:

.. list-table:: Scan links, ``scripts/repair_nets.py`` on the release build
   :header-rows: 1

   * - Level
     - Leaf nets
     - Links
     - With repair cells
     - Cells
   * - Engine
     - Same
     - 2,775
     - 602 (22%)
     - 604
   * - Engine
     - Other
     - 1,137
     - 844 (74%)
     - 855
   * - Top
     - Same
     - 5,484
     - 447 (8%)
     - 450
   * - Top
     - Other
     - 2,292
     - 1,749 (76%)
     - 1,909

``scripts/repair_map.py`` draws the cells on the final layout: red for scan
links on other leaf nets, pink on the same leaf, blue for the request bus,
green for the response bus, orange for the scan-enable and reset trees,
purple for logic, cyan for bank and head-table pins and grey for the rest.

.. image:: images/repair_map_tmu.png
   :width: 45%

.. image:: images/repair_map_engine.png
   :width: 24%

Cause and fix
=============

**Scan links (engine 43%, top 21% of the repair cells).** Every flop's
``QN`` drives the next ``SI`` over about 2 um of wire, so the path is short
and meets the 8 ps hold uncertainty, but not the 15 ps margin on top of it.
Before hold repair (``6_clock``, FF, placement wires) the median hold slack of
the endpoints that got hold cells was 12.9 ps at the engine and 13.3 ps at the
top. A link whose flops hang on two leaf buffers adds their skew, and three
quarters of those links got a cell, against 8% to 22% of the links on one
leaf. The scan stitch orders the flops by place after the first global
placement, before the tree exists, so about a third of its links cross
leaves. Stitching each chain within the leaf clusters of the built tree (or
ordering by the tree builder's clusters) is the fix. At the rates measured on
same-leaf links it would leave about 850 cells of the 1,459 in each engine
and about 640 of the 2,359 at the top.

**Engine request and response buses at the top (31%).** The dispatch
registers in the centre column drive one net for each request bit to all four
engines (418 um), and each response pin of an engine reaches the merge across
a channel (201 um). Timing-driven placement buffered both for slew and
length, with 1,683 and 1,649 cells. Give each engine pair, or each engine, a
copy of the dispatch register placed at its own channel. That takes 186 flops
for each copy and removes most of the 8.9 buffers on each request net. The
merge's capture registers for each engine can be placed at the engine's pin
edge in the same way.

**Logic into the walkers, free map and banks, and into the order, head and
merge (engine 45%, top 27%).** These are the placement's buffers on high-fanout nets inside
the modules (such as ``remap2732/Y`` with 373 loads, ``_30153_/Y`` with 226).
They are real fanout trees. Fewer cells here would take a fanout limit in
synthesis or duplicated select registers, which this record did not try.

**Scan-enable tree (engine 7.6%, top 5.3%).** ``scan_en`` needs a tree to
reach every flop, 255 buffers for 3,914 loads and 572 for 7,784. It is left
as it is.

Repair margins
==============

The margins were tried by running the stage scripts of the layout flow again
on copies of the release databases (``scripts/margin_trial.sh``, with the
route settings copied and only the margin changed). A rerun with the release
margins gave final DEF files identical to the release ones at both levels.
Each top trial used the release engine views. ``scripts/hold_slacks.tcl``
reports the worst FF hold path to every endpoint, and ``scripts/hold_paths.py``
follows each hold cell to its endpoints and compares them from stage to
stage.

.. code-block:: text

   engine: 1616 hold cells, 1434 of the hold stage serve 1592 endpoints, 182 of global routing 281 more
     6_clock    repaired endpoints by slack: below 0: 1, 0 to 4: 31, 4 to 8: 86, 8 to 12: 522, 12 to 15: 942, 15 up: 10
     7_hold to final: change worst  -12.0  5%   -2.9  median   -0.0  best  +15.5 ps
   tmu: 2634 hold cells, 2007 of the hold stage serve 2325 endpoints, 627 of global routing 454 more
     6_clock    repaired endpoints by slack: below 0: 60, 0 to 4: 99, 4 to 8: 127, 8 to 12: 522, 12 to 15: 1230, 15 up: 287
     7_hold to final: change worst   -7.8  5%   -2.2  median   +0.0  best  +33.3 ps

After hold repair the repaired paths had 15.6 ps at worst and 27.4 ps in the
median at the engine (15.3 and 27.6 ps at the top), because one delay cell
gives more than the slack that is missing. From ``7_hold`` to the extracted
final layout they lost 2.9 ps at the 5% point and 12.0 ps at worst (2.2 and
7.8 ps at the top). Only 25 of 1,592 engine paths and 60 of 2,325 top paths
lost more than 4 ps. The final worst hold slack (12.5 and 13.5 ps) lies on
paths that were never repaired.

.. list-table:: Hold margin trials, from ``6_clock.odb`` through the final stage
   :header-rows: 1

   * - Hold margin
     - Engine, hold stage
     - Engine, global route
     - Engine, final FF hold
     - Top, hold stage
     - Top, global route
     - Top, final FF hold
   * - 15 ps (release)
     - 1,434
     - 182
     - +12.5 ps
     - 2,007
     - 627
     - +13.5 ps
   * - 8 ps
     - 136
     - 305
     - +6.3 ps
     - 337
     - 812
     - +8.2 ps
   * - 4 ps
     - 91
     - 323
     - +6.2 ps
     - 311
     - 832
     - +8.2 ps
   * - 0 ps
     - 22
     - 400
     - +6.3 ps
     - 180
     - 877
     - +7.2 ps

The hold stage alone inserted 328, 556 and 962 cells in the engine at 10, 12
and 14 ps (491, 814 and 1,465 at the top), so most of the hold cells buy the
last 5 ps of margin. Below 8 ps the total barely falls, because repair on the
global-route wires then adds what the hold stage left. A margin of 8 ps gives
441 hold cells in each engine and 1,149 at the top, 2,913 in the unit instead
of 9,098, with 6.3 ps of final hold slack above the 8 ps uncertainty. The
final setup slack at SS stayed between 37.5 and 80.5 ps at the engine and
51.2 and 52.3 ps at the top in these trials.

.. list-table:: Setup margin trials, from ``5_detail.odb`` through the final stage, hold margin 15 ps
   :header-rows: 1

   * - Setup margin
     - Engine other repair
     - Engine final SS setup
     - Top other repair
     - Top final SS setup
   * - 10 ps (release)
     - 1,747
     - +47.6 ps
     - 8,081
     - +52.3 ps
   * - 5 ps
     - 1,668
     - +61.7 ps
     - 8,264
     - +48.9 ps
   * - 0 ps
     - 1,676
     - +31.9 ps
     - 8,296
     - +48.7 ps

The setup margin moves the other repair cells by less than 5% either way and
the hold cells by less than 3%. It buys no measured slack at the final stage
either, so no record keeps it, and release 1.1 drops it.

Recommended changes, in order of what they remove:

#. Set ``hold_margin`` to 8 ps in both route settings. The trials measured
   6,185 fewer hold cells in the unit and final FF hold slack of +6.3 ps
   (engine) and +8.2 ps (top).
#. Stitch the scan chains by leaf net after the clock tree is built. About
   600 cells in each engine and 1,700 at the top, at the 15 ps margin.
#. Give each engine pair its own copy of the dispatch register at its
   channel, and place the merge's capture registers at each engine's pin
   edge. That covers up to 3,300 cells of the request and response buses.

Not checked
===========

The margin trials ended with the layout flow's own extraction and timing at
the final stage, not with the sign-off. For the release that timing gave
12.5 and 13.5 ps of FF hold where the sign-off gave 13.1 ps at both levels.
A top trial with a changed engine margin would need engine views built from
that engine, and none was built. The hold slack of the repaired paths was not
read at ``8_global_route``, whose wires only exist in the global route. The
savings of a leaf-ordered scan stitch and of the per-engine dispatch copies
are estimates from the measured rates, and neither change was built. The
register groups hold power at TT only and include no glitch power, as the
sign-off notes, and their power was not split into clock-pin and data power. Which limit (slew, load, fanout or length) made each
``rebuffer`` cell of timing-driven placement is not in its log, so those cells
are sorted by their nets alone.
