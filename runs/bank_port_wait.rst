Bank port wait
##############

The bench run ``bank_contention`` was written for release 1.2 and run on the
RTL of release 1.1 before the bank order went in. It failed there, as it
should, and passes on the RTL of 1.2.

Run
===

The run builds, in engine 0, four lists of 64 entries whose entries all lie
in bank 0, and in engine 1 five lists of 64 entries whose positions 0 to 31
lie in bank 0 and 32 to 63 in bank 1. Filler posts to other bins take the
entries between. Headers that hit the last entry of each list then start
four and then five walks together. A third step starts three walks of 63
entries in engine 0's bank 0 and, 24 cycles later, a header that hits at the
head of the fourth list. The run prints, for each walk, the cycles that it
took beyond an uncontended walk of the same depth (the sum of its waits, so
an upper bound of its longest wait) and its cycles per entry, and fails a
walk above 3 + 16 cycles an entry.

Three copies of the RTL were simulated with the bench of commit ``e38e52f``,
in Verilator (as the sign-off runs the bench) and in the simulator of the
``sim`` target:

* the RTL of release 1.1,
* the same with only the wait counter and the assertion ``bank_wait_bound``
  of 1.2 added,
* the RTL of 1.2 (commit ``925508f``).

On 1.1
======

.. code-block:: text

   bank_contention: engine 0 bank 0, walk 3 of four, walker 3 (inferred): 64 entries, 391 cycles, 192 above an uncontended walk (no single wait longer), 6.00 cycles per entry
   bank_contention: engine 1 banks 0 and 1, walk 4 of five, walker 4 (inferred): 64 entries, 295 cycles, 96 above an uncontended walk (no single wait longer), 4.50 cycles per entry
   bank_contention: engine 0 bank 0, head hit beside the three walks, walker 3 (inferred): 1 entry, 175 cycles, 165 above an uncontended walk (no single wait longer), 168.00 cycles per entry
   ERROR at 8936.4 ns: bank_contention: engine 0 bank 0, head hit beside the three walks, walker 3: 168.00 cycles per entry, above 3 + 16
   bank_contention: longest wait 192 cycles, engine 0 bank 0, walk 3 of four, walker 3
   BENCH FAIL

The three oldest walkers took bank 0 in a fixed turn, and the youngest read
only when they had left it. Spread over 64 entries, 192 cycles of waiting
stay under 19 cycles an entry, so the long walks alone do not fail the run.
The head hit of the third step, one entry, waited 165 cycles and fails it.
The other eleven runs passed on 1.1.

With the assertion added, Verilator stopped at its first firing:

.. code-block:: text

   %Error: tmu_walker.sv:441: Assertion failed in tmu_tb.dut.u_engine0.g_walker[3].u_walker.bank_wait_bound: 'assert' failed.

The four-state simulator, which goes on after a failed assertion, counted
479 firings in ``bank_contention`` (walker 3 of engine 0, walkers 3 and 4 of
engine 1), and the ``overflow`` run, whose own checks pass, fired it 910
times: waits past 16 cycles also came up in ordinary traffic on 1.1.

On 1.2
======

.. code-block:: text

   bank_contention: engine 0 bank 0, walk 3 of four, walker 3: 64 entries in 265 cycles, waits 66 cycles in all, 4.03 cycles per entry
   bank_contention: engine 1 banks 0 and 1, walk 4 of five, walker 4: 64 entries in 326 cycles, waits 127 cycles in all, 4.98 cycles per entry
   bank_contention: engine 0 bank 0, head hit beside three walks, walker 3: 1 entries in 10 cycles, waits 0 cycles in all, 3.00 cycles per entry
   bank_contention: longest wait 127 cycles, engine 1 banks 0 and 1, walk 4 of five, walker 4
   BENCH PASS

Four walks on one bank now share it, 3.98 to 4.03 cycles an entry, and five
walks 4.92 to 4.98. The head hit returns in 10 cycles. The assertion did not
fire in any of the twelve runs. The twelve runs printed the same figures as
on 1.1 (631, 10, 3, 1619 and 100).

Not shown
=========

* The bench reaches no signal inside the design, so the waits it prints are
  sums over a walk. The longest single wait is judged only by the RTL
  assertion, which is not in the netlists that the gate-level runs use.
* The walker that takes each walk is inferred from the top's rule of the
  lowest free walker, not read.

Mutants of the bank order
=========================

Two mutants of the new arbitration were applied by hand to copies of the RTL
of commit ``5f9066c`` and run with ``+test=bank_contention`` in the
four-state simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench checks
     - Assertion ``bank_wait_bound``
   * - The crossbar takes the age order, so the bank order is ignored
     - fail: the head hit beside three walks takes 168 cycles an entry
     - fires 479 times
   * - The order registers never change after reset
     - pass: walker 0 waits 193 cycles over 64 entries, 6.0 cycles an entry
     - fires 335 times

Both runs fail. The second fails only by the RTL assertion, so the bench's
own checks at the ports do not catch a bank order that never changes, and a
netlist run or a mutant run without assertions would pass it. A head hit on
walker 0 beside three walks on its bank would catch it at the ports. That
phase is not written yet.
