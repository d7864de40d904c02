Layout runs
###########

Each row is a layout run that decided something, named by the record that
tells its cause and fix. WNS is the worst setup slack at SS and hold WNS the
worst hold slack at FF, both on extracted wires of the final stage unless
the stage is named. Overflow counts the tracks over the adjusted capacity in
the last global route, and DRC the violations that the detailed router left.
Cell area counts the standard cells and taps of the routed level, without the
fillers, and utilization adds the macros over the core. A dash marks a figure
that the run did not record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Utilization
   * - *Engine, first route*
     - engine
     - detailed route, fill failed
     - +45.8 ps (global route)
     - 0
     - +7.5 ps (global route)
     - 10
     - 0
     - —
     - —
   * - *Engine, SRAM clock pins*, above the leaf
     - engine
     - GDS
     - +74.2 ps
     - 0
     - +10.1 ps
     - —
     - 0
     - 3,373 um2
     - 54%
   * - *Engine, SRAM clock pins*, on the leaf net
     - engine
     - GDS
     - +65.9 ps
     - 0
     - +9.9 ps
     - —
     - 0
     - —
     - —
   * - *Engine, SRAM clock pins*, own BUFx4
     - engine
     - GDS
     - +61.9 ps
     - 0
     - +10.7 ps
     - —
     - 0
     - —
     - —
   * - *Engine, sign-off timing between layouts*, run 1
     - engine
     - GDS
     - +53.5 ps (sign-off +62.4 ps)
     - 0
     - +10.0 ps (sign-off +8.1 ps)
     - 0
     - 0
     - —
     - —
   * - *Engine, sign-off timing between layouts*, run 2
     - engine
     - GDS
     - +38.8 ps (sign-off +57.8 ps)
     - 0
     - +10.8 ps (sign-off +10.5 ps)
     - 0
     - 0
     - —
     - —
   * - *Engine, sign-off timing between layouts*, run 3
     - engine
     - GDS
     - +39.8 ps (sign-off +55.7 ps)
     - 0
     - +7.9 ps (sign-off +7.7 ps)
     - 0
     - 0
     - —
     - —
   * - *Global route adjustment*, engine at 15%
     - engine
     - GDS
     - +67.6 ps
     - 0
     - +12.9 ps
     - 1
     - 0
     - 3,433.0 um2
     - 54.3%
   * - *Global route adjustment*, engine at 25%
     - engine
     - global route, stopped
     - —
     - —
     - —
     - 3
     - —
     - —
     - —
   * - *Engine to GDS*
     - engine
     - GDS
     - +51.8 ps (sign-off +60.6 ps)
     - 0
     - +13.5 ps (sign-off +13.2 ps)
     - 0
     - 0
     - 3,423.3 um2
     - 54.3%
   * - *Top, first route*
     - tmu
     - global route, detailed route failed
     - +67.2 ps (global route)
     - 0
     - +6.4 ps (global route)
     - 0
     - 7
     - —
     - 64.1% (placed)
   * - *Top, first route*, second route
     - tmu
     - GDS
     - +94.2 ps
     - 0
     - +7.1 ps
     - 0
     - 0
     - —
     - —
   * - *Global route adjustment*, top at 15%
     - tmu
     - global route, stopped
     - —
     - —
     - —
     - 1
     - —
     - —
     - —
   * - *Top to GDS*
     - tmu
     - GDS
     - +74.3 ps
     - 0
     - +12.2 ps
     - 0
     - 0
     - 6,596.4 um2
     - 64.2%
   * - *Sensor ground and bank pin vias*
     - engine
     - GDS
     - +75.4 ps
     - 0
     - +14.1 ps
     - 0
     - 0
     - 3,487.6 um2
     - 54.6%
   * - *Sensor ground and bank pin vias*
     - tmu
     - GDS
     - +110.2 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 6,711.0 um2
     - 64.3%
   * - *Second sign-off of both levels*, rebuilt from an empty folder
     - engine
     - GDS
     - +77.1 ps (sign-off)
     - 0
     - +13.8 ps (sign-off)
     - —
     - 0
     - —
     - —
   * - *Second sign-off of both levels*, rebuilt from an empty folder
     - tmu
     - GDS
     - +119.7 ps (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - —
     - 0
     - —
     - —
   * - *Third sign-off of both levels*, port buffers kept
     - engine
     - GDS
     - +90.1 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - —
     - 0
     - 3,356.4 um2
     - 54.3%
   * - *Third sign-off of both levels*, wide M8 and M9 straps
     - tmu
     - GDS
     - +99.9 ps (sign-off)
     - 0
     - +11.8 ps (sign-off)
     - —
     - 0
     - 6,129.5 um2
     - 64.2%
   * - *Fourth sign-off of both levels*, new machine, empty folder
     - engine
     - GDS
     - +90.1 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - —
     - 0
     - 3,356.4 um2
     - 54.3%
   * - *Fourth sign-off of both levels*, new machine, empty folder
     - tmu
     - GDS
     - +99.9 ps (sign-off)
     - 0
     - +11.8 ps (sign-off)
     - —
     - 0
     - 6,129.5 um2
     - 64.2%
   * - *Fifth sign-off of both levels*, spare cells and decap
     - engine
     - GDS
     - +51.9 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - 3,387.9 um2
     - 54.5%
   * - *Fifth sign-off of both levels*, spare cells and decap
     - tmu
     - GDS
     - +80.0 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - 5,906.5 um2
     - 64.0%
   * - *Release sign-off*, fresh clone, ``--release``
     - engine
     - GDS
     - +51.9 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - 3,387.9 um2
     - 54.5%
   * - *Release sign-off*, fresh clone, ``--release``
     - tmu
     - GDS
     - +80.0 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - 5,906.5 um2
     - 64.0%
   * - *Engine slack and VSS drop with spare cells and decap*, decap only, no spares
     - engine
     - GDS
     - +90.1 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - 0
     - 0
     - —
     - —
   * - *Engine slack and VSS drop with spare cells and decap*, spares only, no decap
     - engine
     - GDS
     - +51.9 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - —
     - —
   * - *Engine slack and VSS drop with spare cells and decap*, clusters at 0.3 and 0.7 of the column
     - engine
     - GDS
     - +57.8 ps (sign-off)
     - 0
     - +12.7 ps (sign-off)
     - 0
     - 0
     - —
     - —
   * - *Engine slack and VSS drop with spare cells and decap*, clusters at 0.4 and 0.6 of the column
     - engine
     - global route, stopped
     - —
     - —
     - —
     - 1
     - —
     - —
     - —
   * - *Engine slack and VSS drop with spare cells and decap*, setup margin 40 ps
     - engine
     - GDS
     - +77.1 ps (sign-off)
     - 0
     - +13.1 ps (sign-off)
     - 0
     - 0
     - —
     - —
   * - *Engine slack and VSS drop with spare cells and decap*, M5 straps at offset 2.7 um
     - engine
     - GDS
     - +51.6 ps (sign-off)
     - 0
     - +12.2 ps (sign-off)
     - 0
     - 0
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, top, gated nets named in the tree
     - tmu
     - GDS
     - +71.3 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, top, gates as sinks of the tree
     - tmu
     - GDS
     - +48.5 ps
     - 0
     - +13.6 ps
     - 0
     - 0
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, top, chains by clock gate
     - tmu
     - GDS
     - +53.2 ps
     - 0
     - +4.6 ps
     - 0
     - 0
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, top, nets of 100 um on M6 and M7
     - tmu
     - global route, stopped
     - —
     - —
     - —
     - over capacity
     - —
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, engine, density 0.55
     - engine
     - global route, stopped
     - —
     - —
     - —
     - 2
     - —
     - —
     - —
   * - *Clock gating and repair recovery in the layout*, engine, commit ``06bcce7``
     - engine
     - GDS
     - +82.1 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 0
     - 0
     - 3,058.5 um2
     - 52.1%
   * - *Clock gating and repair recovery in the layout*, top, commit ``17cad19``
     - tmu
     - GDS
     - +39.1 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 6,014 um2
     - 63.8%
   * - *Sign-off of release 1.1*, fresh clone of ``d8bd9e6``
     - engine
     - GDS
     - +82.1 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 0
     - 0
     - 3,058.5 um2
     - 52.5%
   * - *Sign-off of release 1.1*, fresh clone of ``d8bd9e6``
     - tmu
     - GDS
     - +44.4 ps (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0
     - 5,557.7 um2
     - 63.8%
   * - *Sign-off of release 1.1*, release run of ``f1af76d``
     - engine
     - GDS
     - +82.1 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 0
     - 0
     - 3,058.5 um2
     - 52.5%
   * - *Sign-off of release 1.1*, release run of ``f1af76d``
     - tmu
     - GDS
     - +44.4 ps (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0
     - 5,557.7 um2
     - 63.8%
   * - *Engine, bank order as a metal-only ECO*, first change list
     - engine
     - ECO, detailed route
     - -144.9 ps (flow)
     - -
     - +9.1 ps (flow)
     - 0
     - 0
     - 3,058.5 um2
     - 52.5%
   * - *Engine, bank order as a metal-only ECO*, second change list
     - engine
     - ECO, detailed route
     - -230.0 ps (flow)
     - -
     - +9.1 ps (flow)
     - 0
     - 0
     - 3,058.5 um2
     - 52.5%
   * - *Sign-off of release 1.2*, first layout of the bank order
     - engine
     - GDS
     - +97.1 ps (sign-off)
     - 0
     - +7.4 ps (sign-off)
     - 0
     - 0
     - 3,129.3 um2
     - 52.5%
   * - *Sign-off of release 1.2*, release run of ``5f9066c``
     - engine
     - GDS
     - +39.9 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 0
     - 0
     - 3,054.7 um2
     - 52.5%
   * - *Sign-off of release 1.2*, release run of ``5f9066c``
     - tmu
     - GDS
     - +63.7 ps (sign-off)
     - 0
     - +8.3 ps (sign-off)
     - 0
     - 0
     - 5,548.9 um2
     - 63.8%
   * - *Sign-off of release 1.3*, release run of ``139ad40``, the layout of 1.2
     - engine
     - GDS
     - +39.9 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 0
     - 0
     - 3,054.7 um2
     - 52.5%
   * - *Sign-off of release 1.3*, release run of ``139ad40``, the layout of 1.2
     - tmu
     - GDS
     - +63.7 ps (sign-off)
     - 0
     - +8.3 ps (sign-off)
     - 0
     - 0
     - 5,548.9 um2
     - 63.8%
