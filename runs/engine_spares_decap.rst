Engine slack and VSS drop with spare cells and decap
####################################################

Release 1.0 signs the engine off at +51.9 ps of setup slack at SS and 0.478%
of static VSS drop, against +90.1 ps and 0.359% for the layout of the fourth
sign-off (commit ``036f211``). The release layout (built at ``0017f89``,
again at ``dc06c4e``) differs from it only in the spare clusters and the
decap of commit ``e17edad``. The synthesized netlist is the same file in
both, and so is the global placement (``3_place.def``).

The fourth sign-off's layout was rebuilt from ``036f211`` with ``make
synth-engine layout-engine`` and gave its recorded figures again. Two more
layouts were built at ``dc06c4e`` to part the two changes. The first had
``spare_clusters 0`` in ``flow/engine_settings.tcl`` (decap only). The
second had no ``filler_placement`` ahead of detailed routing, so its rows
were filled with filler at the final stage as before (spares only). Each
layout was judged with ``signoff run signoff/engine.toml --only
slack,parasitics`` and ``--only ir,power``. The release figures are those of
the release run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Worst setup endpoint
     - Hold
     - VSS drop
     - VDD drop
   * - Fourth sign-off, ``036f211``
     - +90.1 ps
     - ``u_free_map.candidate[0]``
     - +12.5 ps
     - 0.359%
     - 0.381%
   * - Decap only
     - +90.1 ps
     - ``u_free_map.candidate[0]``
     - +12.5 ps
     - 0.359%
     - 0.381%
   * - Spares only
     - +51.9 ps
     - ``g_walker[3].u_walker.pointer[1]``
     - +13.1 ps
     - 0.478%
     - 0.387%
   * - Release 1.0
     - +51.9 ps
     - ``g_walker[3].u_walker.pointer[1]``
     - +13.1 ps
     - 0.478%
     - 0.388%

Both figures come from the spare clusters, and none of either from the
decap. The decap goes in after the last repair, and the router laid the same
signal wires with it as without it (the NETS sections of the DEF files are
equal). Its cells draw no power in the sign-off's power report. The one
figure that it moves is the VDD drop, by 0.001%.

Setup slack
===========

No path lost 38 ps. The fourth layout's worst path, the free map's candidate
loop, lost 23 ps, and the paths from the request ports into the walkers lost
60 to 94 ps each and now lead. The paths below were compared endpoint by
endpoint in OpenSTA at SS, with each sign-off run's SPEF and effective SDC,
which reproduced both sign-off slacks.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start in 1.0
     - Fourth
     - 1.0
     - Gates on LVT or SLVT, fourth to 1.0
   * - ``g_walker[3].u_walker.pointer[1]``
     - ``req_search[30]``
     - +145.8 ps
     - +51.9 ps
     - 8 of 9 to 3 of 9
   * - ``g_walker[1].u_walker.read_request[0]``
     - ``req_other[27]``
     - +133.5 ps
     - +63.8 ps
     - 4 of 9 to 4 of 10, 3 rebuilt gates to 1
   * - ``g_walker[2].u_walker.read_request[2]``
     - ``req_walker[2]``
     - +124.1 ps
     - +65.6 ps
     - 5 of 9 to 0 of 12
   * - ``g_walker[2].u_walker.read_request[1]``
     - ``req_walker[2]``
     - +125.5 ps
     - +66.0 ps
     - 5 of 11 to 0 of 12, 2 rebuilt gates to none
   * - ``u_free_map.candidate[0]``
     - ``u_free_map.candidate[0]``
     - +90.1 ps
     - +66.8 ps
     - start flop ``SDFHx4`` to ``SDFHx2``, its fanout net left whole

The slower gates are the same instances in the same places. On the first
path the nine gates moved by 0.3 um at the median and 0.7 um at most, the
wire delay is 10.2 ps before and 10.1 ps after, and the nearest spare is
13.7 um away. Five gates of that path went from LVT to RVT (``_26239_``,
``_26240_``, ``_31567_``, ``_31569_``, ``_31570_``) and take 85.7 ps more.
The launch from the mean clock arrival is 7.7 ps later and the capture clock
10.3 ps later, so the tree gives back 2.6 ps. No gate of the walker paths
stands within 8 um of a cluster. Only the input buffer of ``req_walker[2]``
moved far (13 um, to 24 um from its pin), which adds 2.5 ps of wire delay
and saves 3.4 ps in the buffer. The free map's path runs 1.7 um from cluster
7, but its cells moved by 0.5 um at the median. There the start flop is an
``SDFHx2`` in place of an ``SDFHx4`` (100.5 ps from clock to output, against
65.0 ps), and the inverter behind it drives 23 loads over 76.8 um of wire,
where the fourth layout's repair had split the net to 12 loads over 9.2 um.

.. code-block:: text

   fourth   setup/func/SS 0.09006 ns (at least 0), u_free_map.candidate[5]$_SDFFE_PP0P_/QN to u_free_map.candidate[0]$_SDFFE_PP0P_/D
   1.0      setup/func/SS 0.051867 ns (at least 0), req_search[30] to g_walker[3].u_walker.pointer[1]$_DFFE_PP_/D

The gates were chosen by the setup repair, which keeps 10 ps in hand
(``setup_margin``) and sizes the whole netlist for slack and area at the
tree stage and again after global routing. Legalizing the clusters moved
four cells in five, most of them by under 0.5 um and 691 by over 2 um, so
the repair started from another point. After the tree the flow's estimate
read +56.0 ps, where the fourth layout's read +72.7 ps. After global routing
the repair of the release resized 2,789 cells (1,173 of them to another Vt)
and the fourth layout's repair none. The gates of the walker paths went to
RVT in these two steps, while the netlist as a whole gained LVT and SLVT
cells (4,715, against 4,232).

Moving the clusters does not bring the slack back, because where they stand
does not set it. With ``spare_column_fractions {0.3 0.7}`` the sign-off gave
+57.8 ps, with the same walker path worst. With ``{0.4 0.6}`` the global
route left one GCell over capacity on M4, the tightest area at (47, 115) um,
and the flow stopped. No change to ``flow/spares.tcl``, the decap step or
the spare settings is warranted. The release meets setup by +51.9 ps, 42 ps
over the repair's own margin. If more slack is wanted, the lever is the
repair's margin, not the spares. ``setup_margin 40`` in
``flow/engine_route_settings.tcl`` gave +77.1 ps at sign-off, with
``g_walker[2].u_walker.read_request[2]`` worst, for 58 um2 more cell area by
the flow's own summary.

VSS drop
========

The worst VSS node moved from the north edge to the east edge, into the row
at y = 99.9 um between the two eastern banks. The last VSS strap on M5
stands at x = 75.9 um, so the rails run 5.3 um past it to the edge and are
fed from one side. In the release the tree put the leaf buffer
``clkbuf_leaf_99_clk`` (``BUFx12``, 17.2 uW) at x = 78.5 um in that row,
beside two walker flops and two port buffers. The cells east of the strap
between y = 97 and 103 um draw 55.9 uW, against 44.0 uW in the fourth
layout, where no clock buffer stood more than 0.6 um east of the strap and
the worst node was at the north edge by ``clkbuf_leaf_56_clk``.

.. code-block:: text

   fourth   drop/VSS 0.35857 % (at most 0.5), 2.51 mV at clkbuf_leaf_56_clk (19.278, 204.66)
   1.0      drop/VSS 0.47757 % (at most 0.5), 3.34 mV at g_walker[3].u_walker.search[23]$_DFFE_PP_ (80.433, 99.9)

The spare cells draw 23.7 uW in all, nearly all of it in the flops' clock
pins, on the spine 40 um from that node. They raised the drop through the
tree, because the 20 spare flops are sinks of their own. The tree grew from
108 to 110 buffers and regrouped its leaves on the east edge. The release
DEF with the 220 spare cells and their tie nets taken out, judged through a
copy of the configuration that names it, gave 0.47757% again, so their own
current adds nothing to the rise.

Margin comes back with a strap near the east edge. With the M5 straps of
``flow/engine_pdn.tcl`` at ``-offset 2.7`` in place of 0.3, the last VSS
strap stands at x = 78.3 um and no row runs more than 2.9 um past a strap on
either side. That layout, with the spares and decap of the release, passed
the grid, routing and DRC checks and gave the figures below. Its setup slack
is that of the release within 0.3 ps, with the free map's loop worst again.
The M6 pins that the top connects to are unchanged, so the new offset is the
change to make, ahead of the top's next build.

.. code-block:: text

   drop/VDD 0.30986 % (at most 0.5), 2.17 mV at _25218_ (54.864, 104.49)
   drop/VSS 0.25871 % (at most 0.5), 1.81 mV at clkbuf_2_3__f_clk (42.12, 63.18)
   setup/func/SS 0.051631 ns (at least 0), u_free_map.candidate[0]$_SDFFE_PP0P_/QN to u_free_map.candidate[0]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - Layout
     - VSS drop
     - VDD drop
     - Setup, SS
     - Hold
   * - Release 1.0
     - 0.478%
     - 0.388%
     - +51.9 ps
     - +13.1 ps
   * - Release DEF without the spare cells
     - 0.478%
     - 0.388%
     - not run
     - not run
   * - M5 straps at ``-offset 2.7``
     - 0.259%
     - 0.310%
     - +51.6 ps
     - +12.2 ps

Not checked
===========

Only the checks named above were run on the new layouts, and the DRC deck
ran on 38 of the die's 189 windows. The rtl, equiv, lvs, electrical, clocks,
antenna and faults checks were not run on any of them, nor the top level
over a changed engine. The power of the layout with ``setup_margin 40`` was
not measured, and that setting was not tried with the new straps. The IR
drop is static and rests on the banks' estimated power. The spread of the
repair from one placement to the next was seen only in the layouts of this
record.
