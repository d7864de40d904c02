First synthesis
###############

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make synth-engine`` and ``make synth-tmu``, against ``constraints/engine.sdc``
and ``constraints/tmu.sdc``. The engine was built with ``WALKERS`` at its
default of 6. The top was first built with the engine as a black box, then
against the slow timing view of the placed engine. Slacks come from the
synthesis estimate of the layout and from a timing with ideal clocks and
wires by fan-out, both before any repair. The banks and head tables have a
typical view only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Plan
     - Flops
     - Cell area
     - SLVT
     - Slack, estimate
     - Worst slack, ideal clocks
   * - ``tmu_engine``
     - 23,601
     - 22,000
     - 4,348
     - 3,205 um2
     - 1.8%
     - +4 ps
     - -46 ps
   * - ``tmu``
     - 31,326
     - 14,000
     - 8,060
     - 4,705 um2
     - 1.1%
     - -8 ps
     - -469 ps

The cell counts include the macros (four banks in the engine, two head tables,
the sensor and four engines at the top). Cell area leaves the macros out.
Every flop is an LVT ``DFFHQNx1``, ``DFFHQNx2`` or ``DFFHQNx3``, each of which
has an ``SDFH`` twin, but for the six ``DFFASRHQNx1`` of the reset
synchronizers.

Engine size and walkers
=======================

The engine was built again with each allowed walker count. The plan's
estimate of 22,000 cells lies between 5 and 6 walkers, nearer to 5.

.. list-table::
   :header-rows: 1

   * - ``WALKERS``
     - Cells
     - Flops
     - Against 22,000
   * - 4
     - 18,086
     - 3,482
     - -17.8%
   * - 5
     - 20,730
     - 3,914
     - -5.8%
   * - 6
     - 23,601
     - 4,348
     - +7.3%
   * - 7
     - 25,657
     - 4,784
     - +16.6%
   * - 8
     - 28,844
     - 5,222
     - +31.1%

Each walker costs about 2,700 cells and 435 flops. By the rule of the
specification the default should become 5. With 5 walkers an engine compares
5/3 entries a cycle instead of 2, and at most five requests of an engine are
in flight, so one of its six result slots is never used. The bench's workload
run has to confirm the rate of 500 requests every 1,000 cycles before the
change lands.

The top is more than twice its estimate. Its flops are in the result queues
of ``u_merge`` (2,919), the windows of ``u_order`` (2,492), the write-back
storage and dispatch registers of ``u_head`` (1,962) and the skid buffers of
``u_front`` (522). The floorplan's center column was sized for the estimate.

Worst paths
===========

The synthesis uses all spare time for area, so the paths at the clock are
near zero slack by construction. These are the worst by the ideal-clock
timing, with the module and the logic depth:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Module
     - Depth
     - Slack
   * - engine
     - ``u_free_map.candidate``
     - ``u_free_map.candidate``
     - ``tmu_free_map``
     - 15 to 22
     - -46 ps
   * - engine
     - ``g_walker[5].u_walker.state``
     - ``rsp_word``
     - ``tmu_walker``, ``tmu_engine``
     - 15
     - -13 ps
   * - engine
     - ``g_walker[2].u_walker.write_request``
     - ``g_walker[1].u_walker.pointer``
     - ``tmu_bank_xbar``, ``tmu_walker``
     - 20
     - +5 ps
   * - engine
     - ``req_walker``
     - ``g_walker[1].u_walker.read_request``
     - ``tmu_walker``
     - 13 after the pin
     - +15 ps, estimate
   * - top
     - ``scan_in[3]``
     - ``u_engine1/scan_in[1]``, ``u_engine3/scan_in[1]``
     - ``tmu``
     - 0
     - -469 ps
   * - top
     - ``u_front.hdr_head``
     - ``u_order.entry_ready``, ``entry_valid``, ``pair_older``
     - ``tmu_front``, ``tmu_order``
     - 13 to 15
     - -120 ps
   * - top
     - head-table ``rd_out``
     - ``u_head.slot_word``, ``slot_valid``
     - ``tmu_head``
     - 14 to 15
     - -1 ps, estimate
   * - top
     - ``apb_paddr``
     - ``apb_prdata``, ``apb_pslverr``
     - ``tmu_regs``
     - 7 to 9
     - +8 ps, estimate

A build of the engine for speed reached 523 ps, with the free-map search
(18 to 21 stages) as its limit, so the engine's logic is not short of time at
1,067 ps. The search is also the worst path at the clock. Its second stage
drives 57 loads from one ``AND4x1`` (235 ps at a 447 ps slew), which a
buffer tree or a copy of the decoded candidate bits in ``tmu_free_map``
would shorten.

The top's worst path is a wiring fault, not logic: ``tmu`` drives the scan
inputs of ``u_engine1`` and ``u_engine3`` from ``scan_in[3:2]``, and
``scan_in[3]`` is the chain on ``apb_pclk``. The path crosses into ``clk``
with 1.5 ns already spent outside. The request path from the port heads into
the windows compares the bin of a port head against every window entry
(fan-out 96 at 449 ps slew). An APB input reaches an APB output through the
bridge's address decode with 350 ps between the two 2.25 ns budgets.

Lines from the reports::

   Note: [FLOW-040] 23601 cells, 4348 of them registers, area 8708.3; the clock of 1067 ps is met with 4 ps to spare
   Note: [FLOW-040] 31326 cells, 8060 of them registers, area 48249.5; the clock of 1067 ps is missed by 468 ps, at clk,
   ... that is with ideal clocks, and with their trees the slack comes to -8 ps
   Endpoint u_order.entry_ready[2]$_DFF_P_/D, slack -120.2387
   Endpoint u_free_map.candidate[3]$_SDFFE_PP0P_/D, slack -46.3062

Budget check
============

The top was also built against a model of the engine whose arcs are the
engine's budgets (inputs due 420 ps, or 480 ps for the reset and scan
enable, after the clock, and outputs valid 307 ps after it). With
``scan_in[3]`` set aside, it missed the clock by 77 ps by the estimate, on the
carry of the 32-bit counter ``u_regs.overflow_count`` (26 stages), and no path
across the engine's pins was among the latest. The budgets of the two levels
therefore add up, and the counter is the next path to mend at the top.

Equivalence
===========

``make equiv-engine`` proved the synthesized engine equal to its RTL in 3 s
(the checker exited 0, in its one-way mode, ``scan_en`` held at 0, ``scan_out`` removed,
the four banks compared at their pins). The placed and stitched netlist of the
layout flow passed the same job in 3 s. A copy of the synthesized netlist with
one ``AND2x2`` changed to an ``OR2x2`` failed with exit 1 after 25 s, and the
checker named the changed cell.

Not checked
===========

The top was not checked for equivalence. Hold is not timed by synthesis. No
timing here has wires from a placement, and the SRAM figures rest on typical
views.
