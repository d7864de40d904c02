Bench checks after release 1.0
##############################

After the release, the lone-word phase of the ``overflow`` run streams 240
posts that write nothing in place of 600, and it fails unless the stream
still returns results for 128 cycles, twice the 64-cycle limit, after the
header on the lone word. Without that check a shorter stream could end
before the header and let a word that waits for the stream's end pass.
Applied by hand to a copy of the RTL from before the forced write (commit
``44737ac``), the run fails:

.. code-block:: text

   overflow: header 0 cycles after the lone word's store returned in 235 cycles, 0 cycles before the stream's end
   ERROR at 6473.2 ns: header 0 cycles after the lone word's store took 235 cycles, limit 64
   ERROR at 6473.2 ns: the stream ended 0 cycles after the header on the lone word, fewer than 128

On the design, the headers return in 21 to 35 cycles, 183 to 198 cycles
before the stream's end.

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` then ran on
both levels side by side (commit ``8c7f693``, layout of the release):

.. code-block:: text

   engine: PASS bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (30 of 30, 20 of 20), gatesim 24 of 24
   tmu:    PASS bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (30 of 30, 20 of 20), gatesim 24 of 24

Coverage and the bench figures are unchanged (631, 10, 3, 1,619 and 100).
The cut saved little: the ``overflow`` run ends at 92 us of simulated time
against 94 us before, because the stream takes about one cycle a post and
the run's time lies in filling and churning the engines. The twelve runs
took 36.5 s inside the top's check and 41.2 s inside the engine's, which ran
beside it and beside a CI trial, so the wall time follows the machine's load
more than the bench. The bench time stays an open point.
