Second sign-off of both levels
##############################

Both levels were rebuilt from an empty build folder on commit ``8fc2b5c``
and signed off in whole runs with ``--record``: ``signoff run
signoff/engine.toml --record`` and then ``signoff run signoff/tmu.toml
--record``. The runs shared the machine with the CI trial and the bench
work, so their times are longer than a run alone would take. The SRAM
timing views are typical only, so the timing and power figures that rest on
them are estimates.

Engine
======

The engine is signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This run
   * - Setup slack, SS
     - +60.6 ps
     - +77.1 ps
   * - Hold slack, FF
     - +13.2 ps
     - +13.8 ps
   * - IR drop, VDD and VSS
     - 0.38%, 0.36%
     - 0.38%, 0.36%
   * - Mutants over all modules
     - not judged
     - 29 of 30
   * - Control mutants
     - 13 of 20
     - 20 of 20
   * - Lines and branches covered
     - 99.5%, 98.2%
     - 99.5%, 98.2%
   * - Power, workload at TT
     - 28.7 mW
     - 28.6 mW

The bench phases that keep the lower walkers busy and walk the free map
group by group (*Bench against the surviving mutants*) caught every control
mutant. The one survivor over all modules holds ``~blocked`` at 1 in the
allocation grant of walker 4.

Gate simulation of the top
==========================

Before the whole runs, ``signoff run signoff/tmu.toml --only gatesim``
still failed from the all-ones start state, with the engines' assertions
firing on the first clock edges. The reset reaches the engines through the
synchronizer's two plain flops, which start at 1 in that state, so the
engines saw ``rst_n`` high for two edges with arbitrary state before the
reset had acted. The assertions now start at the first reset, by a flag
that only they read and that synthesis removes. The synthesized engine was
unchanged, and the top's gate simulation then passed 24 of 24.

Top
===

Twenty-seven checks passed, among them slack, hold, clocks, DRC, LVS,
gate simulation, coverage, crossings, structure, equivalence and levels.
Three failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
   FAIL  ir           2 of 3 items passed
           fail drop/VSS: 2.2469 % (at most 2), 15.7 mV at u_sensor (144.78, 216.2)
   FAIL  mutants      2 of 3 items passed
           fail pending/*: nothing fails under the pending row tmu:mutants: remove the row
   SIGNOFF FAIL tmu (not signed off): 27 passed; failed: mutants, ir, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This run
   * - Setup slack, SS
     - +96.6 ps
     - +119.7 ps
   * - Hold slack, FF
     - +11.6 ps
     - +6.7 ps
   * - IR drop on VSS
     - 3.13%
     - 2.25%
   * - Power, workload at TT
     - 144.5 mW
     - 144.2 mW
   * - Synthesized cells
     - 30,798
     - 30,841

Causes, and what was not done:

- The setup repair after the clock tree replaced the input buffer of
  ``res_ready`` by an OR gate (``remap12095``), so the port meets logic
  directly. The placed layout still had the buffer. The port nets are not
  kept from repair yet, and no ECO was run.
- The sensor's ground now joins the core mesh (*Sensor ground and bank pin
  vias*), which took the drop from 3.13% to 2.25% with the workload's power.
  The 1.41% in that record came from ``signoff run --only ir``, which was
  not compared with a whole run at the time. The grid around the sensor
  needs more ground straps, and the layout was not changed in this run.
- The mutant check of this run is not a figure of the committed bench. The
  testbench was being changed against the top's survivors in the same
  working tree while the run compiled its mutants, so the run read a bench
  between two edits. With it, 29 of 30 mutants over all modules and 18 of
  20 control mutants were caught. The committed bench, in ``signoff run
  signoff/tmu.toml --only lock,design,bench,coverage,mutants`` on commit
  ``8fc2b5c``, caught 21 of 30 over all modules (70%, against 85%). The
  survivors are in the free maps of engines 1 and 3, which the overflow run
  fills only in engine 0, in the head table's walker reservations, the bank
  arbitration, the APB answer flag, and one walker's count and error
  priority.
- The record check wrote 18 figures of the top to ``runs/signoff.csv``.

CI
==

``.ci/run`` ran in a fresh clone of commit ``8fc2b5c`` with an empty home
folder. The bench step passed on both levels (the top's mutants open, as
listed) and took 46 minutes beside the sign-off runs. The next step stopped,
because the build listed the cell libraries before it had a default for the
flow's home folder. After that fix, the remaining steps ran in the same clone, updated to
commit ``87a2e14``, and passed in 13 minutes.
