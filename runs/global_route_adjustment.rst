Global route adjustment
#######################

The global router holds back a share of each layer's tracks for the detailed
router, and it accepts a route that overflows this adjusted capacity where
free tracks remain. Such a route used to pass the stage unjudged.
The stage now fails when the router writes a congestion report after its last
route, which it does only on overflow.

.. code-block:: text

   Total          1362892        377721           27.71%             2 /  0 /  3
   STAGE FAIL: the route overflows the adjusted capacity, see /tmp/lp/grt/8_congestion.rpt

The check was seen to fail once on the engine's hold database routed with an
adjustment of 25%, as above. The overflow lies in the spine at the height of
the pin gap on the engine, and beside the north head table on the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Adjustment
     - Overflow of the last route
   * - Engine
     - 25%
     - 3 to 10 tracks
   * - Engine
     - 15%
     - 0 to 1 track, by the run
   * - Engine
     - 10%
     - 0
   * - Top
     - 15%
     - 0 to 1 track, by the run
   * - Top
     - 10%
     - 0

Both levels now route with 10%. The detailed router closed every route of
either level in six iterations, so the smaller reserve costs nothing there.
