Top to GDS
##########

The top of 30,788 cells ran from its floorplan to its GDS with ``make
layout-tmu``, with the engines read through the views of the routed engine
and their GDS merged into its own. The head tables and the sensor stay empty
black boxes. The tree starts at a ``BUFx16f`` root 4 um west of the sensor
halo, and its trunk reaches the four engine pins in an H round the halo. The
tree builder delays the top's flops and head tables to the engines' own
insertion delay, which it reads from their views.

.. code-block:: text

   clock: root clkroot_clk of clk at (128.25, 216.27)
   [INFO CTS-0018]     Created 280 clock buffers.
   global route: no overflow
   final: 0 violations by the router's checker
   final: cells 6596.4 um2, macros 73576.0 um2, core 124820.7 um2, 64.2%
   slack: SS setup 74.3   slack: SS hold 35.4   slack: FF setup 195.0   slack: FF hold 12.2
   stream: wrote build/tmu/final.gds: 1930330 instances, 1150 cells

Hold repair added 2,451 delay cells and buffers, 2,186 of them on scan
links. TNS is 0 at every corner.
The global route uses 7% of the tracks of M2 to M7 with no overflow, and the
tightest area lies over the south head table. No signal crosses the sensor
keep-out but through its pin ways, and the grid is fed at the bumps, whose
feed points the floorplan writes to ``build/tmu/layout/power_sources.toml``.
The clock reaches every flop and SRAM of both levels within 387 ps of the
``clk`` port at SS, with 30.5 ps of skew. Sign-off of the top was not run,
and DRC, LVS and IR drop of its GDS are unchecked.
