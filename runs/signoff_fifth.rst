Fifth sign-off of both levels
#############################

This sign-off closes the findings of design review rows 19 to 24 on the
final layout. ``signoff run signoff/engine.toml --record`` ran first, then
``signoff run signoff/tmu.toml --record``, and then the own checks. Both
sign-off runs took the layout that ``make layout`` builds at commit
``0017f89``. The engine ran on commit ``ced85cd`` and the top on commit
``f688f17``, which change only documents, the protocol models and the ECO
scripts after ``0017f89``. The SRAM timing views are typical only, so the
timing, power and IR figures that rest on them are estimates.

What changed
============

- The APB bridge keeps a flag for the access that owns the handshake, so an
  access that the master abandons in its wait states loses its answer and
  the next access waits for the handshake to end. ``PRDATA`` is 0 whenever
  ``PSLVERR`` is asserted.
- A list word staged for its head-table write forces a write cycle after 32
  read cycles.
- Both levels carry spare-cell clusters (220 cells in the engine, 330 at the
  top), and decap fills the row gaps ahead of detailed routing.
- The assertions' start flag is set in a plain ``always`` block, which clears
  the simulator's second-writer warning. The netlists are unchanged by it.
- Each own check has a planted fault in the sign-off configuration.

Failed attempts on the way
==========================

The first engine run on the spare-cell layout stopped in every check that
reads the netlist, because each tie cell and its net had one name:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 7 s
           error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_0_tie_0'
           because a signal with the same name was already created ...
   FAIL  parasitics   0 of 3 items passed, 112 s
           fail SS: 20 of 24290 loaded nets have no or partial parasitics ...: spare_0_tie_0, ...

The tie nets were renamed ``spare_C_low_N`` (commit ``7f3af7d``). The second
engine run then failed its bench, because the new check of ``PRDATA`` with
``PSLVERR`` found a read that a core reset refused in the cycle in which its
answer arrived:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 1648 s
           fail run/test=core_reset: BENCH FAIL, after: ERROR at 31885.2 ns:
           read of 100 answered PSLVERR with PRDATA 00000001, not 0

The bridge now clears ``PRDATA`` by the error itself (commit ``0017f89``),
and the top was rebuilt from synthesis. The flat-timing check also stopped on
the spare cells' open outputs, which have no net, and now counts such an
output as unloaded (commit ``239a869``).

Engine
======

.. code-block:: text

   PASS  structure    6 of 6 items passed, 47 s
   PASS  crossings    2 of 2 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 1449 s
   PASS  bench        15 of 15 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  coverage     3 of 3 items passed, 1731 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 2617 s
   PASS  gatesim      24 of 24 items passed, 2621 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 20 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top
===

.. code-block:: text

   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  crossings    7 of 7 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  rtl          7 of 7 items passed, 1567 s
   PASS  bench        16 of 16 items passed, 1649 s
   PASS  coverage     3 of 3 items passed, 1914 s
   PASS  gatesim      24 of 24 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 2731 s
   PASS  ir           3 of 3 items passed, 3098 s
   PASS  mutants      2 of 2 items passed, 3196 s
           note: survivor 108 (control): rtl/tmu_regs.sv:204: the value after 'answered <= 1'b0;' stuck at 0, in the logic of u_regs.answered
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 71 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, record

The top's control mutants give 19 of 20. Survivor 108 clears the bridge's
answer flag in any cycle that no branch names, which differs from the design
only in a setup phase held past the handshake: the flag is lost and the core
access starts again. After this run the ``registers`` run gained setup
phases of 12 to 19 cycles, each of which must end in its first access cycle.
The mutant, applied by hand, fails it in the simulator (``read of 100 after a
setup phase of 12 cycles took 4 wait states, not 0``). No sign-off run was
made on that bench. The bench took
42.1 s inside the top's run, over the specification's 40 s on a machine
that other checks share.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth sign-off
     - Fifth sign-off
   * - Engine setup slack, SS
     - +90.1 ps
     - +51.9 ps
   * - Engine hold slack
     - +12.5 ps
     - +13.1 ps
   * - Engine IR drop, VDD and VSS
     - 0.38%, 0.36%
     - 0.39%, 0.48%
   * - Engine cell area
     - 3,356.4 um2
     - 3,387.9 um2
   * - Top setup slack, SS
     - +99.9 ps
     - +80.0 ps
   * - Top hold slack
     - +11.8 ps
     - +13.1 ps
   * - Top IR drop, VDD, VSS, VDDS
     - 0.80%, 0.99%, 0.29%
     - 0.81%, 0.99%, 0.29%
   * - Top synthesized cells
     - 30,882
     - 29,221
   * - Top control mutants
     - 19 of 20
     - 19 of 20
   * - Insertion and skew over both levels, SS
     - 407.5 ps, 23.7 ps
     - 392.4 ps, 35.5 ps
   * - Flat timing, setup and hold
     - +76.4 ps, +6.8 ps
     - +52.2 ps, +13.5 ps

The engine lost 38 ps of setup slack against the fourth sign-off. The spare
clusters stand on the spine beside the walkers and the crossbar, so the
placement differs from detailed placement on; the paths were not compared
with the fourth sign-off's, so the cause is not traced. The slack stays
positive at every corner, so no further change was made. The engine's
``VSS`` drop rose from 0.36% to 0.48% of its 0.5% share, with the decap and
the spares added to the grid's load; the two were not measured apart.

Own checks
==========

``make check-flat-timing check-scan-flush check-xprop check-slvt check-halo
layout-clocks layout-check layout-check-routed`` passed on this layout: flat
setup +52.2 ps (func, SS, at ``apb_prdata[8]``) and hold +13.5 ps (FF), four
chains of 7,785, 7,785, 7,784 and 82 flushed, no unknown control output in
6,001 core and 1,280 APB samples, SLVT 3.2% of the unit's 135,903 cells, a
clean halo, and 392.4 ps of insertion with 35.5 ps of skew at SS.

Not run
=======

No release sign-off (``--release``) and no run from a fresh clone were made
for these figures. ``make handoff-check`` was run on the layout of the
fourth sign-off, not on this one.
