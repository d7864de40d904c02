Sign-off of release 1.3
#######################

Release 1.3 was signed off at both levels in one release run from a fresh
clone of commit ``139ad40``, placed beside the folder of the locked limits,
with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

The run synthesized and laid out both levels, ran the engine's sign-off and
then the top's with the release bars, and ran every own check from the same
commit. ``make signoff`` ended after 115 minutes (6,887 s) with exit 0, and
``make handoff`` and ``make handoff-check`` after 117 minutes (7,046 s) in
all, on this machine (15 cores). The memory in use on the machine peaked at
23.6 GB and the load average reached 17.5. In the run's first 17 minutes a
run of the engine's design, RTL, bench, coverage and mutant checks on the
working tree ran beside it and was then stopped, so the engine's bench ran
beside another bench (see *Bench time* below).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 1742 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2971 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  rtl          7 of 7 items passed, 1819 s
           note: not a full proof: 121 of 24401 compare points rest on 20000 random cycles (u_head.g_ram[1].u_ram.u_ram/wd_in[38], u_head.g_ram[0].u_ram.u_ram/wd_in[38], u_head.corrected_backlog[0] and 118 more)
   PASS  bench        16 of 16 items passed, 1689 s
   PASS  mutants      2 of 2 items passed, 3041 s
   PASS  power        4 of 4 items passed, 3186 s
   PASS  faults       9 of 9 items passed, 83 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 32 passed; not applicable: frozen, antenna

Every own check passed on the same build, from the same commit:

.. code-block:: text

   flat_timing: func SS setup WNS +37.0 ps at apb_prdata[21], 0 failing ends
   flat_timing: func FF hold WNS +8.6 ps at u_merge.queue[614]$_DFFE_PP_/SI, 0 failing ends
   check-flat-timing: PASS
   check-scan-flush: shifting +chain3=82 +chain0=7803 +chain1=7803 +chain2=7804  at 100 MHz, log build/checks/scan/scan.log
   check-scan-flush: PASS
   check-xprop: PASS
   check-xprop-gates: PASS
   vt_share: unit, 4 engines         107588 cells, LVT   34960, RVT   69304, SLVT    3324 (3.1%)
   check-slvt: PASS
   check-halo: PASS
   clock_report: passed, insertion within 595.0 ps and skew within 100.0 ps
   handoff-check: 41 files match the manifest of commit 139ad40, sign-off engine PASS, tmu PASS
   handoff-check: PASS

Same layout as 1.2
==================

Commit ``0f94ef9`` changed only simulation code, and both synthesized
netlists are byte-identical to those of the sources of release 1.2 (engine
sha256 ``5d02a2f93cfd...``, top ``f98c0c5487a4...``). The release build's
routed DEFs of both levels, the engine's abstract and its three timing views
are byte-identical to those that ``make layout`` built from the sources of
1.2 (commit ``cb49cdc``) on the same machine, and both GDS files hold the same
geometry (KLayout's layout comparison; the files differ only in the date of
their header). Every figure of the sign-off that rests on the layout equals
that of the release run of 1.2: setup +39.9 and +63.7 ps, hold +9.1 and
+8.3 ps, cell areas 3,054.7 and 5,548.9 um2, unit power 125.73 mW, repair
cells 2,066 and 7,509 (998 hold and 6,511 other at the top).

Mutants
=======

The draw of mutants follows the RTL, so it changed with ``0f94ef9``. The
engine's mutants caught 28 of 30 over all modules and 20 of 20 in control
logic (1.2: 29 of 30). The survivors:

* ``older[15]`` stuck at 0, the age-order bit of walkers 3 and 0, as in
  1.2: it orders only allocation and responses, which no run makes visible.
* ``state[0]`` stuck at 0 in the ``IDLE`` decode of walker 0's
  ``tail_pending_next``. It makes ``SEARCH`` load ``tail_pending`` from the
  request ports as ``IDLE`` does. ``tail_pending`` is read only in ``MISS``,
  and every way from ``SEARCH`` into ``MISS`` passes ``COMPARE``, whose
  start of a miss sets ``tail_pending`` again, so by this reading of the RTL
  no input tells the mutant apart. The sign-off did not mark it equivalent,
  and no proof of that was run here.

The top's caught 30 of 30 and 19 of 20, as in 1.2; its survivor keeps walker 1
of engine 1 asking for its bank after a read is granted.

Bench time
==========

The engine's bench check gives the time of the twelve runs as
``rtl_simulation_s``: 46.3 s in the release run, above the target of 40 s,
while the top's took 35.7 s. The engine's runs overlapped the other run's
bench and mutants, so the check ran again alone on the release clone, and on a
clone of the sources of 1.2 (commit ``cb49cdc``), each with ``signoff run
signoff/engine.toml --only bench`` and nothing else on the machine:

.. list-table::
   :header-rows: 1

   * - Sources
     - Twelve runs
     - Longest runs
   * - ``139ad40`` (1.3)
     - 46 s
     - ``core_reset`` 12.0 s, ``overflow`` 11.3 s, ``apb_reset`` 7.8 s
   * - ``cb49cdc`` (1.2)
     - 44 s
     - ``overflow`` 11.6 s, ``core_reset`` 9.2 s, ``apb_reset`` 8.0 s

The release run of 1.2 gave 34.3 s on the machine of that run. On this
machine the sources of 1.2 miss the target as well, so the miss comes with
the machine rather than with the change; the target stays missed here.

Record
======

The release run compared with ``runs/signoff.csv`` of commit ``139ad40``,
which is the record of 1.2: it was renewed by runs of single checks with
``--record`` on the working build of 1.2, not by a whole run, and its top
bench and power figures are those of 1.1. Every figure met it within its
tolerance.
