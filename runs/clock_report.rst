Clock report of both levels
###########################

``scripts/clock_report.tcl`` reads a routed level at one corner in the router,
with its constraints read behind the built tree and its wires extracted. It
reports the arrival of the clock at every flop, SRAM and macro clock pin, and
at the top adds each engine's own flops and banks behind its clock pin at the
latencies of the engine's report of the same corner. ``make layout-clocks``
runs it for both levels at SS, TT and FF.

.. code-block:: text

   clock_report: final.odb at SS
   block tmu_engine: 3918 sinks, 155.9 to 168.2 ps inside
   clk      flop     7694 sinks  insertion  373.1 ps  middle  330.7 to  349.4  skew  18.7 ps
   clk      sram        2 sinks  insertion  369.1 ps  middle  345.0 to  346.4  skew   1.3 ps
   clk      block   15672 sinks  insertion  386.9 ps  middle  341.7 to  361.1  skew  19.5 ps
   clk      all     23368 sinks  insertion  386.9 ps  middle  330.7 to  361.1  skew  30.5 ps
   clock_report: passed, insertion within 595.0 ps and skew within 100.0 ps

It was seen to fail on two bad inputs. On the engine's placed database, which
has no tree, it gave 5,562 ps of insertion and 1,748 ps of skew and exited
with 1. At the top with an engine report that does not exist, it stopped at
once with ``FAIL input: no clock report /tmp/lp/none_ss.json for tmu_engine``.
A report without one of its figures stops it the same way.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Insertion
     - Skew
   * - Engine
     - SS
     - 181.9 ps
     - 12.3 ps
   * - Engine
     - TT
     - 134.9 ps
     - 12.3 ps
   * - Engine
     - FF
     - 109.6 ps
     - 12.9 ps
   * - Top with the engines
     - SS
     - 386.9 ps
     - 30.5 ps
   * - Top with the engines
     - TT
     - 286.9 ps
     - 22.0 ps
   * - Top with the engines
     - FF
     - 232.6 ps
     - 19.8 ps

The report takes the middle of early and late arrival for the skew, so the
5% derates stay out of it. They are the reserve of the skew budget, and the
late arrival alone sets the insertion.
