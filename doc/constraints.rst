Constraints and budgets
#######################

The constraints time the unit on two clocks, ``clk`` and ``apb_pclk``, in a
functional mode and a scan shift mode. They are written in ps and fF, the
units of the ASAP7 Liberty files. Every port budget counts from the mean
clock arrival at the registers of its level, which the sign-off procedure
``at_mean_arrival`` gives before and after the clock tree is built. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1,066.67 ps
     - 10,000 ps
     - 32 ps
     - 8 ps
   * - ``apb_pclk``
     - 5,000 ps
     - 10,000 ps
     - 150 ps
     - 8 ps

Cells and nets carry a 5% derate each way for on-chip variation. The SRAMs
(``fakeram_256x128`` and ``fakeram7_2048x39``) have a typical view only, so
their cell delays carry 10% each way at every corner. The engine's own views
and the sensor's have all three corners and carry the 5% of the other cells.

Files
=====

Each level has one file for each mode. The layout flow and synthesis read the
functional file alone, in which ``scan_en`` is left free, so that the flow
repairs hold on the shift paths along with the functional ones. Sign-off
reads ``scan_off.sdc`` ahead of the functional file, which holds ``scan_en``
at 0 by case analysis. The shift file holds ``scan_en`` at 1.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Read by
   * - ``constraints/engine.sdc``
     - ``func``
     - Synthesis, layout flow and sign-off of the engine
   * - ``constraints/engine_shift.sdc``
     - ``shift``
     - Sign-off of the engine
   * - ``constraints/tmu.sdc``
     - ``func``
     - Synthesis, layout flow and sign-off of the top
   * - ``constraints/tmu_shift.sdc``
     - ``shift``
     - Sign-off of the top
   * - ``constraints/scan_off.sdc``
     - ``func``
     - Sign-off of both levels, ahead of the functional file

Port budgets of the top
=======================

The budgets outside the unit are those of the interface document
(*Clearwater-TMU interface*, section Ports). Each ready signal has the budget
of its interface in the other direction.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs
     - Outside, outputs
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 480 ps
     - 480 ps
   * - ``post_valid``, ``post_data``, ``post_ready``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 430 ps
     - 430 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - 2,250 ps
     - 2,250 ps
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 320 ps
     - 320 ps
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``apb_pclk``
     - 1,500 ps
     - 1,500 ps
   * - ``scan_en``
     - both
     - 0 ps
     -

In shift mode every port but the clocks has 3,000 ps outside, the tester's
share of the 10 ns cycle. The functional budgets of the scan chain ports keep
that share of 30% of their clock's period. The tester holds ``scan_en``
steady in functional mode, so the whole cycle goes to the enable trees of the
top and the engines, as for the core reset. Note that an APB path from an
input straight to an output, such as the address decode that drives
``apb_prdata``, keeps only 350 ps of the 5 ns cycle.

Every minimum delay is 0 ps, so hold at a port is checked against the mean
clock arrival itself.

Engine boundary budgets
=======================

The engine is timed alone before it is placed four times, so its pins need
budgets that the top can meet. Requests leave the dispatch registers of
``tmu_head`` and load the walker registers of the engine. Responses leave the
engine's response register and load the merge input and the head-table
write-back storage of the top. The reset comes from the last flop of
``u_core_reset`` and ``scan_en`` from its port, both through the trees of the
top.

The split gives each side of a path the time that its logic took in the first
synthesis of both levels, and shares the rest of the cycle so that each side
keeps a margin for the wires and repair that placement adds. Each level is
timed with the full setup uncertainty, so the two budgets of a path add up to
the cycle less 64 ps. The top gets the larger margin on the request path,
because its wires cross the center column, up to about 200 um, around the
head tables and the sensor halo. With repeaters, 200 um of M4 and M5 takes
about 90 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Top in synthesis
     - Top budget
     - Engine in synthesis
     - Engine budget
   * - ``req_*``
     - 89 ps
     - 388 ps
     - 443 ps
     - 615 ps
   * - ``rsp_*``
     - 443 ps
     - 728 ps
     - 100 ps
     - 275 ps
   * - ``rst_n``
     - 203 ps
     - 448 ps
     - 320 ps
     - 555 ps

The figures in synthesis are the latest paths at the slow corner with the
derates, before placement adds wires. The request path in the engine is deep
because a walker decides its first bank access from the request's list word
as it loads (11 stages). The response path at the top is deep for the same
reason in the other direction, because the head-table port reads
``rsp_write``, ``rsp_list`` and ``rsp_walker`` in the cycle they arrive. The
reset's top side is a tree from one flop to about 8,000 top flops and the
four engines, which the first synthesis does not yet build, so it keeps a
margin of 245 ps.

The SDC of the engine therefore has these delays outside its pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Outside, ``func``
     - Outside, ``shift``
   * - ``req_*``
     - 420 ps, input
     - 3,000 ps
   * - ``rsp_*``
     - 760 ps, output
     - 3,000 ps
   * - ``rst_n``, ``scan_en``
     - 480 ps, input
     - 3,000 ps
   * - ``scan_in``, ``scan_out``
     - 533 ps each way
     - 3,000 ps

The scan chain ends get half the cycle each way, because the neighbour of a
chain at the top is not known before the chains are stitched. In shift mode
the engine's pins take the tester's share that the top's ports have.

Until the engine has a timing view from its layout, synthesis of the top
treats it as a black box and times its pins from estimates.

Asynchronous paths
==================

Every crossing keeps a bound, so no path between the clocks is left untimed.
Hold is dropped only between the two clocks, which have no fixed phase. The
resets and the alarm have no input delay and so no hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``apb_pclk``
     - ``clk``
     - 1,066.67 ps, hold dropped
     - Request through a two-flop synchronizer, with address and write data
       held from request to acknowledge
   * - ``clk``
     - ``apb_pclk``
     - 1,066.67 ps, hold dropped
     - Acknowledge and core state through synchronizers, with the read data
       held from acknowledge until the request falls and taken into
       ``apb_pclk`` registers ahead of ``apb_prdata`` and ``apb_pslverr``
   * - ``u_sensor/alarm``
     - Both alarm synchronizers
     - 1,066.67 ps
     - The alarm changes at any time
   * - ``rst_n``
     - Clear pins of ``u_core_reset`` and ``u_core_reset_apb``
     - 1,066.67 ps
     - Asserted at any time, released through the synchronizers
   * - ``apb_presetn``
     - Clear pins of ``u_apb_reset``
     - 1,066.67 ps
     - Asserted at any time, released through the synchronizer

One core period is less than the two edges that a synchronizer takes to pass
a request on, so held data always settles before it is used. The bounds keep
these wires short, and the structure of each crossing is judged by the
crossing check of sign-off, not by these constraints.
