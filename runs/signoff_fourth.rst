Fourth sign-off of both levels
##############################

The design was signed off twice on a new machine, first unchanged and then
with a bench that catches the engine's last two surviving mutants. Both
times ``make signoff`` ran ``signoff run signoff/engine.toml``, then
``signoff run signoff/tmu.toml`` and the own checks, from a build folder
that ``make layout`` had filled from empty. Both layouts were built at commit
``036f211``, and the second run's commit ``80cd89c`` changes only the bench,
so the layout is the same in both runs.
The SRAM timing views are typical only, so the timing and power figures
that rest on them are estimates.

Unchanged design on a new machine
=================================

The first run, on commit ``036f211``, gave ``SIGNOFF PASS`` at both levels
with the figures of the third sign-off to the last digit: engine setup
+90.1 ps and hold +12.5 ps, top setup +99.9 ps and hold +11.8 ps, top IR
drop 0.80%, 0.99% and 0.29%, 30,882 cells at the top. The layout flow
therefore repeats exactly from an empty folder. The engine's run took
30 minutes and the top's 56 minutes.

The engine's mutant check left the same two survivors as before:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1229 s
           note: survivor 25 (all): rtl/tmu_engine.sv:99: '~blocked' stuck at 1 in 'request[w] & ~blocked', in the logic of g_walker[4].u_walker.alloc_grant
           note: survivor 92 (control): rtl/tmu_free_map.sv:75: u_free_map.release_group[28] stuck at 1 in 'release_group[g] & release_bit[b]', in the logic of u_free_map.search

Survivors and the new bench phases
==================================

Mutant 25 lets the last walker take an entry in the same cycle as an older
walker, so that both get the same entry. No run made the youngest walker
ask for an entry in the same cycle as another walker while a free entry was
left. The latency run now holds the older walkers on misses over lists of
eight entries and starts the youngest walker's miss, on a list of six, at
each of nine offsets. Three of the nine trials make the two requests meet.
Every stored post is answered at once, so an entry given twice shows as a
wrong answer.

Mutant 92 holds one release term of the free map's search (group 28, bit
30) at 1. The released-entry register takes the low bits of the answering
walker's entry in every cycle, valid or not, so the term shows only when a
take follows, in the next cycle, the answer of an entry whose low bits are
30, while every entry below it is in use. The overflow run now fills the
churned engine but for the top entry and one entry of group 30, at each of
the 32 low-bit positions in turn, stores into both with the second store at
each of four offsets after the first, and needs a third store to overflow.
The second offset made the take meet the answer.

Both mutants were written into a copy of the RTL outside the
repository, with the bench's assertions switched off as in the mutant
check. Mutant 25 failed the latency run, and mutant 92 failed the overflow
run, where the third store was stored and the overflow counter read one
short.

Second run
==========

The second run, on commit ``80cd89c`` (the new bench), gave ``SIGNOFF
PASS`` at both levels.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1316 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1491 s
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1233 s
   PASS  coverage     3 of 3 items passed, 1458 s
   PASS  gatesim      24 of 24 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 2506 s
           note: survivor 103 (control): rtl/tmu_regs.sv:176: the value after 'answered <= 1'b0;' stuck at 0, in the logic of u_regs.answered
   PASS  ir           3 of 3 items passed, 3161 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, faults

The timing, IR drop, power and size figures of both levels are those of the
first run, since the layout is the same. The record check compared the
top's figures with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - This run
   * - Engine mutants over all modules
     - 29 of 30
     - 30 of 30
   * - Engine control mutants
     - 19 of 20, one set aside
     - 20 of 20, one set aside
   * - Engine lines and branches covered
     - 99.5%, 98.3%
     - 99.5%, 98.3%
   * - Top mutants over all modules
     - 30 of 30
     - 30 of 30
   * - Top control mutants
     - 19 of 20
     - 19 of 20
   * - Top lines and branches covered
     - 99.8%, 99.3%
     - 99.8%, 99.3%

The top's one surviving control mutant clears the bridge's answer flag in
any cycle without an access. The flag rises with ``apb_pready`` and falls at
the edge that completes the access, so the two differ only after an access
that the master abandons in its wait states. A legal APB master never does
that, so no bench run can catch the mutant, and the equivalence proof of the
mutant check, which allows any inputs, cannot set it aside. The abandoned
access itself is listed as open in the README.

The own checks (flat timing, scan flush, four-state simulation, SLVT share,
halo and floorplan) passed in both runs with the figures of the third
sign-off.

Bench time
==========

``signoff run signoff/tmu.toml --only bench``, run alone on the idle
machine after the whole runs, gave 26.7 s for the twelve runs on commit
``80cd89c``, under the specification's 40 s. The overflow run took 7.9 s,
the core and APB reset runs 6.1 s and 5.8 s, and the other nine under
1.3 s each. The new phases add about 7,500 simulated cycles to the overflow
run and 1,000 to the latency run.

Inside the whole runs the same twelve runs took 29.1 s at the top and
40.5 s at the engine, where other checks shared the machine. The engine's
bench check printed its note for that run:

.. code-block:: text

   note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow

The time inside a whole run depends on what runs beside it, so the figure
held against the specification is the one from the bench check alone.
