Engine, bank order as a metal-only ECO
######################################

Release 1.2 changes the bank arbitration of the engine (specification,
section *Match engine*, subsection *Bank arbitration*). The change was first
built as a metal-only ECO on the routed engine of release 1.1, from the spare
cells that the 1.1 layout holds. The ECO routed clean but missed setup at SS
by 144.9 ps, because the spares stand too far from the crossbar, and a second
change list missed by 230.0 ps. Release 1.2
is therefore built by a new layout of the engine in the same outline, pin map,
engine pins and port budgets. This record keeps the ECO attempt.

Start database
==============

The start is ``build/engine/layout/final.odb`` as ``make layout-engine``
builds it from a clean clone of commit ``f6645a2``, whose engine sources,
constraints and flow equal those of release 1.1 (commit ``4151ea2``). Its DEF
has the same SHA-256 as the routed engine of the 1.1 release run (a fresh
clone of ``f1af76d`` with an empty build folder):

.. code-block:: text

   a6c7231b8996a99a2fb76f3bf...  build/engine/layout/final.def  (start)
   a6c7231b8996a99a2fb76f3bf...  final.def of the 1.1 release build

Change list
===========

``flow/eco_bank_order.py`` writes the change list from the start netlist and
DEF. It finds the 25 age-order flops (``older[k]``), follows each one's buffer
and inverter tree to its leaf pins, and takes a leaf for the crossbar when the
leaf cell's other inputs come from bank requests alone (registers within four
cells behind it). Leaves whose inputs also come from walker state belong to
the allocation and response arbiters, which keep the age order. It finds each
walker's grant at each bank as the select net of the bank's row multiplexer
(20 nets). It then uses spares of the five clusters nearest the crossbar for:

* each walker's grant at any bank, ``NAND2(NOR2(g0, g1), NOR2(g2, g3))``, and
  its complement,
* one ``SDFHx1`` for each pair of walkers, next state
  ``~grant_i & (grant_j | ahead)`` from an ``OAI21``, cleared through a
  ``NOR2`` by an inverted copy of ``rst_n`` from the reset buffer tree, and an
  inverter for the true output,

and moves 102 crossbar pins from the age order onto the new order, with the
polarity that each pin saw. The spare flops stay on the ungated clock leaves
that they hang on, with their scan inputs tied, so they were off the chains.

Spares used (59 of 220):

.. list-table::
   :header-rows: 1

   * - Cell
     - Cluster 2
     - Cluster 3
     - Cluster 4
     - Cluster 5
     - Cluster 6
     - Total
   * - ``SDFHx1``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 10
   * - ``OAI21xp5``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 10
   * - ``NOR2xp33``
     - 4
     - 4
     - 4
     - 4
     - 4
     - 20
   * - ``NAND2xp5``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 5
   * - ``INVx1``
     - 3
     - 3
     - 3
     - 3
     - 2
     - 14

The spare count was enough by type. The clusters stand in one column at
x = 40.5 um, 20.4 um apart in y, and the crossbar's pins lie around
(51.3, 92.1) um, so clusters 4, 3 and 5 are 11 to 24 um from them and
clusters 2 and 6 about 43 um.

First attempt
=============

``make eco-engine`` with the first change list took 9 s on 4 threads:

.. code-block:: text

   eco: 103662 instances, none added, removed, moved or resized
   eco: 59 spares used, 129 nets touched, 70 wires destroyed
   eco: no routing violations
   eco: 0 antenna violations
   eco: 159 nets with new wires, 30 of them untouched by the edits
   slack: SS setup -144.9
   slack: SS hold 28.8
   slack: TT setup 148.4
   slack: TT hold 15.4
   slack: FF setup 185.2
   slack: FF hold 9.1

Routing and antennas were clean, and TT and FF met. SS setup failed on 16
endpoints, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
     - Cause
   * - Order flop (cluster 2) to order flop (cluster 6), through walker 3's grant
     - -144.9
     - The grant is taken after the select's buffer tree (800 ps), and the
       ``NAND2xp5`` and ``INVx1`` of the any-bank grant drive wires to
       clusters up to 80 um apart (165 and 194 ps)
   * - Order flop (cluster 5) to order flop (cluster 2)
     - -47.6
     - The same, walker 2's grant
   * - Order flop (cluster 6) to walker 4's ``write_request[1]``
     - -45.3
     - The spare flop's ``QN`` (128 ps) and ``INVx1`` (151 ps, slew 223 ps)
       drive 13 fF to the crossbar 43 um away, where the age-order flop and
       its inverter took 165 ps
   * - Order flop (cluster 6) to walker 4's ``pointer[5]``
     - -40.3
     - The same

The paths from the age order had 140.9 ps of setup slack at SS in the 1.1
sign-off netlist (``report_checks -from older*``), which the weaker and
farther drivers used up.

Second attempt
==============

The second change list made two changes against the causes above. It tapped
each grant as near the root of its select tree as the polarity allows, to win
back the tree's 200 ps, and it buffered both outputs of the order flops in
clusters 2 and 6 with spare ``BUFx2`` of the clusters nearer the crossbar. It
also gave the nearest clusters to the pairs with the most crossbar pins, and
each walker's any-bank grant to the cluster that keeps its wires shortest.
67 spares were used (8 ``BUFx2`` more). Routing and antennas were again clean:

.. code-block:: text

   eco: 67 spares used, 137 nets touched, 70 wires destroyed
   eco: 186 nets with new wires, 49 of them untouched by the edits
   slack: SS setup -230.0
   slack: TT setup 148.6
   slack: FF setup 185.3
   slack: FF hold 9.1

SS setup now failed on 200 endpoints. The taps loaded the roots of the select
trees, which also feed the free map's release, the response register and
clock-gate enables (-80 to -98 ps there, all met in 1.1), and walker 4's paths
fell to -130.5 ps. The worst path ran from the order flop of walkers 3 and 4
in cluster 6 through a ``BUFx2`` that the list took from cluster 2, on the
far side of the crossbar, because clusters 3 to 5 had no free buffer left, to
bank 0's write data (-230.0 ps).

Shortfall
=========

Both attempts missed for reach, not for count. The order flops drive the
crossbar's 102 pins, whose paths had 140.9 ps to spare from the age-order
flops 1 to 5 um away, and the next-state logic needs each walker's grant,
whose select trees are near-critical paths of their own.

.. list-table::
   :header-rows: 1

   * - Cell
     - Needed
     - Spares within 15 um of the crossbar
     - Within 25 um
     - Within 45 um
   * - ``SDFHx1`` (order flops)
     - 10
     - 2 (cluster 4)
     - 6 (clusters 3 to 5)
     - 10 (clusters 2 to 6)
   * - ``OAI21xp5``
     - 10
     - 2
     - 6
     - 10
   * - ``NOR2xp33``
     - 20
     - 4
     - 12
     - 20
   * - ``INVx1``
     - 14
     - 3
     - 9
     - 15
   * - ``BUFx2`` (long nets)
     - 8 to 20
     - 2
     - 6
     - 10

Four order flops must therefore stand 43 to 44 um from the crossbar, and
every spare gate is a size-1 cell: the spare flop's ``QN`` and a spare
inverter took 279 ps on 13 to 16 fF of wire, where the age-order flop and
its inverter took 165 ps.

Decision
========

The change was built by a new layout instead, as the release's rule for a
change that the spares cannot reach allows: the same outline, pin map,
engine pins, port budgets, flow and settings, from the RTL with the bank
order. Equivalence of the ECO netlists with the new RTL was not run, because
timing had failed first.

``flow/eco_bank_order.py`` as committed writes the second change list. The
first differed in three points: it took the grants at the select nets of the
row multiplexers, it gave the five clusters to the pairs and walkers in index
order, and it had no buffers. To repeat the second attempt, build the 1.1
engine in a clean clone of commit ``4151ea2`` with ``make layout-engine``,
copy ``flow/eco_bank_order.py`` of release 1.2 into it, and run:

.. code-block:: sh

   python3 flow/eco_bank_order.py build/engine/layout/final.v build/engine/layout/final.def build/engine/bank_order_changes.tcl
   make eco-engine ECO_CHANGES=build/engine/bank_order_changes.tcl
