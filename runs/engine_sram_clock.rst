Engine, SRAM clock pins
#######################

The banks' clock pins were first held out of the tree and hung on the net one
level above the leaf nearest to each, as the clock plan asks. The routed
engine then clocked the banks far ahead of their flops, against the 30 ps
of the skew budget.

.. code-block:: text

   clock: g_bank\[1\].u_bank_ram.u_ram/clk on clknet_3_1__f_clk above leaf clkbuf_leaf_32_clk, 41.0 um away
      82.7         network latency g_bank[2].u_bank_ram.u_ram/clk
             206.1 network latency u_free_map.free[101]$_SDFF_PP1_/CLK

Four other ways were tried. Two were taken through the whole flow, with the
clock still routed on M2 to M5, and three were measured again on the
placement estimate right after the tree, with the clock on M4 and M5 as it is
now. Times are the middle of early and late arrival at SS.

.. list-table::
   :header-rows: 1

   * - Bank clock pin
     - Banks
     - Flops
     - Note
   * - On the nearest leaf net, routed
     - 190.5 to 202.0 ps
     - 162.1 to 189.6 ps
     - 20 to 30 ps late
   * - Own ``BUFx4`` fed from above the nearest leaf, routed
     - 201.7 to 207.7 ps
     - 164.5 to 171.8 ps
     - 35 ps late
   * - On the net above the nearest leaf, placed
     - 137.2 to 182.2 ps
     - 152.9 to 212.9 ps
     - the loaded nets slow their other leaves
   * - Own ``BUFx12f`` fed from above the nearest leaf, placed
     - 149.9 to 168.0 ps
     - 152.9 to 174.5 ps
     -
   * - Left to the tree builder, placed
     - 167.4 to 176.9 ps
     - 159.4 to 172.4 ps
     - banks on ``BUFx12`` leaves of their own

A bank clock pin is 25 fF, as much as 40 flops, so on a flops' leaf it slows
that leaf, and its own buffer must be large to keep up. The tree builder
gives each bank a ``BUFx12`` leaf of its own and balances it with the flops,
so the flow now leaves the banks on the tree. They see the clock with their
flops, and delay cells on their inputs carry the whole 50 ps of hold. The
hold check at the banks is present at FF too, although the same typical view
serves both corners.
