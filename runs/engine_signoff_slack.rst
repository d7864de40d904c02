Engine, sign-off timing between layouts
#######################################

The routed engine was judged four times with ``signoff run
signoff/engine.toml --only slack,electrical,clocks``, each time on the
``final.def`` of the run before.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 46 s
           fail port_buffers: 125 ports meet logic with no buffer or pad between: req_error, req_key[14], ...
   PASS  clocks       10 of 10 items passed, 102 s
   figures: period_ns=1.0667 setup_slack_ns=0.062432 hold_slack_ns=0.008106

The first run failed only on the ports, whose nets went straight into logic.
Detailed placement now puts a ``BUFx2`` on every port before its repair, so
the later repairs keep them. Left to choose, the command took the delay
cell ``HB1xp67``, so the settings now name the buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup, SS
     - Hold, FF
     - Electrical
     - Clocks
   * - 1
     - Flops mostly RVT, no port buffers
     - +62.4 ps
     - +8.1 ps
     - fail, port buffers
     - pass
   * - 2
     - Port buffers
     - +57.8 ps
     - +10.5 ps
     - pass
     - pass
   * - 3
     - Every register on LVT
     - +55.7 ps
     - +7.7 ps
     - pass
     - pass
   * - 4
     - Hold margin 15 ps, global route adjustment 10%
     - +60.6 ps
     - +13.2 ps
     - pass
     - pass

The flow's own extracted timing came within 2 ps of these hold figures and
read setup 9 to 16 ps lower. Run 3 showed that moving the registers to LVT
took 3 ps of hold at FF, so the hold margin went from 10 to 15 ps, which
leaves some of the 4 to 6 ps that a block can lose in flat timing at the top.
The last run gave a clock latency of 161 ps at SS, 13.3 ps of skew, 7.0 ps
of port skew and 28.8 ps of clock slew. The other checks of sign-off were not
run.
