Release notes
#############

Each release is built from its own commit. A clone carries no tags, so build
a release by its commit, as the table gives it, with ``git checkout`` in a
clone of the repository.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to build
     - Release sign-off
     - Contents
   * - 1.0
     - ``611774c``
     - ``dc06c4e``, from a fresh clone
     - The unit signed off at both levels
   * - 1.1
     - see *Release 1.1*
     - see *Release 1.1*
     - Clock gating and repair recovery, for power and area

Release 1.0
===========

Release 1.0 is the Clearwater-TMU signed off at both levels: the top level
``tmu`` with four copies of the hardened partition ``engine``, the two
head-table SRAMs and the ``pvt_sensor`` black box, at 937.5 MHz in ASAP7. The
release is commit ``611774c`` (tagged ``v1.0`` in the repository where it was
made). Its design, testbench, constraints, flow and
sign-off configuration are those of commit ``dc06c4e``, which the release
sign-off built from a fresh clone. The commits after ``dc06c4e`` up to
``611774c`` add only the integration notes, these notes, the pin-map script that
prints the integration notes' table, the run record, the README and a
cut-down of the protocol models' runs, none of which changes the design,
the testbench, the flow or the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Commit
     - What it is
   * - ``4b2b903``
     - RTL freeze, with the top level complete. Each later RTL change
       comes from a design review row or a failing test.
   * - ``0017f89``
     - Last RTL change of 1.0 (the APB bridge clears ``PRDATA`` with
       ``PSLVERR``). The layout that ``make layout`` builds from here up to
       release 1.0 is the released layout.
   * - ``dc06c4e``
     - The release sign-off's commit
   * - ``611774c``
     - The release, with these notes

What the release holds
======================

* The RTL of both levels, one module per file, with the SRAMs, clock gates
  and synchronizers behind wrappers, and the sensor's LEF, Liberty at three
  corners, stub and model.
* The self-checking testbench with its twelve runs, the Python reference
  model and the two protocol models.
* Constraints of the functional and scan shift modes for both levels.
* The flow from synthesis to GDS for both levels (scan insertion,
  floorplan, power grid, placement, spare cells, clock tree, hold repair,
  routing, decap and fill), a metal-only ECO stage for the engine, and the
  sign-off configuration of each level.
* ``make handoff``, which collects the hand-off views of both levels from the
  signed-off layouts, and ``make handoff-check``, which reads them back. The
  *Integration notes* describe them.

Netlists, GDS, SPEF and the other views are not committed. ``make signoff``
and ``make handoff`` build them from the committed files.

Rebuilding the release
======================

In a clone checked out at commit ``611774c``, with an empty ``build/``
folder, run::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

The first command synthesizes and lays out both levels, runs the release
sign-off of the engine and then of the top, and runs the project's own
checks. Each sign-off run compares its figures with ``runs/signoff.csv``.

Targets and results
===================

Every figure comes from the release run (*Release sign-off* in ``runs/``):
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``dc06c4e``, then ``make handoff`` and ``make handoff-check``. The SRAM
timing views are typical only, so the timing, power and IR figures that rest
on them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Core clock, setup at SS with 5% OCV, extracted
     - 1.0667 ns, slack 0 or more
     - engine +51.9 ps, top +80.0 ps
     - sign-off of each level
   * - Hold at SS and FF
     - 0 or more
     - engine +13.1 ps, top +13.1 ps
     - sign-off of each level
   * - Flat timing across both levels, func and shift
     - 0 or more
     - setup +52.2 ps, hold +13.5 ps
     - ``make check-flat-timing``
   * - Insertion delay to every flop and SRAM
     - 595 ps
     - 392.4 ps
     - ``make layout-clocks`` at SS
   * - Skew over both levels
     - 100 ps
     - 35.5 ps
     - ``make layout-clocks`` at SS
   * - Head hit, uncontended
     - 11 cycles
     - 10 cycles
     - bench ``latency``
   * - Each further entry
     - 3 cycles
     - 3 cycles
     - bench ``latency``
   * - Sustained rate, hits within two entries
     - 500 requests per 1,000 cycles
     - 631
     - bench ``workload``
   * - Single context (one bin)
     - stated only
     - 100 requests per 1,000 cycles
     - bench ``single_bin``
   * - Request behind a lone waiting list word, during overflows and errors
     - 64 cycles
     - 20 to 35 cycles
     - bench ``overflow``
   * - SLVT share of all cells
     - 25%
     - 3.2%
     - ``make check-slvt``
   * - Static IR drop, engine VDD and VSS
     - 0.5%
     - 0.39%, 0.48% (estimate)
     - engine sign-off
   * - Static IR drop, top VDD, VSS, VDDS
     - 2.0% each
     - 0.81%, 0.99%, 0.29% (estimate)
     - top sign-off
   * - Sensor halo, no cell and no foreign wire
     - clean
     - clean
     - ``make check-halo``
   * - Sensor port timing (80 ps setup, 30 ps hold, 150 ps out)
     - met
     - met within the top's slack
     - top sign-off
   * - Engine utilization after global placement
     - 54%
     - 53.7% placed, 54.5% routed
     - floorplan check, final stage
   * - Engine outline
     - 16,700 um2
     - 16,665.5 um2
     - engine sign-off
   * - Top outline
     - 125,000 um2
     - 124,820.7 um2
     - top sign-off
   * - Engine size
     - 20,730 cells planned (specification, *Size*)
     - 20,726 cells synthesized, five walkers
     - engine sign-off
   * - Top size
     - 29,228 cells planned (specification, *Size*)
     - 29,221 cells synthesized
     - top sign-off
   * - Unit after routing, without taps and fill
     - 102,000 cells estimated
     - 135,903 cells, 9,098 of them hold cells and 15,069 other repair cells
     - count of the final netlists (specification, *Size*)
   * - Spare cells
     - about 1% of each level
     - 220 in the engine, 330 at the top
     - floorplan check
   * - DRC (no class beyond a stock block's) and LVS
     - clean
     - clean at both levels on the deck's sampled windows, decap included
     - sign-off of each level
   * - Scan chains flush in shift mode
     - every chain
     - 4 chains of 7,785, 7,785, 7,784 and 82
     - ``make check-scan-flush``
   * - Twelve bench runs
     - under 40 s together
     - 37.5 s (engine) and 40.8 s (top)
     - bench check of each level

Closed
======

* Both levels pass the release sign-off (``SIGNOFF PASS`` with
  ``--release``), with nothing pending, and every own check passes on the
  same build.
* The fresh clone rebuilt the layout of the fifth sign-off exactly (the same
  DEF, netlists and timing views), and every figure of ``runs/signoff.csv``
  was met within the record's tolerance.
* The hand-off views of both levels were collected from this run and read
  back by ``make handoff-check``, which passed.
* The design review's findings are closed, each with the run that covers it
  (*Design review*).
* The protocol models run in about 10 minutes, each run under five. The
  pipeline model's five-request run leaves out head-table errors, which its
  four-request and three-request runs keep (*Protocol models*).

Open
====

* The locked limits were not compared inside the release run, because the
  fresh clone stood outside the folder that holds them (the ``lock`` check
  gave N/A). The same commit passed ``signoff run --only lock`` at both
  levels in a clone beside that folder.
* The twelve bench runs are to take under 40 s together. They took 37.5 s
  inside the engine's release run and 40.8 s inside the top's.
* The protocol models' ``tmu_lists_tags`` run takes 275 s, close to the five
  minutes that a model should keep to.
* CI took about 32 minutes at the last landing, above its 20-minute aim.
* The engine's setup slack fell from +90.1 ps to +51.9 ps when the spare
  cells were added, and the paths were not compared.
* The top's Liberty view leaves out path exceptions that use ``-through`` or
  ``-to`` (*Integration notes*, *What the views leave out*).

Known limits
============

* Requests to one bin are served in arrival order, so traffic on a single
  context resolves about one request every ten cycles.
* A fourth walker on a bank that three walks use waits until one of them
  ends, up to about 3,000 cycles for 1,024 entries.
* The write-back bound for any list word (660 cycles) rests on reasoning.
  The bound for a staged word (33 cycles) is measured.
* Two setup phases in a row to different core registers are not specified
  and return the first register's value with OKAY.
* The reset sweeps reach 35 to 39 offsets past an access depending on the
  clock phase, and the access in the exact first cycle after a core reset
  is not tested.
* Paired head-table write cycles are not visible at the ports, so the
  workload does not measure them.
* The engine's ``VSS`` drop (0.48%) is close to its share of 0.5%.
