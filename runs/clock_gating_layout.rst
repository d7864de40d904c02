Clock gating and repair recovery in the layout
##############################################

Release 1.1 gates the clocks of both levels and takes out the repair cells
that *Power and repair of release 1.0* traced to their causes. This record
follows the layout runs from the first gated netlist to the layout of
commit ``06bcce7``, which the later sign-off runs judge. Every figure of a
run comes from the layout flow's own final timing (extracted, SS, TT and FF)
and from ``scripts/repair_cells.py`` on its DEF files, unless a sign-off run
is named.

Clock gates in synthesis
========================

Synthesis now puts an LVT ``ICGx1`` on every group of 8 or more register
bits that shares an enable, and removes the group's feedback multiplexers.
A gate drives at most eight flops. The top's APB-domain registers, and the
two core registers whose enable reads the held APB access, keep their
multiplexers (``designs/tmu_ungated.txt``). Two RTL changes give the engine's
largest ungated groups an enable: the free map loads a group of 32 entries
only when the candidate or a released entry lies in it, and each bank's
capture register loads only in the cycle after a read. The map's next state
is the same function as before.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - Level
     - Cells, 1.0
     - Cells, 1.1
     - Clock gates
     - Registers behind a gate
   * - Engine
     - 20,730
     - 17,273
     - 459
     - 3,547 of 3,918
   * - Top
     - 29,228
     - 19,851
     - 934
     - 7,128 of 7,786

Clock tree through the gates
============================

The engine's tree is built from the clock port, and the tree builder
balanced the gated branches with the rest at once (latency 167.6 to
183.7 ps, skew 16.0 ps after the tree). The top's tree starts at the hand
placed root beside the sensor, on named nets. The first run named the output
of every gate as well, and each of those nets got a tree of its own that was
not balanced with the rest:

.. code-block:: text

   clock: trees on 936 nets, 934 of them behind clock gates
   [INFO CTS-0901]  Latency 120.2 - 281.1 ps, skew 161.0 ps, largest slew at a register 37.4 ps, wire 5633 um
   [INFO CTS-0901]  Latency 40.8 - 40.9 ps, skew 0.1 ps, largest slew at a register 12.0 ps, wire 12 um
   [WARNING CTS-0928] By the timer the registers of clk lie 179.2 ps apart, over all ways and edges, derates included.

The gates now stay sinks of the root's tree. Each drives at most eight flops
without a tree of its own, and the builder counts the time behind a gate.
The timer's spread fell to 88.3 ps, and the final report of the top
(``make layout-clocks`` at SS) gives 427.6 ps of insertion and 49.2 ps of
skew over both levels, against 595 ps and 100 ps.

Scan links and hold
===================

With the gates in, the chains, stitched by place alone, joined flops of
different gates in most links. At the top 5,167 scan inputs had less than
the 15 ps hold margin before repair, 770 of them below zero, and hold repair
took 6,208 cells. The chains now take the flops behind one gate in a row, at
the gate's place. The same run then needed 1,510 hold cells at the margin of
15 ps, and 478 cells remain on scan links at the final layout.

The hold margin is 8 ps past the constraints' 8 ps uncertainty, from the
slack that routing and extraction took from hold-repaired paths in 1.0 (up
to 7.8 ps at the top). Setup repair keeps no margin, since 1.0's trials of
0, 5 and 10 ps moved the repair cells by under 5%.

Buffers on the long nets of the top
===================================

In 1.0 timing-driven placement buffered the top's nets early, while the cells
were still spread out, and 7,735 of those cells stayed. The top's placement
now changes no cell (``-keep_resize_below_overflow 0``), and the repair after
placement buffers each net once, where it lies. Two more attempts at the
request and response buses of the engines were tried and dropped:

* Nets of 100 um or more (1,133 of them) routed on M6 and M7. The repair
  after placement still inserted 3,919 buffers in 1,371 nets (4,170 in 1,436
  without), and global routing then overflowed.
* Repair without ``BUFx2`` and ``BUFx3``. It inserted 4,159 buffers, the same
  count, so the spacing of the buffers does not follow their drive.

The repair reports these nets as long wires (``RSZ-0037 Found 1374 long
wires``), and each request net reaches all four engines across the die.

The engine
==========

The engine's gates crowd its spine. At a placement density of 0.55, with the
new RTL and the hold margin of 8 ps, global routing overflowed at the
crossbar:

.. code-block:: text

   [INFO GRT-9011] Tightest area (46.7, 101.5) (49.0, 103.7) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.
   STAGE FAIL: the route overflows the adjusted capacity

At 0.50 no bin is above capacity. A routability-driven placement at 0.55
routed too, with 0.4% of the die above 100%, and was not kept. The outline
of RTL freeze stays, so the engine now fills 52.1% of its core after global
placement. The floorplan derivation gives a width of 79.056 um, for 54%.

Before and after
================

.. list-table:: Final cells by repair, ``scripts/repair_cells.py``
   :header-rows: 1

   * - Level
     - Hold, 1.0
     - Hold, 1.1
     - Other repair, 1.0
     - Other repair, 1.1
     - Target for both
   * - Engine
     - 1,616
     - 682
     - 1,747
     - 1,533
     - 2,520
   * - Top
     - 2,634
     - 799
     - 8,081
     - 6,521
     - 5,350

Other repair counts the buffers of setup, slew and wire length, as in 1.0.
The top keeps 57 capacitance buffers beside these, which 1.0 counted with the
logic. The engine meets its target with 2,215 repair cells. The top misses
its target with 7,320: 3,672 slew buffers inserted after placement and 2,646
buffers of setup repair after the tree, most of them on the request and
response buses (1,674 and 1,757 cells) and the ``scan_en`` tree (620).

.. list-table:: Final timing of the layout flow, commit ``06bcce7``
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Hold FF
   * - Engine
     - +73.5 ps
     - +28.0 ps
     - +9.1 ps
   * - Top
     - +52.8 ps
     - +27.7 ps
     - +8.4 ps

Not checked
===========

The attempts on the top's buses were judged at the layout flow's final
stage, not by the sign-off. A copy of the dispatch register for each pair of
engines, which the 1.0 record proposes, was not built.
