Engine to GDS
#############

The engine of 20,730 cells ran from its floorplan to its GDS with ``make
layout-engine`` in about 40 s on 4 threads. The clock tree has 108 LVT
buffers in three levels on M4 and M5, every register is LVT, and hold repair
added 1,554 delay cells and buffers at the slow and fast corners together,
1,435 of them on scan links and 46 on bank inputs.

.. code-block:: text

   clk      all      3918 sinks  insertion  181.9 ps  middle  155.9 to  168.2  skew  12.3 ps
   global route: no overflow
   [INFO DRT-0199]   Number of violations = 0.
   final: 0 violations by the router's checker
   final: cells 3423.3 um2, macros 5617.9 um2, core 16665.5 um2, 54.3%
   slack: SS setup 51.8   slack: SS hold 33.3   slack: FF setup 176.1   slack: FF hold 13.5
   stream: wrote build/engine/final.gds: 569379 instances, 879 cells

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Clock tree, before setup repair, placement estimate
     - +61.4 ps
     -
   * - Clock tree, after setup repair, placement estimate
     - +32.5 ps
     -
   * - Hold, placement estimate
     - +32.5 ps
     - +15.0 ps
   * - Global route, after repair
     - +40.0 ps
     - +14.6 ps
   * - Final, extracted
     - +51.8 ps
     - +13.5 ps
   * - Sign-off timing
     - +60.6 ps
     - +13.2 ps

TNS is 0 at every corner. The global route uses 24% of the tracks of M2 to
M5 with no overflow, and the tightest area lies in the spine at the height of
the pin gap. Detailed routing closed in six iterations, and no antenna
violation was found. Fillers of all three flavours close every row. The GDS
holds the platform's cell layouts as instances and the four banks as empty
black boxes, since the platform has no layout for them. DRC and LVS of the
GDS were not run. The setup repair behind the tree gives slack above its
margin away for area and leakage, and the extracted final reads higher than
the estimates before it.
