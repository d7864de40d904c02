Engine ECO trial with clock gates
#################################

The engine now contains 459 clock gates that synthesis inferred, with their
test enables on ``scan_en``. The metal-only ECO stage was run once on a copy
of the gated-clock engine with the trial change of 1.0 (*Engine, metal-only
ECO trial*, section Trial change). Two spare inverters of cluster 5 are put in
series on the D net of walker 1's ``alloc_wait`` flop. The function stays the
same, so every sign-off check can still pass.

Build
=====

The copy is a clone of commit ``15611c3`` with a build folder of its own.
``make synth-engine layout-engine engine-views`` took 74 s, and the routed
engine meets setup and hold at every corner:

.. code-block:: text

   floorplan: netlist: 17273 instances, logic 2662.7 um2, 3918 flops, banks 5617.9 um2
   slack: SS setup 73.5
   slack: SS hold 28.0
   slack: TT setup 148.2
   slack: TT hold 15.4
   slack: FF setup 185.1
   slack: FF hold 9.1

The ``alloc_wait`` flop is still ungated (its clock is the leaf net
``clknet_leaf_58_clk``), and it now stands 11 um from cluster 5. Its D input
had 239.6 ps of setup slack at SS and 50.9 ps of hold slack at FF on the
flow's extraction. Every spare flop hangs on a leaf of the ungated tree.

First run and its fix
=====================

The first ``make eco-engine`` stopped after 3 s:

.. code-block:: text

   eco: new net _21032_
   eco: spare_5_8/A (INVx1_ASAP7_75t_R) from spare_5_low_0 to _21032_
   eco: g_walker\[1\].u_walker.alloc_wait$_SDFF_PP0_/D from _12835_ to eco_alloc_wait_1
   eco: net spare_5_low_0, 21 loads
   STAGE FAIL: eco: net _21032_ has 0 drivers

The change list named the D net by its number in the 1.0 netlist. Synthesis
numbers its nets anew on every run, and after the clock gates and the RTL
change behind them the D net is ``_12835_`` (driven by a ``NOR2xp33``).
``use_spare`` creates a net that does not exist yet, so the spare's input
went onto an empty net, and the stage's net check stopped the run before any
wire was destroyed. None of the stage's checks was tripped by a clock gate.

The change list now takes the net from the flop's pin, so that it holds over
a new synthesis:

.. code-block:: tcl

   set alloc_wait {g_walker\[1\].u_walker.alloc_wait$_SDFF_PP0_}
   set alloc_wait_d [[[[[ord::get_db_block] findInst $alloc_wait] findITerm D] getNet] getName]
   use_spare spare_5_8 A $alloc_wait_d Y eco_alloc_wait_0
   use_spare spare_5_9 A eco_alloc_wait_0 Y eco_alloc_wait_1
   move_load $alloc_wait D eco_alloc_wait_1

The trial below ran with this change to ``flow/engine_eco_changes.tcl`` in
the working tree of the copy. It is not committed.

ECO run
=======

``make eco-engine`` then took 21 s with the GDS, and the stage took 6 s on 4
threads:

.. code-block:: text

   eco: spare_5_8/A (INVx1_ASAP7_75t_R) from spare_5_low_0 to _12835_
   eco: spare_5_9/A (INVx1_ASAP7_75t_R) from spare_5_low_1 to eco_alloc_wait_0
   eco: 103662 instances, none added, removed, moved or resized
   eco: 2 spares used, 5 nets touched, 3 wires destroyed
   eco: no routing violations
   eco: 0 antenna violations
   eco: 5 nets with new wires, 0 of them untouched by the edits
   eco: done in 6 s

The five nets are the two new ones, ``_12835_``, and the two tie nets that
lost an input, as in 1.0. The detailed route left 2 violations after its
first pass, 1 after each of the next two and none from the fourth. The
extracted slacks after the ECO equal the released ones at every corner.

Results
=======

Sign-off ran as two runs at the same time, each with an output folder of its
own, and the slack check of ``signoff/engine.toml`` on the released DEF ran
after them:

.. code-block:: text

   signoff run signoff/engine_eco.toml --only drc --out /var/cache/h3-eco-signoff-drc
   signoff run signoff/engine_eco.toml --only frozen,routing,slack,rtl,equiv,structure --out /var/cache/h3-eco-signoff
   signoff run signoff/engine.toml --only slack --out /var/cache/h3-eco-signoff-released

.. code-block:: text

   PASS  structure    6 of 6 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  frozen       8 of 8 items passed, 84 s
   PASS  rtl          6 of 6 items passed, 94 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  routing      6 of 6 items passed, 271 s
   figures: wire_length_um=2.1932e+05 period_ns=1.0667 setup_slack_ns=0.083011 hold_slack_ns=0.008975
   PASS  drc          3 of 3 items passed, 322 s
           note: the deck ran on 38 of the die's 189 windows; --seed draws others

The frozen check gave ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=5`` and no change to the clock tree, which holds
the clock gates. The equiv and rtl checks proved the next state, clock and
edge, and reset of all 3,918 registers and all 152 outputs with ``scan_en``
at 0. The DRC windows covered cluster 5 (82 stock markers lie between
x = 39 and 42 um, y = 101 and 114 um), and no judged violation was found.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, released
     - 1.0, after the ECO
     - Clock gates, released
     - Clock gates, after the ECO
   * - ``alloc_wait`` D, setup at SS (flow's extraction)
     - +191.3 ps
     - +153.2 ps
     - +239.6 ps
     - +142.5 ps
   * - ``alloc_wait`` D, hold at FF (flow's extraction)
     - +59.5 ps
     - +74.0 ps
     - +50.9 ps
     - +88.6 ps
   * - Worst setup at SS, flow's extraction
     - +47.6 ps
     - +47.6 ps
     - +73.5 ps
     - +73.5 ps
   * - Worst hold at FF, flow's extraction
     - +12.5 ps
     - +12.5 ps
     - +9.1 ps
     - +9.1 ps
   * - Sign-off setup slack
     - +51.9 ps
     - +51.9 ps
     - +82.1 ps
     - +83.0 ps
   * - Sign-off hold slack
     - +13.1 ps
     - +13.1 ps
     - +9.0 ps
     - +9.0 ps
   * - Nets rerouted
     - —
     - 5
     - —
     - 5
   * - ECO stage, 4 threads
     - —
     - 9 s
     - —
     - 6 s
   * - ``make eco-engine`` with the GDS
     - —
     - 29 s
     - —
     - 21 s

The ``alloc_wait`` figures after the ECO were read on the ECO's own
extraction (``build/engine/eco/final.spef``). The inverter pair now takes
97 ps of the path's setup slack (38 ps in 1.0) and adds 38 ps to its hold
slack (15 ps in 1.0), because the flop stands 11 um from the cluster in place
of 4 um and the net runs there and back. The path is far from both worst
paths, so the flow's worst slacks did not move. Sign-off's worst setup path
(``req_search[29]`` to walker 2's ``read_request[1]``) is the same before and
after, and gained 0.9 ps on the ECO's DEF. That difference was not traced.
The sign-off times come from runs made two at a time and cannot be compared
with those of 1.0, which ran alone.

Failures and open points
========================

The first run failed on the stale net number as shown above, and the stage's
own checks were not changed. The fix is to the change list only. Any change
list that names a net by its synthesis number must be checked against the
netlist of the layout that it edits.

The trial edited an ungated flop and touched no clock gate, gated clock net
or enable. The clusters contain no spare clock gate, and ``use_spare`` keeps a
spare flop's clock on its ungated leaf, so a register that an ECO adds cannot
sit behind a clock gate. Its enable must then be built from spare gates as a
mux that feeds the flop's output back to its D input. That case was not tried.

The gatesim, placement, grid, antenna, LVS, clocks, electrical and other
checks were not run on the ECO, and the engine's views for the top were not
rebuilt from it. The top has no ECO target yet.
