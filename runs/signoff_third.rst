Third sign-off of both levels
#############################

Two layout changes closed the items that the second sign-off left open.
Detailed placement now marks every port's buffer and its port net
dont-touch, so no later repair can fold a port buffer into logic. The top's
M8 and M9 straps are 2.0 um wide every 6.4 um, in place of 1.6 um every
10 um. Both levels were rebuilt with ``make layout`` and signed off in whole
runs, the engine first (``signoff run signoff/engine.toml``) and then the
top (``signoff run signoff/tmu.toml --record``). The SRAM timing views are
typical only, so the timing and power figures that rest on them are
estimates.

Port buffers
============

The port-buffer step never buffered the top's input ``res_ready``.
Timing-driven placement had already put a buffer (``rebuffer362``) on the
port, so the port-buffer step skipped it, and the setup repair after the
clock tree later merged that buffer into the OR gate behind it. Many other
inputs (``hdr_data``, ``post_data``) also carry a buffer from placement
rather than from the port-buffer step. The new step therefore keeps every
port net whose only load is a buffer, whatever made it. A first version that
took only the port-buffer cell kept 199 of the top's ports and would have
left ``res_ready`` unprotected. The final one keeps all 344 data ports of the
engine and 438 of the top's 484 ports. The rest are the two clocks,
``scan_en``, which drives two buffers, and 43 inputs that nothing reads.

Top IR drop
===========

The bumps alternate ``VDD`` and ``VSS`` on a 50 um array, and the ``VDDS``
bump over the sensor takes a ``VSS`` site. The worst ``VSS`` drop was at
the sensor (15.7 mV), but the core cells around it already read 14.3 mV,
so the drop came from the missing bump rather than from the sensor's own
supply path. The straps on M8 and M9, which carry only power, were
widened to the layer's maximum width of 2.0 um and set twice as dense.

.. list-table::
   :header-rows: 1

   * - Net
     - Second sign-off
     - ``--only ir`` on the new grid
   * - ``VDD``
     - 1.13%
     - 0.80%
   * - ``VSS``
     - 2.25%
     - 0.99%
   * - ``VDDS``
     - 0.29%
     - 0.29%

The first ``--only ir,electrical`` run on the new grid stopped with an error,
because the committed feed points in ``signoff/tmu_power.toml`` still named
the old straps. The file was copied again from the built
``power_sources.toml`` before the runs above.

Engine
======

The engine is signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 269 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 2604 s
   PASS  ir           2 of 2 items passed, 3558 s
   PASS  gatesim      24 of 24 items passed, 3763 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off
     - This run
   * - Setup slack, SS
     - +77.1 ps
     - +90.1 ps
   * - Hold slack, FF
     - +13.8 ps
     - +12.5 ps
   * - IR drop, VDD and VSS
     - 0.38%, 0.36%
     - 0.38%, 0.36%
   * - Mutants over all modules
     - 29 of 30
     - 29 of 30
   * - Control mutants
     - 20 of 20
     - 19 of 20, one set aside
   * - Lines and branches covered
     - 99.5%, 98.2%
     - 99.5%, 98.3%
   * - Power, workload at TT
     - 28.6 mW
     - 28.6 mW
   * - Cell area
     - 3,417 um2
     - 3,356 um2

The engine run was made without ``--record``. Its record check compared
the figures with the second sign-off's rows in ``runs/signoff.csv`` and
found all within 2%. The bench note read 60 s for the twelve runs, against
the specification's 40 s.

Top
===

The top is signed off.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3140 s
   PASS  slack        42 of 42 items passed, 3142 s
   PASS  gatesim      24 of 24 items passed, 3467 s
   PASS  mutants      2 of 2 items passed, 4074 s
   PASS  ir           3 of 3 items passed, 5488 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off
     - This run
   * - Setup slack, SS
     - +119.7 ps
     - +99.9 ps
   * - Hold slack, FF
     - +6.7 ps
     - +11.8 ps
   * - IR drop, VDD, VSS, VDDS
     - 1.13%, 2.25%, 0.29%
     - 0.80%, 0.99%, 0.29%
   * - Mutants over all modules
     - 21 of 30 (committed bench)
     - 30 of 30
   * - Control mutants
     - not judged
     - 19 of 20
   * - Lines and branches covered
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - Power, workload at TT
     - 144.2 mW
     - 143.9 mW
   * - Synthesized cells
     - 30,841
     - 30,882

The bench note read 55 s for the twelve runs, against 40 s. About half of
the simulated cycles are head-table clears after the 96 core resets of the
reset sweeps, and each reset offset needs a finished clear before its
access, so the bench was not shortened.

Own checks on this layout
=========================

``make check-flat-timing check-scan-flush check-xprop check-slvt
check-halo`` passed on the layout that ``make layout`` builds at commit ``036f211``: flat setup
+76.4 ps (func, SS) and hold +6.8 ps (FF), four chains of 7,783, 7,783,
7,782 and 80 flushed, no unknown control output in 6,001 core and 1,280 APB
samples, SLVT 1.1% of the unit's cells, and a clean halo. ``make
layout-clocks`` gave 407.5 ps of insertion and 23.7 ps of skew at SS over
both levels.
