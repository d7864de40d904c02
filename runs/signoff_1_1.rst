Sign-off of release 1.1
#######################

The gated-clock design was signed off at both levels in one whole run from a
fresh clone of commit ``d8bd9e6``, placed beside the folder of the locked
limits, with an empty build folder::

   make signoff SIGNOFF_FLAGS=--record

The run synthesized and laid out both levels, ran the engine's sign-off and
then the top's, and ran the own checks. It took 84 minutes on this machine
(15 cores). Its largest process held 10.5 GB, the memory in use on the
machine peaked at 21 GB, and the load average reached 13.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1551 s
   PASS  power        3 of 3 items passed, 2288 s
   PASS  gatesim      24 of 24 items passed, 2368 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  power        4 of 4 items passed, 1746 s
           note: each tmu_engine counts with the 25.39 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 48 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, record

Every own check passed on the same build: flat timing, scan flush, the
four-state runs of the RTL and of the routed netlists, SLVT share, sensor
halo, the floorplan check of both levels and the clock report. The locked
limits were compared at both levels (``lock`` PASS), which the release run of
1.0 could not do from its clone. The recorded figures are those of
``runs/signoff.csv`` at commit ``cc1b9b1``.

Runs before the whole run
=========================

A first try combined the release bars with the record, and the sign-off
refused it before any check:

.. code-block:: text

   signoff run signoff/engine.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Runs of single checks with ``--record`` on the working build, before the
whole run, renewed the engine's figures. The top's power in such a run left
the engines out (24.41 mW for the unit), because an engine counts with its
own run's power only after a whole run at its level, so the whole run
recorded it again.

Hand-off
========

``make handoff`` on the build of the whole run, followed by ``make
handoff-check``, failed in scan shift on the engine:

.. code-block:: text

   handoff-check: engine shift SS setup +9032.7 ps, signed off +6435.5 ps, tolerance 21.3 ps
   handoff-check: engine shift SS FAIL, setup slack differs from the signed-off one by more than the tolerance

The read-back times the views in OpenSTA, which passes no clock edge through
a clock gate whose test enable is held at 1, so with ``scan_en`` at 1 the
gated flops went untimed. The read-back and the flat timing now hold the
gates' test enables at 0 over the port's 1 in shift mode, which leaves the
clock arcs as they are (commit ``3bedc5d``). ``make handoff-check`` with that
commit on the same build then passed, 41 files matching the manifest, with
every slack within 0.5 ps of the sign-off's:

.. code-block:: text

   handoff-check: engine shift SS, test enable held at 0 on 459 clock gates
   handoff-check: engine shift SS setup +6436.0 ps, signed off +6435.5 ps, tolerance 21.3 ps
   handoff-check: tmu shift SS setup +472.8 ps, signed off +472.8 ps, tolerance 21.3 ps
   handoff-check: tmu shift FF hold +6.7 ps, signed off +6.6 ps, tolerance 21.3 ps
   handoff-check: PASS

The flat timing of both levels with that commit gave the same functional
figures as before (setup +39.1 ps at SS, hold +7.7 ps at FF) and, in shift,
timed the 2,770 gates' flops too (setup +459.3 ps at SS, hold +7.7 ps at FF).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.0
     - Engine, 1.1
     - Top, 1.0
     - Top, 1.1
   * - ``power_mw``
     - 28.68 mW
     - 25.39 mW
     - 144.54 mW
     - 125.30 mW
   * - ``power_mw`` less ``macro_power_mw``
     - 8.05 mW
     - 4.76 mW
     - 16.87 mW
     - 10.79 mW
   * - ``cell_area_um2``
     - 3,387.9 um2
     - 3,058.5 um2
     - 5,906.5 um2
     - 5,557.7 um2
   * - Setup slack, SS
     - +51.9 ps
     - +82.1 ps
     - +80.0 ps
     - +44.4 ps
   * - Hold slack, FF
     - +13.1 ps
     - +9.0 ps
     - +13.1 ps
     - +6.6 ps
   * - IR drop, worst supply
     - 0.48%
     - 0.21%
     - 0.99%
     - 1.04%
   * - Lines and branches covered
     - 99.5%, 98.3%
     - 99.5%, 98.4%
     - 99.8%, 99.3%
     - 99.8%, 99.4%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Twelve bench runs
     - 37.5 s
     - 27.7 s
     - 40.8 s
     - 27.4 s

Release sign-off
================

The release bars then ran from a fresh clone of commit ``f1af76d``, which
holds the recorded figures, beside the folder of the locked limits, with an
empty build folder::

   make signoff SIGNOFF_FLAGS=--release

The engine gave SIGNOFF PASS and the top SIGNOFF PASS. ``lock`` and ``record`` passed at
both levels, so every recorded figure was met within 2% (19 of 19 items at
the engine), and every own check passed. The run took 103 minutes. ``make
handoff`` and ``make handoff-check`` on its build, with the scripts of commit
``3bedc5d``, passed.

Not checked
===========

The DRC deck ran on its sampled windows (38 of 189 in the engine), as in
every sign-off. The own checks of this run used the flat timing before
commit ``3bedc5d``, so their shift figures left the gated flops out; the
figures above come from the later run of that check on the same build.
