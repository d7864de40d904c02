Integration notes
#################

The Clearwater-TMU is delivered as one routed block, ``tmu``, of 288.576 x
432.54 um. It holds four copies of the hardened partition ``engine``
(``tmu_engine``), the two head-table SRAMs and the ``pvt_sensor`` black box,
and it routes its signals on M1 to M7. M8 and M9 carry power only, and the
block's supply pins are its M9 straps. You place it in R0, because its ports
are assigned to fixed edges for the receive pipeline, the host command
queue, the DMA engine and the APB fabric.

Unless a figure names another run, it comes from the release sign-off of
release 1.2 from a fresh clone of commit ``5f9066c`` and from ``make handoff``
on its build (*Sign-off of release 1.2* in ``runs/``). ``make handoff`` collects
the views under ``build/handoff/`` and ``make handoff-check`` reads them back.
Release 1.3 (commit ``139ad40``) has the netlists, routed layouts, abstracts
and timing views of 1.2, and its release sign-off gave the same figures
(*Sign-off of release 1.3*), so every note here holds for both.

Release 1.2 keeps the outline, the pin map, the engine's pins and the port
budgets of 1.1 and 1.0. The abstracts of both levels (``TOP.lef``) are the
same files as in 1.1, byte for byte. The engine was laid out again for its new
bank arbitration, so its timing views and the top's changed. Every table of
the engine's views whose first entry moved by more than 0.5 ps is listed in
``runs/view_changes_1_2.txt``. At SS the largest moves were +64.0 ps on the
clock-to-output of ``rsp_handle[21]``, +108.0 ps on the hold constraint of
``req_key[49]`` and -106.6 ps on the setup constraint of ``req_other[17]``,
and the top's timing in the same run was met on those views. The top's own views moved more, since its layout
was redone over the new engine views: at SS the largest moves were +165.9 ps
on the clock-to-output of ``post_ready``, +131.6 ps on the hold constraint of
``post_data[30]`` and -157.4 ps on the setup constraint of ``hdr_data[82]``.
Every port still meets its budget in the sign-off. The mean clock arrival at
the top's registers moved 41.3 ps later at SS (section *Clocks*).

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (LEF ``SIZE``, origin at the lower left)
     - 288.576 x 432.54 um, 124,820.7 um2, class ``BLOCK``
   * - Signal routing inside the block
     - M1 to M7
   * - Supply routing inside the block
     - M1 and M2 rails, M5 to M9 straps
   * - Supply pins
     - ``VDD``, ``VSS`` and ``VDDS`` on M9
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges

The abstract obstructs M1 to M9 over the whole outline, so the level above
routes no signal across the block. It reaches the signal pins at the edges
and the supply pins from the bumps above.

Pin map
=======

Positions are along the edge, in um from the lower left corner of the block
(y on the west and east edges, x on the north and south edges). Each pin is
0.024 x 0.192 um (M5) or 0.192 x 0.024 um (M4) and sits on the edge. The
table is printed by ``python3 scripts/pin_map.py build/tmu/layout/final.def``
from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Pins
     - Layer
     - Position (um)
     - Minimum pitch (um)
     - Order
   * - east
     - ``res_valid``
     - 1
     - M4
     - 207.084
     - -
     - -
   * - east
     - ``res_ready``
     - 1
     - M4
     - 207.228
     - -
     - -
   * - east
     - ``res_data``
     - 128
     - M4
     - 207.372 to 225.660
     - 0.144
     - bit 0 south
   * - north
     - ``post_valid``
     - 1
     - M5
     - 91.596
     - -
     - -
   * - north
     - ``post_ready``
     - 1
     - M5
     - 92.844
     - -
     - -
   * - north
     - ``post_data``
     - 128
     - M5
     - 93.612 to 197.004
     - 0.672
     - bit 0 west
   * - south
     - ``rst_n``
     - 1
     - M5
     - 91.788
     - -
     - -
   * - south
     - ``apb_pclk``
     - 1
     - M5
     - 93.324
     - -
     - -
   * - south
     - ``apb_presetn``
     - 1
     - M5
     - 94.284
     - -
     - -
   * - south
     - ``apb_psel``
     - 1
     - M5
     - 95.340
     - -
     - -
   * - south
     - ``apb_penable``
     - 1
     - M5
     - 96.396
     - -
     - -
   * - south
     - ``apb_pwrite``
     - 1
     - M5
     - 97.356
     - -
     - -
   * - south
     - ``apb_paddr``
     - 12
     - M5
     - 98.892 to 111.372
     - 0.960
     - bit 0 west
   * - south
     - ``apb_pwdata``
     - 32
     - M5
     - 112.332 to 147.852
     - 0.960
     - bit 0 west
   * - south
     - ``apb_prdata``
     - 32
     - M5
     - 148.908 to 184.332
     - 0.960
     - bit 0 west
   * - south
     - ``apb_pready``
     - 1
     - M5
     - 185.388
     - -
     - -
   * - south
     - ``apb_pslverr``
     - 1
     - M5
     - 186.444
     - -
     - -
   * - south
     - ``scan_en``
     - 1
     - M5
     - 187.500
     - -
     - -
   * - south
     - ``scan_in``
     - 4
     - M5
     - 188.460 to 192.108
     - 0.960
     - bit 0 west
   * - south
     - ``scan_out``
     - 4
     - M5
     - 193.164 to 196.812
     - 1.056
     - bit 0 west
   * - west
     - ``hdr_valid``
     - 1
     - M4
     - 206.988
     - -
     - -
   * - west
     - ``hdr_ready``
     - 1
     - M4
     - 207.132
     - -
     - -
   * - west
     - ``hdr_data``
     - 128
     - M4
     - 207.276 to 225.708
     - 0.144
     - bit 0 south
   * - west
     - ``clk``
     - 1
     - M4
     - 216.348
     - -
     - -

The header and result buses use every third M4 track (0.144 um), so each bus
of 130 pins takes 18.7 um of the edge at the mouths of the west and east
channels. The posted-receive and APB pins use M5 tracks that stay 0.1 um
clear of the block's M5 supply straps, which sets their uneven pitch of
0.672 um or more on the north edge and 0.96 um or more on the south edge. The engine's own pins, which you need only to use the
engine's views by themselves, are 345 M4 pins on its inner edge at 0.096 um,
in the gap at mid-height between its banks.

Supplies and bumps
==================

The block is fed from 45 bumps on a 50 um array of 5 columns by 9 rows. Each
bump pad is 16 um square and lands on the M9 straps of its net under it. M9
straps are 2.0 um wide, one pair every 6.4 um.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Position (um)
     - Net
   * - Columns
     - x = 44.288, 94.288, 144.288, 194.288, 244.288
     -
   * - Rows
     - y = 16.27 + 50 k, k = 0 to 8
     -
   * - Column i, row k, i + k even
     - 22 bumps
     - ``VSS``
   * - Column i, row k, i + k odd
     - 22 bumps
     - ``VDD``
   * - Centre bump, (144.288, 216.27)
     - 1 bump, over the sensor
     - ``VDDS``

``VDDS`` is the sensor's quiet supply at the core voltage. It is a net of its
own from its bump down to the sensor and never touches ``VDD`` inside the
block. You must feed it from its own supply, never join it to ``VDD`` on the
die, and keep it a separate net in your LVS. In ``tmu_pg.v`` the sensor is
on ``VDDS`` alone, and ``make handoff-check`` confirms that ``VDDS`` feeds
nothing else. ``VSS`` is
shared by the sensor and the core.

The static drop inside the block, with the bumps as ideal sources, was 0.71%
on ``VDD``, 0.94% on ``VSS`` and 0.29% on ``VDDS`` at the top, and 0.29% and
0.31% inside an engine (sign-off of each level). The drops of the two levels
add, so the unit drops at most 1.00% on ``VDD`` and 1.25% on ``VSS``. Against
the specification's 2.5% on ``VDD`` and ``VSS`` and 2.0% on ``VDDS``, this
leaves 1.25%, 1.36% and 1.71% for the bumps, the package and your supply
network. These figures rest on estimated
macro powers (2.5 mW a bank, 3.0 mW a head table, 0.8 mW for the sensor) and
are estimates.

Sensor keep-out
===============

The sensor (14 x 10 um) sits at (137.28, 211.2) um, at the centre of the
block, which is the hot spot between the engines. It and its 5 um halo,
132.28 to 156.28 um in x and 206.2 to 226.2 um in y, hold no cell, and no
signal wire of another net crosses them on any layer. Its own signal pins are
reached through a band on M4 from the halo's east edge. Inside the block
this is checked by ``make check-halo``. The level above must keep the same
rule: no signal wire and no redistribution wire of another net over the
halo, on any layer above the block. Only the ``VDDS`` bump and its pad are
over the sensor.

Clocks
======

``clk`` (937.5 MHz) enters on the west edge at y 216.348 um, at the mouth of
the west channel, and ``apb_pclk`` (200 MHz) on the south edge. They are
asynchronous to each other. In scan shift both run at 100 MHz. Each clock
has its own tree inside the block, which starts at its port, so you drive
each port from your clock network like a register's clock pin.

Every port budget counts from the mean clock arrival at the block's
registers. That arrival is stated in the header of each hand-off SDC and
names the register that is taken as ``-reference_pin``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean arrival
     - ``apb_pclk``, mean arrival
     - ``clk``, latest insertion and skew over both levels
   * - SS
     - 411.3 ps
     - 194.1 ps
     - 453.7 ps, 35.5 ps
   * - TT
     - 303.8 ps
     - 143.4 ps
     - 332.5 ps, 26.3 ps
   * - FF
     - 243.7 ps
     - 114.8 ps
     - 265.1 ps, 23.1 ps

The arrivals are those of ``make handoff``, and the insertion and skew those
of ``make layout-clocks``, both on extracted wires. The specification allows
595 ps of insertion and 100 ps of skew.

The budgets assume that the receive pipeline, the host command queue and the
DMA engine clock their registers at the ports with the same insertion delay
as this block's mean arrival, so build their trees to the same arrival at
each corner (411.3 ps at SS, 41.3 ps later than in release 1.1). A difference moves the budget. For an input,
each picosecond by which your launching register is early is setup margin
gained and hold margin lost at the block, and for an output it is the
reverse. The block has no clock output and no generated clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Your share of the cycle, both directions
     - Port at the block
   * - Headers, from the receive pipeline
     - 480 ps
     - ``hdr_*``, west
   * - Posted receives, from the host command queue
     - 530 ps
     - ``post_*``, north
   * - Results, to the DMA engine
     - 430 ps
     - ``res_*``, east
   * - APB
     - 2.25 ns
     - ``apb_*``, south

Each share is the external delay from the mean arrival to the port, so the
block uses the rest of the cycle, less 32 ps of setup uncertainty on ``clk``
and 150 ps on ``apb_pclk``. Inputs are timed driven by a ``BUFx4`` and outputs
loaded with 4 fF. ``TOP_budgets.csv`` lists every port with its delays in each
mode.

Resets
======

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low, asserted asynchronously and released inside the block through a
synchronizer of its own clock. Each can be used alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``rst_n``
     - 20 ns, with ``clk`` and ``apb_pclk`` running
     - ``hdr_ready``, ``post_ready`` and ``res_valid`` are 0 from two ``clk``
       edges after ``rst_n`` falls until both head tables are cleared, 2,052
       ``clk`` cycles (2.19 us) after ``rst_n`` rises. Core registers answer
       ``PSLVERR`` in the same time.
   * - ``apb_presetn``
     - 20 ns, with ``apb_pclk`` running
     - ``apb_pready`` is 0 from two ``apb_pclk`` edges after
       ``apb_presetn`` falls until four edges after it rises

A core reset drops every request in flight and every stored entry, so your
host software must treat the unit as empty after it. A transfer that the
unit accepted in the two cycles before the reset takes effect is dropped with
the rest. *Clearwater-TMU interface*, section *Resets*, gives what each
reset keeps.

APB
===

The register port follows APB with ``PREADY`` and ``PSLVERR``, 32-bit data
and 12-bit addresses, with the registers at word addresses. *Clearwater-TMU
interface*, section *Registers*, lists the registers.

* APB-domain registers (sensor control and readout) answer with no wait
  state. Core-domain registers add about three ``apb_pclk`` cycles of wait
  states for the handshake across the clocks.
* An address that is not listed, and any core-register access during a core
  reset or the head-table clearing, ends with ``PSLVERR`` and has no effect.
  ``PRDATA`` is 0 whenever ``PSLVERR`` is 1.
* A master that drops ``PSEL``, or drops ``PENABLE`` with ``PSEL`` high,
  before ``PREADY`` abandons the access, which APB does not allow. The unit
  recovers: the abandoned core access is still carried out, its answer is
  discarded, and the next access waits for that handshake to end and then
  returns its own register. A second access abandoned while the first is
  still being answered is dropped.
* Two setup phases in a row to different core registers, with ``PSEL``
  held and ``PENABLE`` never raised, are not specified and are not tested.
  The unit then returns the first register's value with OKAY.

Scan
====

Scan shift is selected with ``scan_en`` at 1 and both clocks at 100 MHz.
The chains invert at every stage, because ASAP7's scan flops have only an
inverted output, so a bit that passes N flops is inverted N times.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
     - Ports
   * - 0
     - ``clk``
     - 7,803, with the chains of ``u_engine0`` and chain 0 of ``u_engine2``
     - ``scan_in[0]`` to ``scan_out[0]``
   * - 1
     - ``clk``
     - 7,803, with the chains of ``u_engine1`` and chain 1 of ``u_engine2``
     - ``scan_in[1]`` to ``scan_out[1]``
   * - 2
     - ``clk``
     - 7,804, with the chains of ``u_engine3``
     - ``scan_in[2]`` to ``scan_out[2]``
   * - 3
     - ``apb_pclk``
     - 82, the APB-domain flops
     - ``scan_in[3]`` to ``scan_out[3]``

A load takes 7,804 shift cycles. Every clock gate has its test enable on
``scan_en``, so shift clocks every flop. In shift mode the tester's share of the
10 ns cycle is 3.0 ns at every scan port, ``scan_en`` included, counted from
the mean arrival of the chain's clock. In functional mode ``scan_en`` must be
held at 0. The scan ports then keep 30% of their clock's period outside the
block, 320 ps on the ``clk`` chains and 1.5 ns on the ``apb_pclk`` chain. The six
flops of the two reset synchronizers have an asynchronous clear and are on no
chain, and no chain ends on a synchronizer's first stage. ``make
check-scan-flush`` shifts a pattern through every chain of the routed
netlist.

Hand-off views
==============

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

``build/handoff/tmu/`` and ``build/handoff/engine/`` hold these files, named
after their top (``tmu`` or ``tmu_engine``). ``pvt_sensor/`` holds the
sensor's LEF, Liberty at SS, TT and FF and its stub, and ``manifest.json``
gives the SHA-256 of every file, the commit and the sign-off run that judged
it.

``make handoff`` never reruns a layout stage. It stops when a view is missing,
when a sign-off report in ``build/signoff/`` does not say ``PASS``, or when a
file that a report lists has changed since that sign-off. The constraints are
written by ``flow/handoff_sdc.tcl`` on the routed level with every number
resolved, and they source no other file.

``make handoff-check`` compares the files with the manifest, times both levels
in both modes at every corner in OpenSTA from the hand-off files alone, and
compares the worst slacks and the stated arrivals with the sign-off report
within 2% of the clock period. It also holds the Liberty views to the
netlist's ports and the LEF and GDS to the DEF in KLayout, and ends with
``handoff-check: PASS`` or ``FAIL``. It takes about three minutes, and it
passed on the release build.
``tests/faults/handoff_damage.sh`` damages one view at a time in a scratch copy
and shows that its check fails.

What the views leave out
========================

* The head tables and the engines' banks are the kit's ``fakeram`` models.
  Their GDS cells are empty and their timing views are typical only, derated
  by 10% in every mode. You replace them with the memories of your own
  library, whose timing must be at least as good as these views.
* The sensor's GDS cell is empty as well. The analog team's layout takes its
  place, and its LEF and Liberty here are the project's own, written to the
  sensor's stated port timing (150 ps clock to output, 80 ps setup, 30 ps
  hold on ``en`` and ``trim``).
* Each Liberty view is written in a session of its own corner, from the
  constraints without driving cells or derates, so the fast view carries its
  own clock-to-output and you apply your own derates. The top's view is built
  over the engines' views of the same corner.
* The top's Liberty view leaves out path exceptions that use ``-through`` or
  ``-to``, such as the maximum delay from the sensor's alarm, so some of its
  arcs are tighter than the block's constraints. ``apb_prdata``,
  ``apb_pready`` and ``apb_pslverr`` have combinational arcs from
  ``apb_paddr``, ``apb_psel`` and ``apb_penable`` within the access phase.
* The views carry no power model. The IR figures above use the estimates of
  the specification.

Known limits
============

* Requests to one bin are served in arrival order, so traffic on a single
  context resolves about one request every ten cycles. The sustained rate of
  one request every two cycles needs requests spread over bins.
* A walker waits at most 16 cycles for a bank (five walkers), so walks that
  meet on one bank share it: four such walks took 4.0 cycles an entry and
  five took 5.0 in the bench run ``bank_contention``, against 3 alone. In
  release 1.1 a fourth walker could wait until three walks left the bank.
* A list word staged for its head-table write is written within 33 cycles,
  and any word within 660 cycles. The second bound rests on reasoning, not on
  a run.
* The engine's ``VSS`` drop (0.31%) uses most of its share of 0.5%.
