Integration notes
#################

The Clearwater-TMU is delivered as one routed block, ``tmu``, with the
hardened partition ``engine`` placed four times inside it. ``make handoff``
collects the views of both signed-off levels under ``build/handoff/``, and
``make handoff-check`` reads them back.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``tmu``
     - GDS, routed netlist, extracted SPEF, abstract LEF, Liberty at SS, TT
       and FF, constraints of both modes
   * - ``engine``
     - GDS, routed netlist, SPEF, abstract LEF, Liberty at SS, TT and FF,
       constraints of both modes
   * - ``pvt_sensor``
     - LEF, Liberty at SS, TT and FF, and the port stub

Each Liberty view is written in a session of its own corner, from the
constraints without driving cells or derates, so the fast view carries its
own clock-to-output. The top's view is built over the engines' views of the
same corner. Its timing model leaves out path exceptions that use
``-through`` or ``-to``, such as the maximum delay from the sensor's alarm,
so its arcs can be tighter than the block's constraints. The APB read data,
``apb_pready`` and ``apb_pslverr`` have combinational arcs from
``apb_paddr``, ``apb_psel`` and ``apb_penable`` within the access phase.

Clocks and resets
=================

``clk`` enters on the west edge at the mouth of the west channel and
``apb_pclk`` on the south edge. They are asynchronous to each other. In scan
shift both run at 100 MHz with ``scan_en`` at 1. ``rst_n`` and
``apb_presetn`` are asserted asynchronously and must be held low for at least
20 ns with their clocks running. After ``rst_n`` rises, the ports stay not
ready for about 2,052 cycles while the head tables are cleared.

The port budgets count from the mean clock arrival at the unit's registers,
which the hand-off SDC of each mode and corner states in its header. Your
receive pipeline and DMA engine should take their clocks with the same
insertion delay, and no more than 595 ps.

Power
=====

``VDD`` and ``VSS`` bumps alternate on a 50 um array and feed the M9 straps
of the top. The sensor has its own supply ``VDDS`` at core voltage from the
bump over the die center, which must stay a separate net in your LVS and
never be joined to ``VDD``. M8 and M9 carry power only. The top's signals
use M1 to M7.

Scan
====

The unit has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, each
inverting at every stage because the scan flops have only an inverted
output. Chains 0 to 2 are on ``clk`` and thread the engines' chains, chain 3
is on ``apb_pclk``. The six flops with an asynchronous clear, in the reset
synchronizers, are on no chain.

Rebuilding and checking the hand-off
====================================

``make handoff`` collects the views from the signed-off layouts in
``build/`` and never reruns a layout stage. It stops when a view is missing,
when a sign-off report in ``build/signoff/`` does not say ``PASS``, or when a
file that a report lists has changed since that sign-off. Each level's folder
holds these files, named after its top (``tmu`` or ``tmu_engine``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``TOP.gds``, ``TOP.def``, ``TOP.lef``
     - Layout, routed DEF and abstract
   * - ``TOP.v``, ``TOP_pg.v``
     - Routed netlist, without and with supply pins
   * - ``TOP_ss.lib``, ``TOP_tt.lib``, ``TOP_ff.lib``
     - Timing views
   * - ``TOP_ss.spef``, ``TOP_tt.spef``, ``TOP_ff.spef``
     - The extraction that sign-off timed at each corner
   * - ``TOP_func_ss.sdc`` to ``TOP_shift_ff.sdc``
     - Constraints of each mode at each corner
   * - ``TOP_budgets.csv``
     - Delays outside the ports in each mode

The constraints are written by ``flow/handoff_sdc.tcl`` on the routed level
and source no other file. Each port delay names as its ``-reference_pin`` the
register nearest the mean clock arrival of that corner, and the header states
that arrival. In ``TOP_pg.v`` the sensor is on ``VDDS`` alone. ``pvt_sensor/``
holds the sensor's LEF, Liberty and stub, and ``manifest.json`` gives the
SHA-256 of every file, the commit and the sign-off run that judged it.

``make handoff-check`` reads every view back and ends with
``handoff-check: PASS`` or ``FAIL``. It compares the files with the manifest,
times both levels in both modes at every corner in OpenSTA from the hand-off
files alone and compares the worst slacks and the stated arrivals with the
sign-off report, within 2% of the clock period. It also holds the Liberty
views to the netlist's ports and the LEF and GDS to the DEF in KLayout. It
takes about four minutes. ``tests/faults/handoff_damage.sh`` damages one view
at a time in a scratch copy and shows that its check fails.
