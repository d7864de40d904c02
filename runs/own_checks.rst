Own checks of the routed unit
#############################

Five make targets check what sign-off does not measure, on the routed
levels as the layout flow left them (``final.v``, ``final.spef`` and
``final.odb`` of both levels, and the top's ``chains.tcl``). None of them
rebuilds a level. Each prints its progress and ends with a line
``check-NAME: PASS`` or ``check-NAME: FAIL``, and exits with 1 on a failure or
on an input that it cannot read. Their logs and reports are written to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Result
   * - ``check-flat-timing``
     - Both netlists linked flat with each level's extracted wires, the
       engine's under each of ``u_engine0`` to ``u_engine3``, in both modes at
       SS and FF, in the router's timer
     - Pass, worst setup +66.8 ps (SS), worst hold +12.2 ps (FF)
   * - ``check-scan-flush``
     - Shift simulation of the assembled netlist with the kit's cell models,
       specify blocks off, at 100 MHz on both clocks
     - Pass, every bit of all four chains
   * - ``check-xprop``
     - Four-state simulation of the RTL through both resets and 6,000 core
       cycles of traffic
     - Pass, no unknown control output
   * - ``check-slvt``
     - SLVT count over the top's own cells and four times the engine's
     - Pass, 0.6%
   * - ``check-halo``
     - Cells and routed shapes over the sensor and its 5 um halo in the
       top's database
     - Pass, no cell and no foreign shape

Flat timing
===========

Each mode and corner is a session of its own (about 4 s each). The functional
mode reads ``scan_off.sdc`` ahead of ``tmu.sdc``, so ``scan_en`` is held at 0,
and the shift mode reads ``tmu_shift.sdc``. A driver without parasitics
fails the run unless it drives nothing. The only such drivers are the 94
unused ``CON`` outputs of the top's adder cells. A constraint that matches
nothing fails the run too.

.. code-block:: text

   flat_timing: func SS ends in top, setup WNS +74.2 ps, hold WNS +35.4 ps
   flat_timing: func SS ends in u_engine0, setup WNS +66.8 ps, hold WNS +33.3 ps
   flat_timing: func SS setup WNS +66.8 ps at u_engine2/u_free_map.candidate[5]$_SDFFE_PP0P_/D, 0 failing ends
   flat_timing: func FF hold WNS +12.2 ps at u_front.post_spare[67]$_DFFE_PP_/SI, 0 failing ends
   check-flat-timing: PASS

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Top's ends, setup and hold
     - Inside each engine, setup and hold
   * - ``func``
     - SS
     - +66.8 ps
     - +33.3 ps
     - +74.2 ps, +35.4 ps
     - +66.8 ps, +33.3 ps
   * - ``func``
     - FF
     - +194.9 ps
     - +12.2 ps
     - +194.9 ps, +12.2 ps
     - +525.4 ps, +13.5 ps
   * - ``shift``
     - SS
     - +510.3 ps
     - +33.3 ps
     - +510.3 ps, +35.4 ps
     - +9,000.2 ps, +33.3 ps
   * - ``shift``
     - FF
     - +782.9 ps
     - +12.2 ps
     - +782.9 ps, +12.2 ps
     - +9,458.7 ps, +13.5 ps

TNS is 0 for setup and hold in every session. The flat figures agree with
those of the levels timed alone: the top's ends give +74.2 ps of setup at SS
against +74.3 ps with the engines' timing views, and +12.2 ps of hold at FF
in both. Inside the engines, hold at FF is +13.5 ps flat, as in the engine's
own final timing. The four copies give the same figures inside, because the
top's clock path to each engine is common to launch and capture and is
removed by the pessimism removal. The port budgets count from the mean
clock arrival over every register of the flat design, engines included.

The platform has one set of extraction rules, so the same SPEF serves both
corners, and the corners differ by their cell views alone. Paths through the
head tables and banks rest on their typical-only views with the 10% derate
and are estimates.

Scan flush
==========

The netlist is the top's ``final.v`` with the engine's ``final.v`` and the
kit's cell models. The kit models only its RVT cells, so the check makes
copies under the LVT and SLVT names in ``build/checks/cells``. The banks, the
head tables and the sensor run on their testbench models. The bench drives
128 alternating bits, 128 bits in pairs and random bits after that, at least
64 bits more than the chain length, and compares ``scan_out`` with the input
of one chain length earlier. Each scan flop inverts, so a chain of odd length
returns the pattern inverted.

.. code-block:: text

   check-scan-flush: shifting +chain3=80 +chain0=7783 +chain1=7783 +chain2=7782  at 100 MHz
   scan: chain 0 pass, 7847 bits through 7783 stages
   scan: chain 1 pass, 7847 bits through 7783 stages
   scan: chain 2 pass, 7846 bits through 7782 stages
   scan: chain 3 pass, 144 bits through 80 stages
   check-scan-flush: PASS

Only shift is simulated. Capture through the functional logic is not.

Unknown states after reset
==========================

``tests/xprop/tmu_xprop_tb.sv`` holds both resets low for 40 ns with both
clocks running, releases them and then samples ``hdr_ready``, ``post_ready``
and ``res_valid`` at every falling edge of ``clk``, and ``apb_pready`` and
``apb_pslverr`` at every falling edge of ``apb_pclk``. Headers and posted
receives on eight contexts, random ``res_ready`` and a loop of register
accesses run for 6,000 core cycles, of which the first 2,052 clear the head
tables. The run fails if no request or result passes.

.. code-block:: text

   xprop: 6001 core and 1280 APB samples, 0 unknown
   xprop: 550 headers, 519 posted receives, 1049 results, 250 APB accesses (83 with PSLVERR)
   check-xprop: PASS

The run covers the RTL only. The netlists start from unknown states in the
gate-level runs of sign-off.

SLVT share
==========

Fillers and taps are left out of the count, and the engine's cells count
once for each of the four instances found in the top's netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Top alone
     - 42,320
     - 9,489
     - 32,222
     - 609 (1.4%)
   * - Engine alone
     - 23,438
     - 4,367
     - 19,015
     - 56 (0.2%)
   * - Unit, four engines
     - 136,072
     - 26,957
     - 108,282
     - 833 (0.6%)

Sensor halo
===========

The halo is the sensor's box grown by 5 um, from (132.280, 206.200) to
(156.280, 226.200). No instance but the sensor overlaps it. Every routed
segment and via of a signal net was read from the database. The 28 sensor
signal nets each enter on M4 along their pin's track from the east edge of
the halo to the pin, and no other shape lies over the sensor or the halo.

.. code-block:: text

   sensor_halo: 0 instances inside the halo
   sensor_halo: 28 wires of sensor nets enter straight, 0 other shapes over the sensor or halo
   check-halo: PASS

Bad inputs
==========

Each check was seen to fail on bad inputs, given to it on the make command
line (for example ``make check-slvt CHECK_ENGINE_NETLIST=...``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``check-flat-timing``
     - A copy of ``tmu.sdc`` with a 950 ps ``clk`` period
     - FAIL, func SS setup WNS -49.8 ps, 573 failing ends
   * - ``check-flat-timing``
     - The engine's SPEF without its first 200 nets
     - FAIL, 800 loaded drivers have no parasitics
   * - ``check-flat-timing``
     - An engine SPEF that does not exist
     - FAIL, not readable
   * - ``check-scan-flush``
     - The engine's netlist with the scan input of one flop tied to 0
     - FAIL, chains 0 to 2 with about half their bits wrong, chain 3 passes
   * - ``check-scan-flush``
     - A chain list with chain 0 at 7,782 stages and chain 3 at 81
     - FAIL, the bench finds chain 0 at 7,783 stages (inverted) and chain 3
       at 80
   * - ``check-scan-flush``
     - A chain list with three chains
     - FAIL, four chains expected
   * - ``check-xprop``
     - ``tmu_merge.sv`` without the reset of ``result_valid``
     - FAIL, ``res_valid is x at 44.772 ns``
   * - ``check-slvt``
     - The engine's netlist with every RVT cell renamed to SLVT
     - FAIL, SLVT 56.5% of the cells
   * - ``check-slvt``
     - An engine netlist that does not exist
     - FAIL, no such file
   * - ``check-halo``
     - The top's database with one inverter moved into the halo and an M5
       wire of a new net across the sensor
     - FAIL, 1 instance and 1 shape named
   * - ``check-halo``
     - A file that is not a database
     - FAIL, the router stops with exit 1

Note that the first SLVT trial, with every RVT cell of the top renamed, gave
24.3% and passed, because the top holds less than a third of the unit's
cells. The engine's netlist was therefore used for this case.
