Top, first route
################

The top went through the same stages as the engine, with the engines as
hardened macros read through their routed views. Its clock tree, hold repair
and global route closed, and the detailed route stopped with seven violations
that no iteration removed.

.. code-block:: text

   slack: SS setup 67.2   slack: FF hold 6.4          (global route, after repair)
   Total         11012820        784351            7.12%             0 /  0 /  0
   STAGE FAIL: 7 routing violations left, see /work/main/build/tmu/layout/9_route_drc.rpt
   violation type: Metal Spacing
           srcs: net:post_data[12] net:VDD
           bbox = (103.1040, 432.2920) - (103.1280, 432.3480) on Layer M5

Every violation lay between an M5 pin on the north or south edge and a VDD
strap of M5. Both are fixed shapes, so the router could not mend them. The
floorplan spread the pins evenly over the centre column without regard to
the straps. It now places the M5 pins only on tracks whose pin edge stays
0.1 um from the VDD and VSS straps (offset 0.3 um, pitch 5.4 um), and the
next route had no violation.

That route then streamed a GDS in which the sensor was an empty dummy cell,
because the LEF paths handed to KLayout were relative and KLayout takes
them from the DEF's folder. The flow now passes absolute paths, and the stream
script refuses any other.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Stage reached
     - Global route
     - GDS
   * - Worst setup slack, SS
     - +67.2 ps (global route)
     - +94.2 ps (extracted)
   * - Worst hold slack, FF
     - +6.4 ps (global route)
     - +7.1 ps (extracted)
   * - Router violations
     - 7
     - 0
