Walker count
############

The engine's walkers assert a bound on the wait of a bank request,
4 (``WALKERS`` - 1) cycles (*Clearwater-TMU specification*, subsection Bank
arbitration). Up to release 1.2 the walker took that figure from the package's
walker count, five, so an engine elaborated with any other count asserted 16
cycles. From commit ``0f94ef9`` each walker takes the engine's ``WALKERS``, and
the engine stops elaboration at any count but four or five, the counts for
which the protocol model of the bank proves a bound.

Bench
=====

``tb/tmu_engine_tb.sv`` drives ``tmu_engine`` alone, with ``WALKERS`` as its
parameter, as the top drives it: it keeps the two list words of each bin it
uses, loads only idle walkers, takes every response, and loads a walker again
exactly 6 cycles after a hit or stored response and 4 after an overflow or
error response, the least that the top allows. The first request comes in the
first cycle after ``rst_n`` rises. Every response is checked against a
reference model of the lists in the bench (status, handle, descriptor, list
word), and the bench fails when any bank request waits more than
4 (``WALKERS`` - 1) cycles, beside the RTL assertion.

Run ``bank_contention``, written for any count W:

1. 1,024 posted receives, one at a time, round robin over the posted lists
   of 32 bins, so that every entry of list i lies in bank i mod 4 (checked).
2. 189 headers, one at a time, hit 27 receives of each of the lists 4, 8, ...
   28, so that every free entry lies in bank 0.
3. One header each is stored into 32 further bins, so that each of those
   unexpected lists holds one entry in bank 0.
4. In consecutive cycles, a header that walks the 32 entries of list 0
   without a match, and W - 1 headers that search an empty posted list and
   append to those unexpected lists (an old-tail read, a new-entry write and
   an old-tail rewrite, all in bank 0). Each walker that answers is loaded
   again at the least gap with a further such store, until the long walk has
   answered. Stores stop before the free entries run out.
5. After the drain, a posted receive that matches the last header of each of
   the 33 unexpected lists walks all of its links.

``make sim-walkers`` runs it at four and five walkers, each passing only
with ``BENCH PASS`` as the last line, and at eight, which passes only when
the simulator stops at elaboration with the engine's refusal before the bench
prints its first line. ``make ci`` runs it.

Results
=======

Working tree of the commit that adds the bench (RTL of ``0f94ef9``), 1 s in
all:

.. code-block:: text

   sim-walkers walkers_4: pass
   sim-walkers walkers_5: pass
   sim-walkers walkers_8: pass, refused

.. list-table::
   :header-rows: 1

   * - ``WALKERS``
     - Responses checked
     - Long walk answered after
     - Stores beside it
     - Longest wait
     - Bound
   * - 4
     - 1,334, no error
     - 181 cycles
     - 55
     - 6 cycles
     - 12
   * - 5
     - 1,412, no error
     - 409 cycles
     - 133
     - 10 cycles
     - 16
   * - 8
     - refused: ``tmu_engine: WALKERS is 8, and the engine takes 4 or 5``
     -
     -
     -
     -

The same bench on the RTL of release 1.2 (commit ``cb49cdc``):

* Four and five walkers pass with the same figures.
* Eight walkers elaborate, and ``bank_wait_bound`` fails 37 times; the
  simulator exits with 1. The first failure is a store's old-tail read in
  walker 2 after a wait of 17 cycles, and the long walk's read in walker 0
  fails 21 cycles after its load, also at 17. ``make sim-walkers`` fails the
  run at eight, as not refused.
* With the package's limit set to 28 in a scratch copy, eight walkers
  complete with every response correct (1,435) and a longest wait of 18
  cycles, 22 cycles after the long walk's load. Gaps of 5 or 4 cycles in
  place of 6 gave the same 18 cycles: bank 0's one port sets the figure.

The bench's own checks were seen to fail at five walkers, each in a scratch
copy: one expected handle of a hit changed (``handle a11d0000004b, expected
a11d0000004a``), one descriptor bit forced high for two cycles
(``descriptor 000000000020, expected 000000000000``), and the bench's bound
lowered by 8 (``walker 0 has waited 9 cycles for its bank, above 8``).

Both synthesized netlists of ``0f94ef9`` are byte-identical to those of
release 1.2, and the engine's equivalence check of its netlist against the
new RTL passes (6 s).

What the bench does not check
=============================

* Its reference model has no wildcards, error requests or overflows, and its
  hits are at the head of posted lists or the tail of unexpected lists.
* Lowest-free-first allocation is checked only while requests go one at a
  time; during step 4 only that the new entry was free.
* Response latency is not checked, and bank contents only through later
  walks: the long walk misses, so a broken link in list 0 would show only as
  a false match.
* At five walkers the stores use 133 of the 156 free entries, so the run
  ends near the point where an overflow would come.
