Protocol models
###############

Two Murphi models check the match protocol of the unit at the smallest size at
which requests collide. The lists model follows the messages between the top
and one engine and checks the lists and the matching order. The pipeline model
follows the top and two engines cycle by cycle, with every table of the
pipeline, and checks ordering, credits, storage and progress. Both follow the
*Clearwater-TMU specification*, in which a result slot is released as its
result leaves the result queue and each walker owns two write-back words that
are reserved at the head-table read.

Running the models
==================

You run both models with ``make model``, which calls
``model/murphi/run.sh`` with the build folder (``build/model`` by default).
The script needs the Debian package ``rumur``. It generates each verifier with
four threads, compiles it with ``cc -O2 -mcx16`` and runs it, and it fails
when rumur is missing, when a check fails or when a cover is never reached.
Each run writes its log to the build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Keys in the searched bin
     - States
     - Time at 4 threads
   * - ``tmu_lists_contexts``
     - 2 contexts, 2 sources, 1 tag, any-source
     - 9,611,613
     - 69 s
   * - ``tmu_lists_tags``
     - 1 context, 2 sources, 2 tags, any-source and any-tag
     - 38,021,494
     - 275 s
   * - ``tmu_pipeline``
     - none, the walk outcome is free, four requests
     - 1,708,721
     - 35 s
   * - ``tmu_pipeline_five``
     - none, five requests without head-table errors
     - 2,240,354
     - 53 s
   * - ``tmu_pipeline_age``
     - none, three requests and reads of the outside engines
     - 222,526
     - 6 s

The times are those of these runs on this machine and leave out the
compilation. The whole script takes about 10 minutes, and each run stays under
the specification's 5 minutes for one model. Idle fields are undefined in both
models, so a state never differs by a value that is not in use, and reading
such a value is an error. The age of a write-back word is undefined while its
slot is empty.

Lists model
===========

``model/murphi/tmu_lists.m`` holds one engine with three entries, a free map
and two walkers, two bins and a window of two requests. Requests are taken in
any order and at any time while the window has room. Bin 0 gets headers and
posted receives over the keys of the run, and a field whose wildcard flag is
set is left undefined. Bin 1 has a single key, so its requests always match, and it
serves to run a second walker on the same entries.

The messages are the request to a walker with both list words, the walker's
response with its new list word, and the head-table write. A message that its
receiver does not expect is an error: a request for a busy walker, a response
for a walker without a request, a second message in a full channel, or a
write for a bin that is not in flight. The walk of one request is one step,
because only its walker touches a bin in flight. A miss takes any free entry,
which includes the lowest-first rule of the engine.

The model keeps a reference list of every list in posting order and checks
these properties:

* Every entry is free or in exactly one list.
* A bin that is not in flight holds exactly its reference lists: the walk from
  its head-table words through the next pointers visits the reference entries
  in order, the tail and count agree, and every entry holds its request's key.
* A hit takes the first match in posting order of the reference, a store
  happens only when the reference has no match, and an overflow only when all
  three entries are in lists.
* Requests of one bin resolve, and their results return, in arrival order.
* No reachable state is left without an enabled rule.

Covers confirm that the runs reach a hit behind a non-matching entry, hits in
the middle and at the tail of a list, a header that hits a wildcard receive, a
wildcard receive that hits a header, an overflow, and a read of a younger
request of another bin ahead of an older one whose bin is in flight.

The model leaves out the result queue and the merge, the cycle timing, the
head-table ECC, the bin hash, and keys with two contexts and both wildcard
fields in one run. The full key set of two contexts, two sources and two tags
does not finish within 5 minutes.

Pipeline model
==============

``model/murphi/tmu_pipeline.m`` computes one clock cycle per rule from the
registered state, with the pipeline edges of the specification. It holds:

* Both ports with an input register and a two-entry skid buffer, and the
  arrival order of the buffered requests. The header port carries bins 0
  and 2 and the post port bins 0 and 1.
* Engine 0 with bins 0 and 1, a window of two, two walkers, two result slots,
  three entries in two banks (entry ``e`` in bank ``e mod 2``), the free map
  with its look-ahead candidate, the next pointers and both head-table words
  of each bin.
* Engine 1 with bin 2, a window of one, one walker and one result slot. Its
  walker answers four cycles after it is loaded with a free outcome (hit,
  stored or overflow), so it has no entries.
* The in-flight set, the walker and result-slot credits, the two write-back
  words of every walker, the head-table port, the result queues and the result
  register.
* The write-age counter of the head-table port and its ``force_write``
  register. A word that waits in write-back storage counts as staged, because
  the model writes words straight from the storage.

The sources send ``REQUESTS`` requests after reset (five in the model file),
at any edges. ``res_ready`` is a free input in every cycle. The hit position
or miss of a walk is chosen when the walk starts, and while ``HEAD_ERRORS`` is
true one request of the burst may see a corrected search word, a corrected
other word or an uncorrectable word. The write threshold of the head-table
port is 2 in the model, because three walkers can never hold four words in one
SRAM, and the write-age limit is 2 read cycles (32 in the unit).

With five requests and head-table errors the model has 13,945,096 states and
takes 356 s at 4 threads, which is too long for one run. The script therefore
checks it in two parts. ``tmu_pipeline`` sends four requests, which reaches
every cover of the engines, the head-table port and the result merge.
``tmu_pipeline_five`` sends five requests without head-table errors, because
the refused pass needs five. A pass is refused when the header port holds a
bin-2 request ahead of a bin-0 request, the window of engine 1 is full, and a
younger bin-0 request waits in the post port. The window of engine 1 stays
full that long only while a fifth request holds back the read of its request,
either an earlier bin-2 request in flight or an engine-0 request that takes
the read. Compared with the full run, the two parts leave out the sequences of
five requests in which one request sees a head-table error. Errors are checked
with up to four requests in ``tmu_pipeline`` and with three in the age run
below.

In these runs a word is never held across more than two reads, so the
write-age rule never fires. The waiting word keeps its walker and its bin, and
each of the two walkers that are left can read again only five cycles after
its last read. A third run, ``tmu_pipeline_age``, therefore sends three
requests and lets the two engines that the model leaves out read the head
tables. Such a read can take any cycle in which the port would write only
because no modelled engine has an eligible read. Its request writes nothing
(an overflow or an uncorrectable word), so it changes no modelled state.

The model checks these properties:

* No result is lost or duplicated: every accepted request is held in exactly
  one place, counted by its rank among the requests of its bin.
* Results of one bin leave the result register in arrival order.
* No result queue overflows and no walker's write-back storage overflows.
* No bin is read while a word of it waits to be written.
* No entry is allocated twice, a walk only reaches entries of its own bin,
  and a bin at rest holds exactly the entries that it owns.
* An overflow is returned only when every entry is in use or was freed at the
  last edge.
* An engine sends at most one response a cycle, and every response belongs to
  a request.
* With no new request and ``res_ready`` at 1, every cycle moves some request
  or word. Every change of state moves a request or a word forward, so every
  accepted request returns and every word is written. The ages and the write-age
  counter are left out of this comparison.
* No word waits in write-back storage for more than 8 cycles after it is
  stored, which is 3 × (``WRITE_AGE_LIMIT`` + 1) − 1.

The bound on the wait follows from the port rules. With the threshold at 2, a
cycle can read only while one word waits alone, and the write-age rule allows
at most ``WRITE_AGE_LIMIT`` such reads in a row. Every write cycle writes a word
into the waiting word's SRAM, either that word or one of another walker that
goes first. Each of the two other walkers can go first at most once, because
its next word is stored at least seven cycles after its last one is written.
The word is therefore written within 3 × (``WRITE_AGE_LIMIT`` + 1) = 9 cycles.
The age run reaches an age of 8, and the full five-request model holds no word
for more than 4 cycles, so neither part of it does.

The same reasoning bounds the wait in the unit, where a word is written at
most ``SLOTS`` × (``WRITE_AGE_LIMIT`` + 1) cycles after its response makes it
eligible (``SLOTS`` counts the walkers of all engines). The stage of its SRAM
holds a word in every cycle of the wait, and every write cycle writes that
word. At most ``WRITE_AGE_LIMIT`` reads come between two write cycles, and the
round-robin fill stages at most ``SLOTS`` − 1 words of other walkers ahead of
it. The threshold of four only adds write cycles. With four engines of five
walkers and the limit of 32, the bound is 20 × 33 = 660 cycles, or 1,056
cycles with eight walkers.

Without the rule the age run fails after 19 cycles. A post on bin 0 is stored
and its posted-list word waits, a second post on bin 0 waits in the window
because its bin is in flight, and the outside engines read in every cycle.
The word reaches an age of 9 while the second post still waits.

Seventeen covers confirm that the runs reach a younger request passing a
blocked head, a pass refused for a bin of the older port, a header and a post
accepted at one edge, a walker losing its bank, an allocation waiting a cycle,
a response waiting a cycle, an overflow, a hit behind the head, a store behind
an old tail, a corrected word written back, an uncorrectable word answered, a
paired write, a threshold write ahead of a read, a read ahead of a waiting
word, a full result queue while ``res_ready`` is low, a write forced by its
age ahead of a read, and a read of an outside engine ahead of a waiting word.
Every cover is reached by at least one run. The outside reads are in the age
run only, so the last two covers are left out of the other runs.
``tmu_pipeline`` also leaves out the refused pass, and ``tmu_pipeline_five``
the corrected and the uncorrectable word. The age run leaves out the refused
pass, the lost bank and the overflow, which need more requests.

The model leaves out the pause and the alarm, the reset and the clearing, the
registers and the ECC injection (it sets the error outcome directly), the
keys and the bin hash, and the full sizes (four engines, five walkers, six
result slots, windows of four, 1,024 entries in four banks). It has no write
stages and no round-robin fill of them. A waiting word is written at the next
write cycle, and the word of the lowest walker goes first, which at the
model's size also lets each other walker go first at most once. An outside
engine never reads in a cycle in which a modelled engine could, although the
unit's round robin between engines allows it. A walker released while its
words still wait needs many more walkers than the model has and is not
covered.

Results
=======

Both models pass on the specification. Writing them fixed the following
points of the design, which hold in both models:

* The top releases a walker, with its two write-back words, when the last of
  its words is written, or when its result enters the merge if it writes
  nothing. The engine's walker is idle from its response, but the top sends it
  no new request before then.
* A corrected word waits in the walker's storage until the response. The
  response's word replaces the corrected word of the list that it rewrites, so
  a request writes at most one word to each list, and its two words are always
  in different SRAMs and can be written in one cycle.
* A miss allocates an entry, writes it, reads the old tail in one walker step,
  writes the old tail, and then responds. A hit frees its entry with the
  response. The response follows the grant of the last bank write.
* Two walkers that allocate in the same cycle are served oldest first, and a
  walker's age is the order in which walkers were loaded. The response
  register takes an error answer first and then the oldest walker, and a
  walker that loses waits one cycle.
* When windows of several engines have an eligible request, the head-table
  read goes to the engines in round-robin order.
* The front end judges window room on the registered count, so a request read
  from a window makes room from the next cycle. The pass check compares the
  younger head's bin with every request buffered in the older port.
* A bin leaves the in-flight set at the edge that writes its last word, and a
  read of the bin can follow in the next cycle.
* Overflow is decided on the look-ahead candidate, which does not see an entry
  freed at the last edge. An overflow can therefore be returned one cycle
  after the last entry in use was freed. The ports cannot see this, because
  the freeing request's result leaves the unit later and the two requests are
  for different bins.
* The hold of a younger request behind an older one of the same bin in its
  window follows from oldest-first selection, because both requests see the
  same bin, walker and slot checks. Both models give the same state count with
  and without the hold.
* A tail's next pointer, the contents of a free entry, and the head and tail
  of an empty list are never read. A hit at the tail of a longer list
  therefore needs no bank write, since the new tail's next pointer is
  rewritten by the next append before it can be read.
* The matching order does not depend on which free entry a miss takes.

To see the checks fail, each change below was made in a copy of a model run.
Every copy failed with the check shown. The four-request run passes without
the bin check of the pass, because the refused pass needs five requests.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Failed check
     - States to the failure
   * - Result slot released when the result enters the queue
     - Pipeline, four requests
     - Result queue overflow
     - 10,541
   * - Post first when both ports hand over at one edge
     - Pipeline, four requests
     - Result out of arrival order
     - 10,463
   * - Free-map search without the entry taken in the cycle
     - Pipeline, four requests
     - Entry allocated twice
     - 759
   * - One write-back word per walker
     - Pipeline, four requests
     - Write-back storage overflow
     - 6,171
   * - Request that writes nothing keeps its bin in flight
     - Pipeline, four requests
     - No progress with ``res_ready`` at 1
     - 3,718
   * - Pass without the bin check of the older port
     - Pipeline, five requests
     - Result out of arrival order
     - 993,564
   * - Bin released at the response
     - Pipeline, four requests
     - Entry in no list or in two lists
     - 952
   * - Bin released at the response
     - Lists
     - Bin at rest differs from its reference lists
     - 351
   * - Last match taken instead of the first
     - Lists
     - Hit is not the first match in posting order
     - 90,695
   * - Hit in the middle of a list without rewriting the previous entry
     - Lists
     - Bin at rest differs from its reference lists
     - 1,438,120
   * - No write forced by the write age
     - Pipeline, age run
     - Word waits too long
     - 21,166

Test cases from the counterexamples
===================================

Each counterexample above, except the write-age one, is a test of the
testbench. The write-age counterexample needs the reads of engines outside the
model and has no test. The stimuli are given for the full unit. Contexts
0x0000, 0x0004, 0x0008, 0x000C, 0x0010, 0x0014, 0x0018 and 0x001C fall in
eight different bins of engine 0, context 0x0252 falls in the bin of 0x0010,
and context 0x0001 falls in bin 41 of engine 1.
Every request has the wildcard flags at 0 unless stated, ``res_ready`` is 1
unless stated, and each test starts after reset and clearing.

#. Header first at one edge. Present a header (context 0x0000, source 1,
   tag 7, handle 0x11) and a posted receive (context 0x0000, source 1, tag 7,
   descriptor 0x21) so that both handshakes complete at the same edge. You
   must see the header's result first (stored, handle 0x11, descriptor 0) and
   then the post's (hit, handle 0x11, descriptor 0x21).

#. Pass refused for a bin of the older port. Send headers on context 0x0001,
   source 1, tags 1 to 6, at six consecutive edges. They are stored one after
   the other on bin 41, so the second to fifth fill the window of engine 1 and
   the sixth waits at the head of the header port. At the next edge present a
   header X (context 0x0000, source 1, tag 7, handle 0x31) and a posted receive
   P (context 0x0000, source 1, tag 7, descriptor 0x41), both handshaking at
   that edge. X must be stored and P must hit it with handle 0x31, with X's
   result first. The six results of bin 41 must be stored, in order.

#. Result slot held until the result leaves. Hold ``res_ready`` at 0 and send
   headers on the eight engine-0 contexts above (source 1, tag 1, handles 0x01
   to 0x08) at consecutive edges. After 200 cycles set ``res_ready`` to 1. You
   must see eight stored results, each handle exactly once.

#. Back-to-back misses in one engine. Send posted receives on contexts 0x0000
   and 0x0004 (source 1, tag 7, descriptors 0x51 and 0x52) at consecutive
   edges, then a header on each context with source 1 and tag 7. Each header
   must hit the post of its own context (descriptors 0x51 and 0x52). Repeat
   with 1,023 of the 1,024 entries of engine 0 in use, left there by posts on
   other engine-0 bins with tags that nothing matches. Of the two posts
   exactly one is stored and the other overflows, ``OVERFLOWS`` reads 1, and a
   matching header hits the stored post.

#. Corrected word and response word of one request. Write ``ECC_INJECT`` =
   0x01 and send a header H (context 0x0004, source 2, tag 3, handle 0x61). It
   is stored, its unexpected-list word is written with check bit 0 inverted,
   and ``ECC_INJECT`` reads 0 again. Then send a posted receive P1 (context
   0x0004, source 2, tag 4, descriptor 0x71) and, at the next edge, a header
   (context 0x0004, source 2, tag 4, handle 0x62). P1 must be stored, the
   header must hit P1, and ``ECC_CORRECTED`` must read 1. A posted receive
   (context 0x0004, source 2, tag 3, descriptor 0x72) must then hit H, and
   ``ECC_CORRECTED`` must still read 1.

#. Requests that write nothing. Write ``ECC_INJECT`` = 0x03 and send a header
   on context 0x0008 (source 1, tag 1). It is stored and its word written with
   two check bits inverted. A posted receive on context 0x0008 (source 1,
   tag 1) must return the error status and set ``STATUS.ecc_error``, and a
   header on context 0x0008 sent after it must also return, with the error
   status, within 20 cycles. Then, with all 1,024 entries of engine 0 in use,
   a header that misses on an engine-0 bin must return the overflow status,
   and a posted receive to the same bin sent after it must return within
   20 cycles.

#. First match in posting order. Send posted receives P1 (context 0x0000,
   any-source, tag 7, descriptor 0x81) and P2 (context 0x0000, source 1,
   tag 7, descriptor 0x82), then two headers (context 0x0000, source 1,
   tag 7). The first header must hit P1 and the second P2.

#. Unlink in the middle of a list. Send posted receives P1 (context 0x0252,
   source 1, tag 7, descriptor 0x91), P2 (context 0x0010, source 1, tag 7,
   descriptor 0x92) and P3 (context 0x0010, source 1, tag 7, descriptor 0x93),
   all in one bin. A header (context 0x0010, source 1, tag 7) must hit P2, the
   middle entry. Then a header on context 0x0010 must hit P3, a header on
   context 0x0252 must hit P1, and a further header on context 0x0010 must be
   stored.
