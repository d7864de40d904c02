Engine, first route
###################

The engine went from its detailed placement through the new clock tree,
hold, global route and detailed route stages, and stopped when the final
stage placed its fillers.

.. code-block:: text

   clock: 3631 registers moved to LVT
   slack: SS setup 45.8   slack: FF hold 7.5          (global route, after repair)
   Total          1363074        384386           28.20%             2 /  0 / 10
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for LVTN.

Two faults showed. The filler list named only the RVT fillers, and rows that
hold LVT cells need LVT fillers, so the list now names the fillers of all
three flavours. The setup repair behind the tree, which changed the flavour
of some 6,600 cells, had also moved most registers back to RVT (3,886 of
3,914 at the end), since nothing barred it. The first bar named ``*DFF*``
and so still missed every ``SDFH`` cell, which showed only when the routed
netlist was counted. The bar now names ``SDF*`` and ``DFF*`` of RVT and
SLVT, every later stage sets it again, and the routed engine has only LVT
registers.

The global route accepted 10 tracks over the capacity adjusted by 25%, where
free tracks remained. That run left it unjudged. The stage now fails on any
such overflow (see *Global route adjustment*).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Stage reached
     - Detailed route
   * - Worst setup slack, SS, global route
     - +45.8 ps
   * - Worst hold slack, FF, global route
     - +7.5 ps
   * - Overflow over the adjusted capacity
     - 10 tracks
   * - Router violations
     - 0
