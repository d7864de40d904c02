Sign-off after release 1.0
##########################

After the release, ``make signoff SIGNOFF_FLAGS=--release`` ran in the
working copy on commit ``4d54b54``, whose changes since the release are the
shorter lone-word stream of the bench, CI running its bench checks beside
the other steps, and documents. The layout was the release layout, so no
layout stage ran.

Engine
======

Every check but one passed, with the same figures as the release run
(setup +51.9 ps, hold +13.1 ps, mutants 30 of 30 and 20 of 20, record 19 of
19), and the ``lock`` check compared the locked limits (2 of 2). The
``faults`` check could not build its fault:

.. code-block:: text

   ERROR faults       0 of 1 items passed, 69 s
           error engine_port_off_edge: the fault's build failed, which is no catch ...:
           FileNotFoundError: [Errno 2] No such file or directory: 'build/engine/layout/5_detail.def'
           note: the project is over 3 GB, so its copies lack 124 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL engine (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The working build folder held 8 GB, with both levels' sign-off reports and
the hand-off views, so the sign-off copied only the large files that its run
reads. The fault's DEF is not one of them. In the release clone the folder
was still small when the engine's faults ran, so every file was copied. The
pin-side faults of both levels also ran ``make layout-check`` and ``make
layout-check-routed``, whose prerequisites would start the layout stages in
a copy without the stage databases.

Both faults now run ``make layout-check-files`` and ``make
layout-check-routed-files``, which run the same checks on the files as they
stand, and they name the DEF files that the checks read under ``needs``
(commit ``a5c4074``). ``signoff run --only faults`` then passed at both
levels in the same 8 GB folder:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 13 s      (engine)
   PASS  faults       8 of 8 items passed, 241 s     (tmu)

Top
===

``signoff run signoff/tmu.toml --release`` then ran on commit ``a5c4074``.
Every check passed but ``levels``, which reads the engine's report on disk,
still the failed one above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3122 s
   PASS  ir           3 of 3 items passed, 3202 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tmu_engine: build/signoff/engine/report.json says FAIL
   PASS  faults       8 of 8 items passed, 244 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tmu (not signed off): 31 passed; failed: levels; not applicable: frozen, antenna

Not run
=======

No whole run of the engine was made after the fix, so neither level has a
``SIGNOFF PASS`` on a commit after the release. The next ``make signoff``
reruns the engine and then the top. The release itself stands on the
fresh-clone run of ``dc06c4e``, whose engine faults check passed.
