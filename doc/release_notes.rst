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
     - ``4151ea2``
     - ``f1af76d``, from a fresh clone
     - Clock gating and repair recovery, for power and area
   * - 1.2
     - ``5f9066c``
     - ``5f9066c``, from a fresh clone
     - A bounded wait at the engine's bank ports, by a new engine layout
   * - 1.3
     - ``139ad40``
     - ``139ad40``, from a fresh clone
     - The bank-wait bound of the engine's own walker count, four or five
       walkers, the engine bench, and corrected documents; the layout of 1.2

Release 1.3
===========

Release 1.3 is commit ``139ad40``, from which its release sign-off ran. Its
netlists, layouts and views are those of 1.2, so the unit drops into the
place of 1.2 unchanged.

What changed
------------

* Each walker asserts the bank-wait bound of the engine's own ``WALKERS``,
  4 (``WALKERS`` - 1) cycles. In 1.2 it took the package's count, five, so an
  engine elaborated with another count asserted 16 cycles.
* The engine takes four or five walkers and stops elaboration at any other
  count, since the protocol model of the bank proves a bound only for those
  (specification, *Match engine*, *Bank arbitration*). The specification
  allowed 4 to 8 before.
* ``make sim-walkers`` runs the engine alone, driven as the top drives it,
  on a bank contention case at four and five walkers, and checks that eight
  are refused (run record *Walker count*). CI runs it.
* The interface, the specification and the constraints document give what a
  reader had to guess: an uncorrectable head-table word keeps failing its
  bin until a core reset; the handle and descriptor of overflow and error
  results; unlisted register bits; a stopped ``apb_pclk``; which SRAM takes
  the ``ECC_INJECT`` mask; ``STATUS.paused``; which accesses wait after an
  abandoned one; when a new trim shows; which accesses near the end of the
  clearing may be refused; the gaps between a walker's walks that the top
  guarantees; and how soon the engine takes a request after reset. The
  stale budget row for ``apb_prdata`` and ``apb_pslverr`` is gone.
* The protocol model of the bank and its document are part of the release
  commit.

Figures
-------

Every figure that rests on the layout equals that of 1.2 (*Sign-off of
release 1.3*): both netlists are byte-identical to those of 1.2's sources,
and so are the routed DEFs and the engine's abstract and views. The engine's
mutants caught 28 of 30 (1.2: 29 of 30), since the draw follows the RTL; its
new survivor changes a register that no later state reads before it is set
again. The engine's twelve bench runs took 46.3 s in the release run, beside
another run's bench (target 40 s).

Open in 1.3
-----------

* Every open point of 1.2 but the walker counts above and the late protocol
  model stands: the engine's cell power (1.1% above 1.1), the mutant
  survivors, the top's RTL check points on random cycles and the top's repair
  cells.
* The record that the release run compared with is that of 1.2, renewed by
  runs of single checks.

Rebuilding release 1.3
----------------------

In a clone checked out at commit ``139ad40``, with an empty ``build/``
folder, run::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

Release 1.2
===========

Release 1.2 is commit ``5f9066c``. It bounds the wait of a walker at a bank
of the engine. In 1.1 each bank granted writes first and then the oldest
walker, so three walks that read one bank held its port in a fixed turn and a
fourth walker waited until they left it, 165 cycles for a head hit in the
bench and past 16 cycles in ordinary overflow traffic. A match unit cannot
leave a request behind unrelated walks that long. The outlines, the top's pin
map, the engine's pins and the port budgets are those of 1.1, and both
abstracts are the same files, so the unit drops into the place of 1.1.

What changed
------------

* Each bank grants writes first and then the walker whose last grant, at any
  bank, is the oldest (specification, *Match engine*, *Bank arbitration*).
  One register for each pair of walkers holds the order, ten at five walkers.
  Allocation and responses keep the age order. A wait is at most 16 cycles
  at five walkers, which a protocol model of one bank proves (*Protocol
  models*, *Bank order*), and every walker asserts it in the RTL.
* The change was tried twice as a metal-only ECO on the routed engine of 1.1.
  Both attempts routed clean and missed setup at SS, by 144.9 and 230.0 ps,
  because the spare clusters stand 11 to 44 um from the crossbar with two
  flops each and size-1 drivers (*Engine, bank order as a metal-only ECO*).
  The engine was therefore laid out again, in the same outline, pin map,
  engine pins and port budgets. No spare cell is used, and every net is
  routed anew.
* After the clock tree, both levels give setup slack past 30 ps back to area
  and power. The engine keeps the cells on its port paths as they are, since
  the top pays for their delay. Without this the engine came out 2.3% larger
  than in 1.1, and the top missed its cell area once the engine recovered
  slack on its outputs.
* The bench gains the run ``bank_contention`` (*Bank port wait*). ``ecc`` and
  ``alarm`` share one run, so that the bench keeps its twelve runs, and each
  prints what it prints alone.
* The engine's timing views were written again from the new layout. Every
  arc that moved by more than 0.5 ps is listed in ``runs/view_changes_1_2.txt``.

Figures against 1.1
-------------------

The 1.1 figures come from the whole sign-off of 1.1 (*Sign-off of release
1.1*). The 1.2 figures come from the release sign-off of 1.2 from a fresh
clone of commit ``5f9066c`` (*Sign-off of release 1.2*), with ``make
report-gating``, ``make layout-clocks``, ``scripts/power_groups.py`` and
``scripts/repair_cells.py`` on the same build. Power is at the sign-off's
workload at TT, and every power and IR figure rests on the estimated SRAM and
sensor powers.

.. list-table:: Engine
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target of 1.2
   * - Spares used
     - none
     - none (new layout)
     -
   * - Nets routed again
     - -
     - every net (new layout)
     -
   * - Setup slack, SS
     - +82.1 ps
     - +39.9 ps
     - 0 or more
   * - Hold slack, FF
     - +9.0 ps
     - +9.1 ps
     - 0 or more
   * - Cell power (``power_mw`` less ``macro_power_mw``)
     - 4.76 mW
     - 4.81 mW (+1.1%)
     - 4.81 mW at most (1% above 1.1)
   * - Clock tree, clock gates included
     - 1.95 mW
     - 2.02 mW
     -
   * - Cell area (``cell_area_um2``)
     - 3,058.5 um2
     - 3,054.7 um2
     - 3,089 um2 at most (1% above 1.1)
   * - Hold and other repair cells
     - 682 and 1,533
     - 550 and 1,516
     - 2,520 at most
   * - Synthesized cells
     - 17,269
     - 17,440
     -
   * - Wire length
     - 219,294 um
     - 220,010 um
     -
   * - Static IR drop, VDD and VSS
     - 0.21%, 0.20%
     - 0.29%, 0.31%
     - 0.5% each
   * - Bench: head hit, further entry, workload, single bin
     - 10, 3, 631, 100
     - 10, 3, 631, 100
     - 11 at most, 3 at most, 500 or more
   * - Longest bank wait, bench run ``bank_contention``
     - 165 cycles (head hit beside three walks), 192 summed over a walk
     - within 16 cycles (assertion), 127 summed over a walk of 64 entries
     - 16 cycles at most

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target of 1.2
   * - Setup slack, SS
     - +44.4 ps
     - +63.7 ps
     - 0 or more
   * - Hold slack, FF
     - +6.6 ps
     - +8.3 ps
     - 0 or more
   * - Cell power of the top's own cells
     - 10.79 mW
     - 11.00 mW
     - 12.65 mW at most
   * - Unit power
     - 125.30 mW
     - 125.73 mW
     - 132.3 mW at most
   * - Cell area (``cell_area_um2``)
     - 5,557.7 um2
     - 5,548.9 um2
     - 5,611 um2 at most
   * - Hold and other repair cells
     - 790 and 6,461
     - 998 and 6,511
     - 5,350 at most (open since 1.1)
   * - Synthesized cells
     - 20,304
     - 19,821
     -
   * - Insertion and skew over both levels, SS
     - 432.0 ps, 51.4 ps
     - 453.7 ps, 35.5 ps
     - 595 ps, 100 ps
   * - Flat timing across both levels
     - setup +39.1 ps, hold +7.7 ps
     - setup +37.0 ps, hold +8.6 ps
     - 0 or more
   * - Static IR drop, VDD, VSS and VDDS
     - 1.04%, 0.94%, 0.29%
     - 0.71%, 0.94%, 0.29%
     - 2.0% each
   * - Bench figures
     - 10, 3, 631, 100
     - 10, 3, 631, 100
     - as for the engine


Slack given up
--------------

* Engine setup, +82.1 to +39.9 ps at SS, on the request input
  ``req_walker[0]`` into ``g_walker[1].u_walker.read_request[3]``. The
  recovery after the tree gives the slack past 30 ps to area and power. It
  keeps the cells on the engine's port paths, but not the logic between the
  input register and the walkers.
* Flat timing, setup +39.1 to +37.0 ps at SS, at the APB read data output
  ``apb_prdata[21]``.
* Insertion over both levels, 432.0 to 453.7 ps at SS. The top's registers
  now see the clock 41.3 ps later on average (411.3 ps), so the port budgets
  count from a later arrival (*Integration notes*, *Clocks*).

Open in 1.2
-----------

* The engine's cell power is 4.81 mW, 1.1% above 1.1 against the limit of
  1%, missed by 0.007 mW. Its clock tree holds 123 buffers in place of 89 and
  takes 0.07 mW more, while the recovery saved in the logic.
* The bank wait is proven for four and five walkers only, and an engine with
  eight walkers would exceed the asserted 4 (``WALKERS`` - 1) cycles
  (specification, *Bank arbitration*).
* The protocol model of the bank landed after the release commit, in commit
  ``980c917``.
* A bank order that never changes is caught only by the RTL assertion, and
  the age-order bit of walkers 3 and 0 survives the engine's mutants (29 of
  30 caught). The run that answers them is not written yet.
* The top's RTL check leaves 121 of 24,401 compare points to random cycles,
  all behind the head tables' SEC-DED trees (README, *Status*).
* The top's repair cells, open since 1.1, and every open point and known
  limit of 1.1 but the bank wait, stand.

Release sign-off of 1.2
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``5f9066c`` with an empty build folder, beside the folder of the locked
limits, and compared every figure with the record. The engine gave SIGNOFF
PASS and the top SIGNOFF PASS, with ``lock`` and ``record`` PASS at both
levels (19 of 19 and 20 of 20 figures), and every own check passed, all from
the same commit. The run took 97 minutes. ``make handoff`` and ``make
handoff-check`` on its build passed (*Sign-off of release 1.2*). The record
was renewed by runs of single checks with ``--record`` on the working build of
the same sources, not by a whole run.

Rebuilding release 1.2
----------------------

In a clone checked out at commit ``5f9066c``, with an empty ``build/``
folder, run::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

Release 1.1
===========

Release 1.1 is commit ``4151ea2``. It gates the clocks of both levels and
takes out repair cells that release 1.0 did not need, for power and area. The outlines, the top's pin
map, the engine's pins and the port budgets are those of 1.0, so the unit
drops into the place of 1.0. The testbench is that of 1.0, unchanged.

What changed
------------

* Synthesis puts an ``ICGx1`` clock gate on every group of 8 or more
  register bits that share an enable, and drops their feedback
  multiplexers. The top's APB-domain registers and the two core registers
  whose enable reads the held APB access keep their multiplexers. The test
  enable of every gate is driven by ``scan_en``.
* Two RTL changes give the engine's largest ungated groups an enable: the
  free map loads a group of 32 entries only when the candidate or a
  released entry lies in it, and each bank's capture register loads only in
  the cycle after a read (design review row 25).
* The gates are sinks of the clock trees, and the scan chains take the flops
  behind one gate in a row (rows 29 and 30).
* Hold repair aims 8 ps past the uncertainty, not 15 ps, and setup repair
  keeps no margin (row 32, *Power and repair of release 1.0*). The top's
  placement inserts no buffers, the engine places at a density of 0.50, and
  the top's clock tree uses buffers up to ``BUFx12``.
* The engine keeps its outline of 1.0, and the floorplan check compares its
  utilization with the derivation's estimate.
* New own check: ``make check-xprop-gates``, the four-state run on the
  routed netlists with the gate latches unknown at start, with a planted
  fault. ``make report-gating`` reports the registers behind a gate.

Figures against 1.0
-------------------

The 1.0 figures come from its release sign-off (*Release sign-off* in
``runs/``). The 1.1 figures come from the whole sign-off of 1.1 from a fresh
clone of commit ``d8bd9e6`` (*Sign-off of release 1.1* in ``runs/``), with
``make report-gating``, ``make layout-clocks`` and
``scripts/repair_cells.py`` on the same build. Power is at the sign-off's
workload at TT, and every power and IR figure rests on the estimated SRAM and
sensor powers.

.. list-table:: Engine
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Target of 1.1
   * - Cell power (``power_mw`` less ``macro_power_mw``)
     - 8.05 mW
     - 4.76 mW
     - 6.04 mW at most
   * - Clock tree, clock gates included
     - 1.96 mW
     - 1.95 mW (gates 0.72 mW)
     -
   * - Registers
     - 5.03 mW
     - 2.12 mW
     -
   * - Combinational cells, repair and port buffers included
     - 1.06 mW
     - 0.69 mW
     -
   * - Registers behind a clock gate
     - 0 of 3,914
     - 3,547 of 3,918 (90.5%)
     -
   * - Hold cells
     - 1,616
     - 682
     - 2,520 at most, with the other repair cells
   * - Other repair cells (setup, slew, wire length)
     - 1,747
     - 1,533
     -
   * - Synthesized cells
     - 20,726
     - 17,269
     -
   * - Cell area (``cell_area_um2``)
     - 3,387.9 um2
     - 3,058.5 um2
     - 3,218 um2 at most
   * - Utilization of the routed engine
     - 54.5%
     - 52.5%
     - reported
   * - Wire length
     - 220,256 um
     - 219,294 um
     -
   * - Setup slack, SS
     - +51.9 ps
     - +82.1 ps
     - 0 or more
   * - Hold slack, FF
     - +13.1 ps
     - +9.0 ps
     - 0 or more
   * - Clock arrival and skew at the engine's registers, SS
     - 173.9 ps, 10.7 ps
     - 188.1 ps, 14.2 ps
     -
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.48%
     - 0.21%, 0.20%
     - 0.5% each

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Target of 1.1
   * - Cell power of the top's own cells
     - 16.87 mW
     - 10.79 mW
     - 12.65 mW at most
   * - Unit power (``power_mw``, engines at their own runs' figures)
     - 144.54 mW
     - 125.30 mW
     - 132.3 mW at most
   * - Clock tree, clock gates included
     - 4.56 mW
     - 5.67 mW (gates 1.24 mW)
     -
   * - Registers
     - 9.00 mW
     - 2.17 mW
     -
   * - Combinational cells, repair and port buffers included
     - 3.30 mW
     - 2.95 mW
     -
   * - Registers behind a clock gate
     - 0 of 7,786
     - 7,128 of 7,786 (91.5%)
     -
   * - Hold cells
     - 2,634
     - 790
     - 5,350 at most, with the other repair cells
   * - Other repair cells (setup, slew, wire length)
     - 8,081
     - 6,461
     -
   * - Synthesized cells
     - 29,221
     - 20,304
     -
   * - Cell area (``cell_area_um2``)
     - 5,906.5 um2
     - 5,557.7 um2
     - 5,611 um2 at most
   * - Utilization of the routed top
     - 64.0%
     - 63.8%
     - reported
   * - Wire length
     - 443,852 um
     - 434,922 um
     -
   * - Setup slack, SS
     - +80.0 ps
     - +44.4 ps
     - 0 or more
   * - Hold slack, FF
     - +13.1 ps
     - +6.6 ps
     - 0 or more
   * - Insertion and skew over both levels, SS
     - 392.4 ps, 35.5 ps
     - 432.0 ps, 51.4 ps
     - 595 ps, 100 ps
   * - Static IR drop, VDD, VSS and VDDS
     - 0.81%, 0.99%, 0.29%
     - 1.04%, 0.94%, 0.29%
     - 2.0% each

The unit holds 105,447 cells after routing without taps and fill (135,903 in
1.0), 16,111 of them repair cells (24,167 in 1.0). The engine outline of 1.0 stays;
at 54% the floorplan derivation would now give 79.056 x 205.2 um (16,222 um2).

Slack given up
--------------

* Engine hold, +13.1 to +9.0 ps at FF, on the scan link from
  ``rsp_descriptor[14]`` to ``rsp_descriptor[15]``, because hold repair now
  aims 8 ps past the uncertainty, not 15 ps.
* Top setup, +80.0 to +44.4 ps at SS, on the carry of ``u_regs.overflow_count``
  (bit 0 to bit 31). The worst setup path of 1.0 was the APB read path, now
  +73.4 ps. The clock tree with buffers up to ``BUFx12`` took 13.7 ps of
  the top's setup slack in the layout flow's own timing.
* Top hold, +13.1 to +6.6 ps at FF, on the header input ``hdr_data[58]`` into
  ``u_front.hdr_head[58]``, for the same reason as the engine's.
* Clock slew at the top's registers, 25.2 to 52.1 ps at TT against the limit
  of 60 ps, at ``u_order.entry_key[508]``: a gate drives its flops without a
  buffer.

Open in 1.1
-----------

* The top holds 7,251 repair cells against the target of 5,350. The engine
  request and response buses (1,674 and 1,757 cells) and the ``scan_en`` tree
  (620) take most of them. Three attempts missed: placement without early
  buffering (from 10,715 to 7,320 with the lower hold margin), the long nets
  on M6 and M7 (global route overflow), and repair without the two smallest
  buffers (the same count). The outline, the pin map and the engine's pins,
  which this release keeps, fix the length of these nets. A copy of the
  dispatch register for each pair of engines was not built.
* Every open point and known limit of 1.0 stands.

Release sign-off of 1.1
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``f1af76d`` with an empty build folder, beside the folder of the locked
limits, and compared every figure with the record of the whole run. The
engine gave SIGNOFF PASS and the top SIGNOFF PASS, with ``lock`` and
``record`` PASS at both levels, and every own check passed. The run took
103 minutes. ``make handoff`` and ``make handoff-check`` on its build, with
the read-back scripts of commit ``3bedc5d``, passed (*Sign-off of release
1.1* in ``runs/``). The commits after ``f1af76d`` change the read-back and
flat-timing scripts and the documents, none of the design, the testbench,
the flow or the sign-off configuration.

Rebuilding release 1.1
----------------------

In a clone checked out at commit ``4151ea2``, with an empty ``build/``
folder, run::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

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
----------------------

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
----------------------

In a clone checked out at commit ``611774c``, with an empty ``build/``
folder, run::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-check

The first command synthesizes and lays out both levels, runs the release
sign-off of the engine and then of the top, and runs the project's own
checks. Each sign-off run compares its figures with ``runs/signoff.csv``.

Targets and results
-------------------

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
------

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
----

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
------------

* Requests to one bin are served in arrival order, so traffic on a single
  context resolves about one request every ten cycles.
* In releases 1.0 and 1.1 a fourth walker on a bank that three walks read
  waits until they leave the bank, for several hundred cycles (165 cycles
  for a head hit beside three walks of 63 entries in the bench run
  ``bank_contention``). Release 1.2 bounds the wait to 16 cycles.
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
