Sign-off of release 1.2
#######################

Release 1.2 was signed off at both levels in one release run from a fresh
clone of commit ``5f9066c``, placed beside the folder of the locked limits,
with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

The run synthesized and laid out both levels, ran the engine's sign-off and
then the top's with the release bars, and ran every own check from the same
commit. ``make signoff`` ended after 97 minutes (5,827 s) with exit 0, and
``make handoff`` and ``make handoff-check`` after 99 minutes in all, on this
machine (15 cores). The memory in use on the machine peaked at 36.5 GB, with
other work beside the run, and the load average reached 18.5.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  gatesim      24 of 24 items passed, 2515 s
   PASS  power        3 of 3 items passed, 2576 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  rtl          7 of 7 items passed, 357 s
           note: not a full proof: 121 of 24401 compare points rest on 20000 random cycles (u_head.g_ram[1].u_ram.u_ram/wd_in[38], u_head.g_ram[0].u_ram.u_ram/wd_in[38], u_head.corrected_backlog[0] and 118 more)
   PASS  power        4 of 4 items passed, 2457 s
           note: each tmu_engine counts with the 25.45 mW of its own run
   PASS  mutants      2 of 2 items passed, 2779 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 57 s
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
   handoff-check: 41 files match the manifest of commit 5f9066c, sign-off engine PASS, tmu PASS
   handoff-check: PASS

The engine's mutants caught 29 of 30 drawn over all modules and 20 of 20 in
control logic. The survivor is the age-order bit of walkers 3 and 0 stuck at
0, which since 1.2 orders only allocation and responses. The top's caught 30
of 30 and 19 of 20. Its survivor keeps walker 1 of engine 1 asking for its
bank after a read is granted, and no run shows a wrong result from it. Both pass the bars and stand as open points until a run catches
them.

Record
======

The record that the release run compared with (``runs/signoff.csv`` at
commit ``5f9066c``) was renewed on the working build of the same sources by
runs of single checks with ``--record``: size, placement, routing, slack,
endpoints and exceptions at both levels, and the bench and power of the engine
(before the last layout change, within 0.1% of the release run). The top's
bench and power figures are those of 1.1, which the release run met within the
record's tolerance. No whole run with ``--record`` preceded the release run.

Layouts before the release run
==============================

.. list-table::
   :header-rows: 1

   * - Layout
     - Engine setup, hold
     - Engine cell area
     - Top setup, hold
     - Top cell area
   * - Bank order, flow of 1.1
     - +97.1 ps, +7.4 ps
     - 3,129.3 um2
     - +85.3 ps, +8.5 ps
     - 5,563.5 um2
   * - Engine recovers slack past 30 ps after the tree
     - +58.6 ps, +8.2 ps
     - 3,056.9 um2
     - +71.7 ps, +8.0 ps
     - 5,651.0 um2
   * - Engine keeps its port paths in the recovery, top recovers too
     - +39.9 ps, +9.1 ps
     - 3,054.7 um2
     - +63.7 ps, +8.3 ps
     - 5,548.9 um2

The first layout of the bank order missed the engine's target of 1% above
1.1 in cell area (3,089 um2): the setup repair after the tree, which took
back 58 um2 in 1.1 by sizing for area, took nothing back this time. A
recovery step after the tree (``repair_timing -recover_power``, down to 30 ps
of setup slack) brought the engine to 3,056.9 um2, but it also slowed the
engine's outputs (up to +64 ps of clock-to-output at SS), and the top, whose
synthesis and repair follow the engine's views, grew to 5,651 um2 against its
target of 5,611. The recovery now keeps the 2,126 cells on the engine's port
paths as they are, and the top recovers its own slack past 30 ps. The
figures are those of the sign-off's slack and placement checks on each
layout.

The two metal-only ECO attempts before these layouts are recorded in
*Engine, bank order as a metal-only ECO*.
