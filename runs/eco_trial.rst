Engine, metal-only ECO trial
############################

The routed engine holds ten spare clusters on its spine, each with 20 gates
and two TIELO cells. A metal-only ECO rewires some of these spares and routes
only the nets whose pins change. Cells, their places, the fill and the supply
stay as released. The trial ran the ECO stage once on a copy of the released
engine (the layout of commit ``7f3af7d``) with a change that keeps the
function, so that every sign-off check can still pass.

Running an ECO
==============

You write the change as a list of Tcl commands in
``flow/engine_eco_changes.tcl``, or in a file of your own that you name in
``ECO_CHANGES``:

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``use_spare SPARE PIN NET ...``
     - Puts each named pin of a free spare on its net. A net that does not
       exist yet is created. Every input but a flop's clock must be named,
       and an input can be given its cluster's tie net (``spare_5_low_0``) to
       stay tied low.
   * - ``move_load INSTANCE PIN NET``
     - Moves an input of any cell onto another net.
   * - ``reroute NET ...``
     - Routes nets anew with their pins as they are.

Then run ``make eco-engine``, or ``make eco-engine ECO_CHANGES=FILE``. The
stage reads ``build/engine/layout/final.odb`` (``ECO_START``) as it stands and
never rebuilds it. It applies the list inside an incremental global route,
destroys the wires of every touched net, and routes in detail around the
standing wires. The router's hook has antennas cured with metal bridges only,
because a diode would add a cell. The stage stops when a spare is already in use, an input is
left unnamed, a touched net has no driver or no load, any instance was added,
removed, moved or resized, or a routing or antenna violation is left. It
writes ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, the timing
reports, ``rerouted_nets.txt`` and ``final.gds`` into ``build/engine/eco/``.

The ECO is judged with ``signoff/engine_eco.toml``, which has the engine's
limits, modes and budgets on the ECO's DEF and GDS. Its ``[frozen]`` table
compares with the released ``final.def`` and keeps the base layers,
placement, pins, outline, ports and clock tree, and the supply-only layers V5
and M6. After a change of function, point ``synth`` in that file at the
netlist synthesized from the changed RTL.

Trial change
============

Walker 1's ``alloc_wait`` flop is 4 um from cluster 5, and its D input
(``_21032_``, from an ``OA211x2``) had 191 ps of setup and 59 ps of hold
slack. Two spare inverters of that cluster were put in series on that net.

.. code-block:: tcl

   use_spare spare_5_8 A _21032_ Y eco_alloc_wait_0
   use_spare spare_5_9 A eco_alloc_wait_0 Y eco_alloc_wait_1
   move_load {g_walker\[1\].u_walker.alloc_wait$_SDFF_PP0_} D eco_alloc_wait_1

.. code-block:: text

   eco: spare_5_8/A (INVx1_ASAP7_75t_R) from spare_5_low_0 to _21032_
   eco: spare_5_9/A (INVx1_ASAP7_75t_R) from spare_5_low_1 to eco_alloc_wait_0
   eco: 2 spares used, 5 nets touched, 3 wires destroyed
   [INFO GRT-0009] rerouting 5 nets.
   eco: no routing violations
   eco: 0 antenna violations
   eco: 90000 instances, none added, removed, moved or resized
   eco: 5 nets with new wires, 0 of them untouched by the edits
   eco: done in 9 s

The five nets are the two new ones, ``_21032_``, and the two tie nets that
lost an input. Detailed routing left one violation after its first pass and
none after the second. The stage took 9 s on 4 threads, and ``make
eco-engine`` took 29 s with the GDS.

Results
=======

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 51 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
   PASS  routing      6 of 6 items passed, 132 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 208 s
   figures: period_ns=1.0667 setup_slack_ns=0.051866 hold_slack_ns=0.013108
   PASS  drc          3 of 3 items passed, 615 s
           note: the deck ran on 38 of the die's 189 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 21 s
   PASS  structure    6 of 6 items passed, 16 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - After the ECO
   * - ``alloc_wait`` D, setup at SS (flow's extraction)
     - +191.3 ps
     - +153.2 ps
   * - ``alloc_wait`` D, hold at FF (flow's extraction)
     - +59.5 ps
     - +74.0 ps
   * - Worst setup at SS, flow's extraction
     - +47.6 ps
     - +47.6 ps
   * - Worst hold at FF, flow's extraction
     - +12.5 ps
     - +12.5 ps
   * - Sign-off setup slack
     - +51.9 ps
     - +51.9 ps
   * - Sign-off hold slack
     - +13.1 ps
     - +13.1 ps

Each group of checks ran with ``--only`` and an output folder of its own,
the frozen check in ``/var/cache/eco-out1``. The released figures come from
the same slack check on the released DEF. The inverter pair takes 38 ps of
the path's setup slack and adds 15 ps to its hold slack. The path is far from
both worst paths, so neither worst slack moved. The DRC deck's windows
included the ECO's part of the spine (its stock markers lie around x = 40 um,
y = 112 um), and no violation was found in them.

Failures and open points
========================

The first frozen run was made on the layout of commit ``e17edad``, in which
each tie cell and its net had one name. Sign-off's netlist reader refused the
start (``Cannot add cell `\spare_0_tie_0' because a signal with the same
name was already created``), so the check could not run. Commit ``7f3af7d``
names the nets ``spare_<cluster>_low_<n>``. The trial was repeated on that
layout. The stage finds a tie net by its TIELO driver, not by its name, so it
serves either naming.

The stage's own checks were each seen to fail on a bad change list: a cell
that is not a spare, a NAND2 with one input left unnamed, a new net without a
load, and a spare moved by 0.216 um, which the instance check caught before
routing.

The rtl and equiv checks proved all 3,914 registers and 152 outputs with
``scan_en`` at 0. The gatesim, placement, grid, LVS, clocks, electrical and
other checks were not run on the ECO, and the engine's views for the top were
not rebuilt from it. Only the engine has an ECO target. The top's spares need
a target of their own, with the top's settings, on the same scripts.

The trial touched five short nets, and the router moved no other wire. A
larger ECO can move neighbouring wires, and ``rerouted_nets.txt`` then lists
them. On a routed ASAP7 block the detailed route has been seen to stop on a
pin without an access point (DRT-1231) on a net that was not touched. The
stage then fails, and you add a ``reroute`` line for the nets that the
message names and run it again. That case was not met here, and ``reroute``
was tried only on two sound nets beside the trial's.
