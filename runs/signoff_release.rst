Release sign-off
################

This run is the release sign-off of 1.0. A fresh clone of commit
``dc06c4e`` with an empty ``build/`` folder ran::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

``make signoff`` synthesized and laid out both levels, ran ``signoff run
signoff/engine.toml --release`` and then ``signoff run signoff/tmu.toml
--release``, and then the own checks. It took 102 minutes, of which the
synthesis and layout of both levels took about 5. The SRAM timing views are typical only, so the
timing, power and IR figures that rest on them are estimates.

Results
=======

.. code-block:: text

   signoff run signoff/engine.toml --release
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  bench        15 of 15 items passed, 1483 s
   PASS  coverage     3 of 3 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  gatesim      24 of 24 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 2749 s
   PASS  ir           2 of 2 items passed, 2799 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   signoff run signoff/tmu.toml --release
   PASS  slack        42 of 42 items passed, 180 s
   PASS  crossings    7 of 7 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  bench        16 of 16 items passed, 1686 s
   PASS  coverage     3 of 3 items passed, 2003 s
   PASS  ir           3 of 3 items passed, 2267 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  gatesim      24 of 24 items passed, 2843 s
   PASS  mutants      2 of 2 items passed, 2854 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 71 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: lock, frozen, antenna

   check-flat-timing: PASS
   check-scan-flush: PASS
   check-xprop: PASS
   check-slvt: PASS
   check-halo: PASS
   check_floorplan: engine passed
   check_floorplan: tmu passed
   handoff-check: 41 files match the manifest of commit dc06c4e, sign-off engine PASS, tmu PASS
   handoff-check: PASS

The top's control mutants now give 20 of 20. Survivor 108 of the fifth
sign-off is caught by the long setup phases of the ``registers`` run (commit
``40ec930``), and no mutant survives at either level.

The ``lock`` check gave N/A in both runs, because the clone stood outside the
folder that holds the locked limits. ``signoff run --only lock`` on both
levels in a clone of ``dc06c4e`` beside that folder passed 2 of 2 items each,
and ``signoff lock`` gave ``LOCK PASS``.

Reproduction of the recorded figures
====================================

The fresh clone rebuilt the layout of the fifth sign-off exactly. The routed
DEF, the routed netlists and the timing views of both levels have the same
SHA-256 as those of the working build, and the GDS files of both levels, which differ
as bytes, have the same cells, layers and shapes in KLayout's layout
comparison. Without ``--record``, each run compared its figures with
``runs/signoff.csv``, and all passed (19 of 19 at the engine, 20 of 20 at
the top). Figure by figure against the README of the fifth sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (fifth sign-off)
     - Release run
     - Within the record's tolerance
   * - Engine setup and hold slack
     - +51.9 ps, +13.1 ps
     - +51.867 ps, +13.108 ps
     - yes
   * - Top setup and hold slack
     - +80.0 ps, +13.1 ps
     - +80.048 ps, +13.148 ps
     - yes
   * - Flat timing, setup and hold
     - +52.2 ps, +13.5 ps
     - +52.2 ps, +13.5 ps
     - yes (own check)
   * - Insertion and skew, SS
     - 392.4 ps, 35.5 ps
     - 392.4 ps, 35.5 ps
     - yes (own check)
   * - Head hit, further entry
     - 10, 3 cycles
     - 10, 3 cycles
     - yes
   * - Sustained rate, single bin
     - 631, 100 per 1,000 cycles
     - 631, 100 per 1,000 cycles
     - yes
   * - Lone waiting list word
     - 20 to 35 cycles
     - 20 to 35 cycles
     - yes (bench log)
   * - SLVT share
     - 3.2% of 135,903 cells
     - 3.2% of 135,903 cells
     - yes (own check)
   * - IR drop, engine VDD and VSS
     - 0.39%, 0.48%
     - 0.388%, 0.478%
     - yes
   * - IR drop, top VDD, VSS, VDDS
     - 0.81%, 0.99%, 0.29%
     - 0.809%, 0.991%, 0.286%
     - yes
   * - Outline, engine and top
     - 16,665.5 um2, 124,820.7 um2
     - 16,666 um2, 124,820 um2
     - yes
   * - Synthesized cells, engine and top
     - 20,726, 29,221
     - 20,726, 29,221
     - yes
   * - Coverage, engine lines and branches
     - 99.5%, 98.3%
     - 99.49%, 98.33%
     - yes
   * - Coverage, top lines and branches
     - 99.8%, 99.3%
     - 99.77%, 99.34%
     - yes
   * - Top control mutants
     - 19 of 20
     - 20 of 20
     - better, with the bench of ``40ec930``
   * - Bench time, engine and top
     - 39.3 s, 42.1 s
     - 37.5 s, 40.8 s
     - not recorded
   * - Scan chains flushed
     - 7,785, 7,785, 7,784, 82
     - 7,785, 7,785, 7,784, 82
     - yes (own check)
   * - Hand-off clock arrivals, SS
     - 341.9 ps (``clk``), 178.7 ps (``apb_pclk``)
     - 341.9 ps, 178.7 ps
     - yes (``make handoff-check``)

Open
====

The twelve bench runs took 40.8 s inside the top's run, above the
specification's 40 s, and 37.5 s inside the engine's. A protocol-model run
at four threads and the hand-off of the working build shared the machine for
part of the time.
